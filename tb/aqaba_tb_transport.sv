// Transport engine: descriptors and write data in, completions out

package aqaba_tb_transport_pkg;
  import aqaba_tb_pkg::*;

  class transport_engine;
    reference_model reference;

    // Offered in order; beats follow their descriptors' acceptance
    descriptor   queue[$];
    descriptor   offer;
    descriptor   after_reset;
    bit          offer_valid;
    bit          offer_taken;
    descriptor   beat_owner[$];
    int          beat_index[$];
    bit          beat_valid;
    bit          beat_taken;

    // Back-pressure and gaps
    int desc_gap_percent;
    int beat_gap_percent;
    int cpl_stall_percent;
    bit cpl_hold;
    int beat_budget = -1;
    bit beats_lead;
    bit trace;

    // Lockstep offers a descriptor when at most one beat of the older ones is left, which
    // keeps the data port busy with a lead of at most one clk_dp cycle
    bit lockstep;

    // With a lead, each beat waits lead_cycles after its descriptor's transfer, and a
    // descriptor is offered only once the older beats still due fill about that lead.
    // Every descriptor then leads its first beat by the lead or one clk_dp cycle more,
    // never by more, so the lookups get no head start beyond it.
    int lead_cycles = -1;

    // Each beat waits beat_delay cycles after its descriptor's transfer, with no hold on
    // the descriptors, and no beat goes before beats_from
    int beat_delay = -1;
    longint beats_from;

    // Beats stay offered after a reset pin falls, until wdata_ready is seen low
    bit beats_until_halt;
    bit wdata_halted;

    // Reset handling
    bit          quiet;
    longint      quiet_from;
    bit          reset_span;
    bit          halted;
    longint      halted_from;
    longint      halt_register_edge;
    int          halts;
    longint      ready_blocked_from;
    longint      ready_allowed_edge;
    bit          awaiting_ready;
    longint      release_edge;
    longint      first_desc_ready_edge;
    longint      first_accept_edge;
    longint      first_wdata_ready_edge;
    longint      first_beat_edge;

    // Observed
    int unsigned descriptors_accepted;
    int unsigned beats_accepted;
    int unsigned completions;
    longint      beat_edges[$];
    longint      held_edges[$];
    longint      empty_edges[$];
    longint      desc_held_edges[$];
    int          desc_held_waiting[$];
    bit          cpl_waiting;
    logic [63:0] cpl_waiting_data;

    // Pins
    logic         desc_valid;
    logic [127:0] desc_data;
    logic         cpl_ready;
    logic         wdata_valid;
    logic [511:0] wdata_data;
    logic [63:0]  wdata_be;

    function new();
      ready_blocked_from = 0;
      ready_allowed_edge = 0;
      desc_valid = 0;
      desc_data = '0;
      cpl_ready = 0;
      wdata_valid = 0;
      wdata_data = '0;
      wdata_be = '0;
    endfunction

    function transport_pins_t pins();
      transport_pins_t value;
      value.desc_valid = desc_valid;
      value.desc_data = desc_data;
      value.cpl_ready = cpl_ready;
      value.wdata_valid = wdata_valid;
      value.wdata_data = wdata_data;
      value.wdata_be = wdata_be;
      return value;
    endfunction

    function void send(descriptor d);
      queue.push_back(d);
    endfunction

    function bit idle();
      return queue.size() == 0 && !offer_valid && beat_owner.size() == 0;
    endfunction

    function int lines_waiting();
      return beat_owner.size();
    endfunction

    // The transport side goes quiet when a reset pin falls
    function void begin_quiet(longint at, int domain_delay);
      quiet = 1;
      quiet_from = at;
      reset_span = 1;
      halt_register_edge = 0;
      wdata_halted = 0;
      ready_blocked_from = at + domain_delay;
      ready_allowed_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    // Everything accepted before the reset is lost
    function void end_quiet(longint release_at_edge, int ready_delay);
      if (offer_valid && !offer_taken)
        queue.push_front(offer);

      // Beats sent ahead of a descriptor that was never taken go again
      if (queue.size() > 0 && !queue[0].done) begin
        foreach (queue[0].beats[i])
          queue[0].beats[i].sent = 0;
        queue[0].beats_sent = 0;
      end
      if (after_reset != null)
        queue.push_front(after_reset);
      after_reset = null;
      offer_valid = 0;
      offer_taken = 0;
      beat_owner.delete();
      beat_index.delete();
      beat_valid = 0;
      beat_taken = 0;
      cpl_waiting = 0;
      reference.lose_pending();
      release_edge = release_at_edge;
      ready_allowed_edge = release_at_edge + ready_delay;
      awaiting_ready = 1;
      first_desc_ready_edge = 0;
      first_accept_edge = 0;
      first_wdata_ready_edge = 0;
      first_beat_edge = 0;
      quiet = 0;
    endfunction

    function void check_ready(longint at, logic ready, string name);
      if (ready && at >= ready_blocked_from && at < ready_allowed_edge)
        bench_error($sformatf("%s high %0d cycles after the reset was released, before its domain can leave reset",
                              name, at - release_edge));
    endfunction

    // At a clk_dq edge, after a reset pin falls
    // The halt passes the pin's two synchronizer flops and the sequencer's halt
    // register. The dq domain's halt register takes it at the first clk_dq edge at
    // least 2 core edges after the pin's first low edge, and desc_ready and cpl_valid
    // are cleared one clk_dq edge later. The ports seen here were registered one
    // clk_dq cycle ago. Before the halt desc_ready can fall for lack of room while
    // completions still transfer.
    function void halt_edge(longint at, logic ready, logic valid);
      if (reset_span && quiet_from > 0 && halt_register_edge == 0 && at >= quiet_from + 2)
        halt_register_edge = at;
      if (ready === 1'b1) begin
        if (quiet && halt_register_edge > 0 && at >= halt_register_edge + 8)
          bench_error($sformatf("desc_ready high after the halt of the reset from cycle %0d", quiet_from));
        halted = 0;
        if (!quiet)
          reset_span = 0;
      end else if (reset_span && !halted &&
                   (at >= ready_blocked_from || (halt_register_edge > 0 && at >= halt_register_edge + 8))) begin
        halted = 1;
        halted_from = at;
        halts++;
      end
      if (halted && valid !== 1'b0)
        bench_error($sformatf("cpl_valid %b after the halt of the reset from cycle %0d (seen from cycle %0d)",
                              valid, quiet_from, halted_from));
    endfunction

    // Descriptor port, at a clk_dq edge
    function void descriptor_edge(longint at, logic ready);
      if (offer_taken) begin
        offer_valid = 0;
        offer_taken = 0;
      end
      if (quiet) begin
        if (offer_valid)
          queue.push_front(offer);
        offer_valid = 0;
      end else if (!offer_valid && queue.size() > 0 && !chance(desc_gap_percent) &&
                   !(lockstep && beat_owner.size() > int'(beat_taken) + 1) &&
                   !(lead_cycles >= 0 && beat_owner.size() - int'(beat_taken) > lead_cycles / 2 + 1)) begin
        offer = queue.pop_front();
        offer_valid = 1;
        if (beats_lead)
          queue_beats(offer);
      end
      desc_valid = offer_valid;
      desc_data = offer_valid ? offer.word : '0;
      check_ready(at, ready, "desc_ready");
      if (ready && awaiting_ready && first_desc_ready_edge == 0)
        first_desc_ready_edge = at;
      if (offer_valid && !ready && !quiet) begin
        desc_held_edges.push_back(at);
        desc_held_waiting.push_back(reference.pending.size());
      end
      if (offer_valid && ready) begin
        offer_taken = 1;
        descriptors_accepted++;
        if (trace)
          $display("cycle %0d: descriptor tag %04h opcode %0d address %012h length %0d", at,
                   offer.tag, offer.opcode, offer.address, offer.length);
        if (awaiting_ready) begin
          awaiting_ready = 0;
          first_accept_edge = at;
          reference.forget_lost_lines();
        end
        offer.accept_edge = at;
        reference.accept(offer);
        if (reference.pending.size() > descriptors_waiting)
          bench_error($sformatf("desc_ready let %0d descriptors wait for their completion",
                                reference.pending.size()));
        if (!beats_lead)
          queue_beats(offer);
      end
    endfunction

    function void queue_beats(descriptor d);
      if (d.makes_lines)
        foreach (d.beats[i]) begin
          beat_owner.push_back(d);
          beat_index.push_back(i);
        end
    endfunction

    // Completion port, at a clk_dq edge
    function void completion_edge(longint at, logic valid, logic [63:0] data);
      if (cpl_waiting && !quiet && !(valid && data == cpl_waiting_data))
        bench_error($sformatf("cpl_valid or cpl_data changed before the transfer (held %016h)",
                              cpl_waiting_data));
      cpl_ready = !quiet && !cpl_hold && !chance(cpl_stall_percent);
      if (valid && cpl_ready) begin
        completions++;
        reference.complete(data);
      end
      cpl_waiting = valid && !cpl_ready && !quiet;
      cpl_waiting_data = data;
    endfunction

    // Write-data port, at a clk_dp edge
    function void beat_edge(longint at, logic ready);
      descriptor d;
      int i;
      if (beat_taken) begin
        void'(beat_owner.pop_front());
        void'(beat_index.pop_front());
        beat_valid = 0;
        beat_taken = 0;
      end
      if (quiet && beats_until_halt && ready !== 1'b1)
        wdata_halted = 1;
      if (quiet && !(beats_until_halt && !wdata_halted))
        beat_valid = 0;
      else if (!beat_valid && beat_owner.size() > 0 && beat_budget != 0 && !chance(beat_gap_percent) &&
               (lead_cycles < 0 || at >= beat_owner[0].accept_edge + lead_cycles) &&
               (beat_delay < 0 || at >= beat_owner[0].accept_edge + beat_delay) && at >= beats_from)
        beat_valid = 1;
      wdata_valid = beat_valid;
      if (beat_valid) begin
        d = beat_owner[0];
        i = beat_index[0];
        wdata_data = d.beats[i].data;
        wdata_be = d.beats[i].enables;
      end
      check_ready(at, ready, "wdata_ready");
      if (ready && first_wdata_ready_edge == 0)
        first_wdata_ready_edge = at;
      if (beat_valid && ready && first_beat_edge == 0)
        first_beat_edge = at;
      if (beat_valid && !ready)
        held_edges.push_back(at);
      if (!beat_valid && !quiet)
        empty_edges.push_back(at);
      if (beat_valid && ready) begin
        d = beat_owner[0];
        i = beat_index[0];
        d.beats[i].sent = 1;
        d.beats[i].taken_edge = at;
        d.beats_sent++;
        if (i == 0)
          d.first_beat_edge = at;
        if (trace)
          $display("cycle %0d: beat %0d line %011h enables %016h", at, beats_accepted,
                   d.beats[i].line, d.beats[i].enables);
        beat_taken = 1;
        beats_accepted++;
        beat_edges.push_back(at);
        if (beat_budget > 0)
          beat_budget--;
      end
    endfunction
  endclass

endpackage

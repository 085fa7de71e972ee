// Top-level testbench of aqaba_wpa
//
// Rates per write kind. The stride run (+test=stride) ends with streams of full-line
// writes, partial-line writes and pushes, each alone, and a mix of the three, at a host
// round trip of 255 ns and then 250 ns. Descriptors lead their data by 13 clk_dp cycles
// at 255 ns and 11 at 250 ns, which is the lead the specification gives for full rate
// there. Each stream prints its rate over 2,048 beats as
// FIGURE bytes_per_core_cycle_KIND_RTT, with KIND full, partial, push or mix and RTT
// 255 or 250. Two streams of three-line writes (KIND three_line) follow at 100 and
// 140 ns, with descriptors offered as fast as desc_ready takes them. The same run then
// measures the page mix (+test=page_mix): WRITE, PUSH and partial WRITE descriptors on
// fresh 4 KB pages as fast as desc_ready takes them, each beat at least 11 lines behind
// its descriptor, at 250 ns. It prints FIGURE bytes_per_core_cycle_page_mix_250_seedN
// for stream seeds 1 to 12 and the worst as bytes_per_core_cycle_page_mix_250_worst.
//
// A run may chain tests (+test=reset_transport,flush_race). Each later test takes the
// block as the one before left it.
`timescale 1ns/1ps

module aqaba_wpa_tb;
  import aqaba_tb_pkg::*;
  import aqaba_tb_host_pkg::*;
  import aqaba_tb_transport_pkg::*;

  // Reset timing seen at the ports, in core cycles
  localparam int DOMAIN_DELAY = 16;
  localparam int READY_DELAY  = 20;
  localparam int MIN_RESET    = 4;
  localparam int STOP_MARGIN  = 3;

  // Uncontended snoop, from the edge that samples lrx_snp_valid to the host's sample of the answer
  localparam int SNOOP_LIMIT  = 5;

  // Line alone with its data in the buffer, from the edge that samples its GNT to the host's
  // sample of its second WB beat
  localparam int LEAVE_LIMIT  = 7;

  // Design pins
  logic         clk_core;
  logic         rst_core_n;
  logic         rst_dp_n;
  logic         rst_dq_n;
  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         phase_dp;
  logic         phase_dq;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         wdata_valid;
  logic         wdata_ready;
  logic [511:0] wdata_data;
  logic [63:0]  wdata_be;
  logic         ltx_req_valid;
  logic [2:0]   ltx_req_opcode;
  logic [41:0]  ltx_req_addr;
  logic [8:0]   ltx_req_txid;
  logic [15:0]  ltx_req_steer;
  logic         ltx_req_credit;
  logic         ltx_rsp_valid;
  logic [1:0]   ltx_rsp_opcode;
  logic [7:0]   ltx_rsp_snpid;
  logic         ltx_rsp_credit;
  logic         ltx_dat_valid;
  logic [1:0]   ltx_dat_opcode;
  logic [8:0]   ltx_dat_txid;
  logic         ltx_dat_beat;
  logic [255:0] ltx_dat_data;
  logic [31:0]  ltx_dat_be;
  logic         ltx_dat_credit;
  logic         lrx_rsp_valid;
  logic [1:0]   lrx_rsp_opcode;
  logic [8:0]   lrx_rsp_txid;
  logic         lrx_rsp_credit;
  logic         lrx_dat_valid;
  logic [8:0]   lrx_dat_txid;
  logic         lrx_dat_beat;
  logic [255:0] lrx_dat_data;
  logic         lrx_dat_credit;
  logic         lrx_snp_valid;
  logic [1:0]   lrx_snp_opcode;
  logic [41:0]  lrx_snp_addr;
  logic [7:0]   lrx_snp_id;
  logic         lrx_snp_credit;

  aqaba_wpa dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_dp_n       (rst_dp_n),
    .rst_dq_n       (rst_dq_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phase_dp       (phase_dp),
    .phase_dq       (phase_dq),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .wdata_valid    (wdata_valid),
    .wdata_ready    (wdata_ready),
    .wdata_data     (wdata_data),
    .wdata_be       (wdata_be),
    .ltx_req_valid  (ltx_req_valid),
    .ltx_req_opcode (ltx_req_opcode),
    .ltx_req_addr   (ltx_req_addr),
    .ltx_req_txid   (ltx_req_txid),
    .ltx_req_steer  (ltx_req_steer),
    .ltx_req_credit (ltx_req_credit),
    .ltx_rsp_valid  (ltx_rsp_valid),
    .ltx_rsp_opcode (ltx_rsp_opcode),
    .ltx_rsp_snpid  (ltx_rsp_snpid),
    .ltx_rsp_credit (ltx_rsp_credit),
    .ltx_dat_valid  (ltx_dat_valid),
    .ltx_dat_opcode (ltx_dat_opcode),
    .ltx_dat_txid   (ltx_dat_txid),
    .ltx_dat_beat   (ltx_dat_beat),
    .ltx_dat_data   (ltx_dat_data),
    .ltx_dat_be     (ltx_dat_be),
    .ltx_dat_credit (ltx_dat_credit),
    .lrx_rsp_valid  (lrx_rsp_valid),
    .lrx_rsp_opcode (lrx_rsp_opcode),
    .lrx_rsp_txid   (lrx_rsp_txid),
    .lrx_rsp_credit (lrx_rsp_credit),
    .lrx_dat_valid  (lrx_dat_valid),
    .lrx_dat_txid   (lrx_dat_txid),
    .lrx_dat_beat   (lrx_dat_beat),
    .lrx_dat_data   (lrx_dat_data),
    .lrx_dat_credit (lrx_dat_credit),
    .lrx_snp_valid  (lrx_snp_valid),
    .lrx_snp_opcode (lrx_snp_opcode),
    .lrx_snp_addr   (lrx_snp_addr),
    .lrx_snp_id     (lrx_snp_id),
    .lrx_snp_credit (lrx_snp_credit)
  );

  // Run settings
  real              period_ns;
  string            test;
  string            tests[$];
  bit               started;
  int unsigned      seed;
  longint unsigned  timeout_cycles;
  longint unsigned  cycles;
  reference_model   reference;
  host_model        host;
  transport_engine  engine;

  // Core clock; the block divides the others itself
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycles <= cycles + 1;

  // Link as the host sees it
  link_out_t link_out;
  assign link_out.req_valid     = ltx_req_valid;
  assign link_out.req_opcode    = ltx_req_opcode;
  assign link_out.req_addr      = ltx_req_addr;
  assign link_out.req_txid      = ltx_req_txid;
  assign link_out.req_steer     = ltx_req_steer;
  assign link_out.rsp_valid     = ltx_rsp_valid;
  assign link_out.rsp_opcode    = ltx_rsp_opcode;
  assign link_out.rsp_snpid     = ltx_rsp_snpid;
  assign link_out.dat_valid     = ltx_dat_valid;
  assign link_out.dat_opcode    = ltx_dat_opcode;
  assign link_out.dat_txid      = ltx_dat_txid;
  assign link_out.dat_beat      = ltx_dat_beat;
  assign link_out.dat_data      = ltx_dat_data;
  assign link_out.dat_be        = ltx_dat_be;
  assign link_out.rx_rsp_credit = lrx_rsp_credit;
  assign link_out.rx_dat_credit = lrx_dat_credit;
  assign link_out.rx_snp_credit = lrx_snp_credit;

  // Host and transport engine drive the block through these
  link_in_t        link_in;
  transport_pins_t transport_in;
  assign ltx_req_credit = link_in.req_credit;
  assign ltx_rsp_credit = link_in.rsp_credit;
  assign ltx_dat_credit = link_in.dat_credit;
  assign lrx_rsp_valid  = link_in.rx_rsp_valid;
  assign lrx_rsp_opcode = link_in.rx_rsp_opcode;
  assign lrx_rsp_txid   = link_in.rx_rsp_txid;
  assign lrx_dat_valid  = link_in.rx_dat_valid;
  assign lrx_dat_txid   = link_in.rx_dat_txid;
  assign lrx_dat_beat   = link_in.rx_dat_beat;
  assign lrx_dat_data   = link_in.rx_dat_data;
  assign lrx_snp_valid  = link_in.rx_snp_valid;
  assign lrx_snp_opcode = link_in.rx_snp_opcode;
  assign lrx_snp_addr   = link_in.rx_snp_addr;
  assign lrx_snp_id     = link_in.rx_snp_id;
  assign desc_valid     = transport_in.desc_valid;
  assign desc_data      = transport_in.desc_data;
  assign cpl_ready      = transport_in.cpl_ready;
  assign wdata_valid    = transport_in.wdata_valid;
  assign wdata_data     = transport_in.wdata_data;
  assign wdata_be       = transport_in.wdata_be;

  // Transport clocks are followed through phase_dp and phase_dq. Every port is
  // sampled and driven half a core cycle before the edge it concerns, so the
  // divided clocks inside the block never race the inputs.
  logic       phase_dp_last;
  logic [2:0] phase_dq_history;
  logic       dp_edge_last;
  logic       dq_edge_last;
  bit         phases_running;
  longint     phase_check_from;
  bit         core_in_reset;
  bit         dividers_must_stop;
  bit         power_up;
  longint     core_reset_edge;
  longint     last_dp_edge;

  always @(negedge clk_core) begin
    longint edge_next;
    logic   dp_edge;
    logic   dq_edge;
    if (host != null) begin
      edge_next = cycles + 1;
      cycle_now = edge_next;
      dp_edge = phase_dp_last;
      dq_edge = phase_dq_history[2];

      // Divider phases; after rst_core_n the dividers must stop before they run again.
      // A stop that ends before the pin has passed the synchronizer belongs to the
      // previous reset, since a pulse as the dividers restart starts the sequence over.
      if (dividers_must_stop) begin
        if (edge_next >= core_reset_edge + STOP_MARGIN && phase_dp !== 1'b1 && phase_dp_last !== 1'b1)
          dividers_must_stop = 0;
        else if (edge_next > core_reset_edge + 40)
          bench_error("dividers still running 40 cycles after rst_core_n fell");
      end
      if (!power_up && !core_in_reset && !dividers_must_stop && !phases_running && phase_dq === 1'b1) begin
        phases_running = 1;
        phase_check_from = edge_next + 8;
      end
      if (phases_running && edge_next >= phase_check_from) begin
        if (phase_dp !== dp_edge_last || phase_dq !== dq_edge_last)
          bench_error($sformatf("phase_dp %b phase_dq %b, expected %b %b",
                                phase_dp, phase_dq, dp_edge_last, dq_edge_last));
        if (phase_dq && !phase_dp)
          bench_error("clk_dq edge without a clk_dp edge");
      end

      link_in = host.step(edge_next, link_out);
      if (dq_edge) begin
        engine.completion_edge(edge_next, cpl_valid, cpl_data);
        engine.halt_edge(edge_next, desc_ready, cpl_valid);
        engine.descriptor_edge(edge_next, desc_ready);
      end
      if (dp_edge) begin
        engine.beat_edge(edge_next, wdata_ready);
        last_dp_edge = edge_next;
      end

      transport_in = engine.pins();

      dp_edge_last = dp_edge;
      dq_edge_last = dq_edge;
      phase_dp_last = phase_dp === 1'b1;
      phase_dq_history = {phase_dq_history[1:0], phase_dq === 1'b1};

      if (edge_next > timeout_cycles)
        bench_error($sformatf("watchdog: test %s still running after %0d cycles (block holds %0d/%0d/%0d ltx credits, host holds %0d/%0d/%0d lrx credits, %0d host messages due)",
                              test, timeout_cycles, host.credits_held[TX_REQ], host.credits_held[TX_RSP],
                              host.credits_held[TX_DAT], host.rx_credits[RX_RSP], host.rx_credits[RX_DAT],
                              host.rx_credits[RX_SNP], host.outgoing.size()));
    end
  end

  // Helpers for the tests
  task automatic tick(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit all_idle();
    return engine.idle() && reference.pending.size() == 0 && host.idle();
  endfunction

  task automatic wait_idle(int limit = 10000);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("not idle after %0d cycles: %0d descriptors to send, %0d beats to send, %0d completions due, host idle %0d",
                              limit, engine.queue.size(), engine.lines_waiting(),
                              reference.pending.size(), host.idle()));
        return;
      end
    end
  endtask

  task automatic wait_for(descriptor d, int limit = 8000);
    int waited;
    waited = 0;
    while (!d.done) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("no completion for tag %04h after %0d cycles", d.tag, limit));
        return;
      end
    end
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value);
    descriptor d;
    d = config_read(offset);
    engine.send(d);
    wait_for(d);
    value = d.read_value;
  endtask

  task automatic write_register(input logic [7:0] offset, input logic [31:0] value);
    descriptor d;
    d = config_write(offset, value);
    engine.send(d);
    wait_for(d);
  endtask

  // Reset pins change a quarter cycle after an edge
  task automatic press_reset(bit core, bit dp, bit dq, output longint assert_edge);
    tick(1);
    #(period_ns * 0.25);
    assert_edge = cycles + 1;
    engine.begin_quiet(assert_edge, DOMAIN_DELAY);
    if (core) begin
      host.begin_reset(assert_edge);
      core_in_reset = 1;
      phases_running = 0;
      dividers_must_stop = 1;
      core_reset_edge = assert_edge;
      rst_core_n = 0;
    end
    if (dp)
      rst_dp_n = 0;
    if (dq)
      rst_dq_n = 0;
  endtask

  task automatic lift_reset(bit core, bit dp, bit dq, output longint release_edge);
    #(period_ns * 0.25);
    if (core) begin
      rst_core_n = 1;
      host.end_reset();
      core_in_reset = 0;
    end
    if (dp)
      rst_dp_n = 1;
    if (dq)
      rst_dq_n = 1;
    release_edge = cycles + 1;
  endtask

  // Length counts the edges that see the pins low
  task automatic pulse_reset(bit core, bit dp, bit dq, int length);
    longint assert_edge;
    longint release_edge;
    first_write_after_reset();
    press_reset(core, dp, dq, assert_edge);
    tick(length);
    lift_reset(core, 1, 1, release_edge);
    while (cycles + 1 < assert_edge + DOMAIN_DELAY)
      tick(1);
    engine.end_quiet(release_edge, READY_DELAY);
  endtask

  // A write descriptor waits across every reset, so both transport ports see a transfer offered
  function automatic void first_write_after_reset();
    engine.after_reset = write_descriptor(64'h2E00_0000 + random_range(0, 64'h10_0000), random_range(64, 300), 0);
  endfunction

  // Waits until the next core edge is the given core edge of a clk_dq cycle
  task automatic align_to_dq(int position);
    tick(1);
    while (phase_dq !== 1'b1)
      tick(1);
    tick(position);
  endtask

  // Traffic
  longint unsigned packed_next;

  function automatic int unsigned random_length(int unsigned longest);
    case ($urandom % 10)
      0, 1, 2, 3: return random_range(1, 130 < longest ? 130 : longest);
      4, 5, 6, 7: return random_range(1, 1100 < longest ? 1100 : longest);
      default:    return random_range(1, longest);
    endcase
  endfunction

  function automatic void random_traffic(int count, longint unsigned base, int pages,
                                         int unsigned longest, int push_percent,
                                         int config_percent, int odd_percent,
                                         int mismatch_percent);
    for (int n = 0; n < count; n++) begin
      int unsigned pick;
      longint unsigned address;
      int unsigned length;
      descriptor d;
      pick = $urandom % 100;
      if (pick < config_percent) begin
        case ($urandom % 6)
          0: engine.send(config_write(REG_LOOKAHEAD, random_range(1, 64)));
          1: engine.send(config_write(REG_LOOKAHEAD, chance(50) ? 0 : random_range(65, 200)));
          2: engine.send(config_write(8'h14 + 4 * ($urandom % 8), $urandom));
          default: engine.send(config_read(4 * ($urandom % 6)));
        endcase
      end else if (pick < config_percent + odd_percent) begin
        case ($urandom % 4)
          0: engine.send(odd_descriptor(OP_WRITE, base, 0));
          1: engine.send(odd_descriptor(OP_PUSH, base, random_range(4097, 8191)));
          2: engine.send(odd_descriptor(4'd3 + ($urandom % 5), base, 64));
          default: engine.send(odd_descriptor(4'd10 + ($urandom % 6), base, 100));
        endcase
      end else begin
        length = random_length(longest);
        if (chance(40) && packed_next >= base && packed_next + length < base + pages * 4096)
          address = packed_next;
        else
          address = base + ($urandom % (pages * 4096 - length));
        packed_next = address + length;
        d = write_descriptor(address, length, chance(push_percent), mismatch_percent);
        if (chance(20))
          d.encode(1);
        engine.send(d);
      end
    end
  endfunction

  function automatic void host_defaults();
    host.rtt = 250;
    host.rtt_spread = 0;
    host.gnt_jitter = 0;
    host.data_jitter = 0;
    host.channel_delay = 0;
    host.snoop_delay = 0;
    host.credit_delay = 0;
    host.snoop_per_mille = 0;
    host.starve = '{0, 0, 0};
  endfunction

  function automatic void engine_defaults();
    engine.desc_gap_percent = 0;
    engine.beat_gap_percent = 0;
    engine.cpl_stall_percent = 0;
    engine.beat_budget = -1;
  endfunction

  // Throughput over the beats after beat first up to beat first + count, taken at wdata_
  function automatic real window_rate(int first, int count);
    longint span;
    longint from_edge;
    longint to_edge;
    int held;
    int empty;
    int desc_held;
    int least_waiting;
    int most_waiting;
    from_edge = engine.beat_edges[first];
    to_edge = engine.beat_edges[first + count];
    span = to_edge - from_edge;
    held = 0;
    empty = 0;
    foreach (engine.held_edges[k])
      if (engine.held_edges[k] > from_edge && engine.held_edges[k] < to_edge)
        held++;
    foreach (engine.empty_edges[k])
      if (engine.empty_edges[k] > from_edge && engine.empty_edges[k] < to_edge)
        empty++;
    desc_held = 0;
    least_waiting = 0;
    most_waiting = 0;
    foreach (engine.desc_held_edges[k])
      if (engine.desc_held_edges[k] > from_edge && engine.desc_held_edges[k] < to_edge) begin
        if (desc_held == 0 || engine.desc_held_waiting[k] < least_waiting)
          least_waiting = engine.desc_held_waiting[k];
        if (engine.desc_held_waiting[k] > most_waiting)
          most_waiting = engine.desc_held_waiting[k];
        desc_held++;
      end
    $display("window of %0d beats over %0d cycles: %0d clk_dp edges with wdata_ready low, %0d with no beat to offer",
             count, span, held, empty);
    if (desc_held > 0)
      $display("descriptor held by desc_ready at %0d clk_dq edges, with %0d to %0d descriptors waiting for their completion",
               desc_held, least_waiting, most_waiting);
    return 64.0 * count / span;
  endfunction

  // Lead of each descriptor over its first beat, for those whose first beat is in the window
  function automatic void report_lead(descriptor sent[$], int first, int count);
    longint from_edge;
    longint to_edge;
    longint least;
    longint total;
    int number;
    from_edge = engine.beat_edges[first];
    to_edge = engine.beat_edges[first + count];
    least = 0;
    total = 0;
    number = 0;
    foreach (sent[k])
      if (sent[k].makes_lines && sent[k].first_beat_edge >= from_edge &&
          sent[k].first_beat_edge < to_edge) begin
        longint lead;
        lead = sent[k].first_beat_edge - sent[k].accept_edge;
        if (number == 0 || lead < least)
          least = lead;
        total += lead;
        number++;
      end
    if (number > 0)
      $display("descriptor lead over its first beat in the window: mean %0.1f, least %0d core cycles over %0d descriptors",
               real'(total) / number, least, number);

    // Port-visible slot life: beat taken on wdata_ to the line's last beat on ltx_dat
    total = 0;
    number = 0;
    begin
      longint ahead;
      ahead = 0;
      foreach (sent[k])
        foreach (sent[k].beats[i]) begin
          longint unsigned line;
          line = sent[k].beats[i].line;
          if (sent[k].beats[i].taken_edge < from_edge || sent[k].beats[i].taken_edge >= to_edge ||
              !host.leave_edge_of.exists(line) || !host.request_edge_of.exists(line))
            continue;
          total += host.leave_edge_of[line] - sent[k].beats[i].taken_edge;
          ahead += sent[k].beats[i].taken_edge - host.request_edge_of[line];
          number++;
        end
      if (number > 0)
        $display("lines in the window: request %0.1f core cycles ahead of the beat, beat to last ltx_dat beat %0.1f core cycles (mean over %0d)",
                 real'(ahead) / number, real'(total) / number, number);
    end
  endfunction

  // Bounded waits
  task automatic wait_snoops(int limit = 5000);
    int waited;
    waited = 0;
    while (!host.snoops_done()) begin
      tick(1);
      if (++waited > limit) begin
        bench_error($sformatf("snoops unanswered after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_grant_in_flight(longint unsigned line, int limit = 5000);
    int waited;
    waited = 0;
    while (!host.grant_in_flight(line)) begin
      tick(1);
      if (++waited > limit) begin
        bench_error($sformatf("no GNT issued for line %011h after %0d cycles", line, limit));
        return;
      end
    end
  endtask

  task automatic wait_grant_delivered(longint unsigned line, int limit = 5000);
    int waited;
    waited = 0;
    while (!host.grant_delivered(line)) begin
      tick(1);
      if (++waited > limit) begin
        bench_error($sformatf("no GNT delivered for line %011h after %0d cycles", line, limit));
        return;
      end
    end
  endtask

  task automatic wait_requests(longint unsigned line, int count, int limit = 5000);
    int waited;
    waited = 0;
    while (host.requests_of(line) < count) begin
      tick(1);
      if (++waited > limit) begin
        bench_error($sformatf("line %011h requested %0d times, expected %0d",
                              line, host.requests_of(line), count));
        return;
      end
    end
  endtask

  task automatic wait_beats(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (engine.beats_accepted < count) begin
      tick(1);
      if (++waited > limit) begin
        bench_error($sformatf("only %0d of %0d write-data beats taken", engine.beats_accepted, count));
        return;
      end
    end
  endtask

  task automatic wait_opcode(logic [2:0] opcode, int count, int limit = 5000);
    int waited;
    waited = 0;
    while (host.requests[opcode] < count) begin
      tick(1);
      if (++waited > limit) begin
        bench_error($sformatf("%0d requests of opcode %0d, expected %0d", host.requests[opcode], opcode, count));
        return;
      end
    end
  endtask

  // Sets whose lower ways can be filled at once. Every filling line holds a buffer slot
  // until the host lets it go, and the 128 slots must keep room for the lines under test.
  function automatic int sets_at_once(int way);
    return way == 0 ? 64 : way < 3 ? 32 : 16;
  endfunction

  // Ways 0 to ways-1 of the sets of lines first to first + count - 1 of the 4 KB block at
  // base are filled with full lines whose GNT the host keeps. Blocks 16 MB apart share their
  // set numbers, and a new line takes the lowest free way.
  task automatic occupy_ways(int ways, longint unsigned base, int first, int count,
                             ref longint unsigned held[$]);
    int beats_before;
    beats_before = engine.beats_accepted;
    for (int way = 0; way < ways; way++) begin
      descriptor d;
      d = write_descriptor(base + (way + 1) * 64'h100_0000 + first * 64, count * 64, 0);
      foreach (d.beats[i]) begin
        host.hold_line(d.beats[i].line);
        held.push_back(d.beats[i].line);
      end
      engine.send(d);
    end
    wait_beats(beats_before + count * ways);
    foreach (held[k])
      wait_requests(held[k], 1);
  endtask

  task automatic release_held(ref longint unsigned held[$]);
    foreach (held[k])
      host.release_line(held[k], cycles + 2, cycles + 2);
    held.delete();
  endtask

  // Release of the first reset; the pins are low from time zero
  task automatic start(int length);
    longint release_edge;
    int waited;
    started = 1;
    tick(length);
    #(period_ns * 0.25);
    rst_core_n = 1;
    rst_dp_n = 1;
    rst_dq_n = 1;
    release_edge = cycles + 1;
    host.end_reset();
    core_in_reset = 0;

    // From an unknown start the transport ports mean nothing until the domain reset has acted
    while (cycles + 1 < DOMAIN_DELAY)
      tick(1);
    engine.ready_blocked_from = DOMAIN_DELAY;
    engine.end_quiet(release_edge, READY_DELAY);
    waited = 0;
    while (engine.first_desc_ready_edge == 0) begin
      tick(1);
      if (++waited > 2000) begin
        bench_error("desc_ready never rose after reset");
        return;
      end
    end

    // From a random start the sequencer can hold the dividers for a cycle before the reset
    // acts, which looks like the stop at the pins. The phases are therefore judged only
    // from here, once the dq domain has left reset and the dividers must be running.
    power_up = 0;
  endtask

  // The descriptor offered across a reset goes in at the first edge the port is ready
  task automatic check_first_access();
    int waited;
    waited = 0;
    while (engine.first_accept_edge == 0 || (engine.beats_lead && engine.first_beat_edge == 0)) begin
      tick(1);
      if (++waited > 20000) begin
        bench_error("no descriptor accepted after reset");
        return;
      end
    end
    if (engine.first_accept_edge != engine.first_desc_ready_edge)
      bench_error($sformatf("first descriptor after reset taken at cycle %0d, port ready at %0d",
                            engine.first_accept_edge, engine.first_desc_ready_edge));
    if (engine.beats_lead && engine.first_beat_edge != engine.first_wdata_ready_edge)
      bench_error($sformatf("first beat after reset taken at cycle %0d, port ready at %0d",
                            engine.first_beat_edge, engine.first_wdata_ready_edge));
  endtask

  // Sustained mix at a 250 ns round trip. Descriptors go in as soon as the block takes
  // them and beats follow in line order, so descriptors lead by what the block allows.
  task automatic test_workload();
    int window_first;
    int window_count;
    int packed_percent;
    int lines;
    int first;
    longint unsigned stream_next;
    longint unsigned page_next;
    descriptor d;
    descriptor sent[$];
    engine.beats_lead = 0;
    engine.lockstep = 0;
    window_first = 512;
    window_count = 2048;
    if (!$value$plusargs("packed_percent=%d", packed_percent))
      packed_percent = 50;
    host.rtt = 250;
    host.credit_budget = '{63, 63, 63};
    start(20);
    stream_next = 64'h1000_0000 + 37;
    page_next = 64'h4000_0000;
    lines = 0;
    while (lines < window_first + window_count + 300) begin
      int unsigned length;
      int unsigned offset;
      length = random_range(128, 4096);
      if (chance(packed_percent)) begin
        d = write_descriptor(stream_next, length, chance(35));
        stream_next += length;
      end else begin
        offset = random_range(0, 63);
        d = write_descriptor(page_next + offset, length, chance(35));
        page_next += 4096 * ((offset + length + 4095) / 4096);
      end
      lines += d.beats.size();
      sent.push_back(d);
      engine.send(d);
    end
    wait_beats(window_first);
    host.watch_sets = 1;
    host.full_set_cycles = 0;
    wait_beats(window_first + window_count + 1);
    host.watch_sets = 0;
    $display("FIGURE bytes_per_core_cycle %0.3f", window_rate(window_first, window_count));
    $display("cycles with every way of some set in flight: %0d", host.full_set_cycles);
    report_lead(sent, window_first, window_count);
    wait_idle();

    // Packed 128 B writes at offset 32, each sharing its first line with the one before.
    // The figure is reported, not judged here.
    sent.delete();
    first = engine.beats_accepted;
    stream_next = 64'h6000_0000 + 32;
    lines = 0;
    while (lines < 256 + 1024 + 96) begin
      d = write_descriptor(stream_next, 128, 0);
      stream_next += 128;
      lines += d.beats.size();
      sent.push_back(d);
      engine.send(d);
    end
    wait_beats(first + 256);
    host.watch_sets = 1;
    host.full_set_cycles = 0;
    wait_beats(first + 256 + 1024 + 1);
    host.watch_sets = 0;
    $display("FIGURE packed128_bytes_per_core_cycle %0.3f", window_rate(first + 256, 1024));
    $display("cycles with every way of some set in flight: %0d", host.full_set_cycles);
    report_lead(sent, first + 256, 1024);
    wait_idle();
  endtask

  // Page-strided packets of each size
  task automatic test_stride();
    int sizes[6];
    longint unsigned page;
    sizes = '{128, 256, 512, 1024, 2048, 4096};
    host.rtt = 250;
    host.credit_budget = '{63, 63, 63};
    start(20);
    page = 64'h5000_0000;
    foreach (sizes[s]) begin
      int first;
      int lines;
      real rate;
      first = engine.beats_accepted;
      lines = 0;
      while (lines < 192 + 384 + 64) begin
        engine.send(write_descriptor(page, sizes[s], 0));
        page += 4096;
        lines += sizes[s] / 64;
      end
      wait_beats(first + 192 + 384 + 1);
      rate = window_rate(first + 192, 384);
      $display("page stride %0d B: %0.2f bytes per core cycle", sizes[s], rate);

      if (rate < 31.0)
        bench_error($sformatf("page stride %0d B reaches %0.2f bytes per core cycle", sizes[s], rate));
      wait_idle();
    end

    // No descriptor lead at the largest round trip that allows full rate
    host.rtt = 232;
    engine.beats_lead = 1;
    engine.lockstep = 1;
    begin
      int first;
      int lines;
      real rate;
      first = engine.beats_accepted;
      lines = 0;
      while (lines < 256 + 768 + 64) begin
        int unsigned offset;
        int unsigned length;
        descriptor d;
        offset = random_range(0, 63);
        length = random_range(1024, 4096);
        d = write_descriptor(page + offset, length, chance(35));
        page += 4096 * ((offset + length + 4095) / 4096);
        lines += d.beats.size();
        engine.send(d);
      end
      wait_beats(first + 256 + 768 + 1);
      rate = window_rate(first + 256, 768);
      $display("no lead at 232 ns: %0.2f bytes per core cycle", rate);
      if (rate < 31.0)
        bench_error($sformatf("no lead at 232 ns reaches %0.2f bytes per core cycle", rate));
      wait_idle();
    end

    kind_rates();
  endtask

  // One descriptor of a rate stream at address, which then moves past its lines. Full
  // writes are aligned, 4 to 64 lines. Partial writes cover two lines, neither of them
  // whole, because a longer write has full lines between its ends. Pushes start anywhere
  // and are 256 B to 4 KB long. The mix draws one of the three for each descriptor, with
  // the partial pair nine times in ten, so each kind carries about a third of the lines.
  // Three-line writes start inside a line and end inside the third, so only the middle
  // line is full.
  function automatic descriptor stream_descriptor(string kind, ref longint unsigned address);
    descriptor d;
    int unsigned offset;
    int unsigned length;
    if (kind == "mix")
      kind = chance(90) ? "partial" : chance(50) ? "full" : "push";
    case (kind)
      "full": begin
        length = 64 * random_range(4, 64);
        d = write_descriptor(address, length, 0);
        address += length;
      end
      "partial": begin
        offset = random_range(1, 63);
        length = random_range(64, 126) - offset + 1;
        d = write_descriptor(address + offset, length, 0);
        address += 128;
      end
      "three_line": begin
        offset = random_range(1, 63);
        length = random_range(129, 191) - offset;
        d = write_descriptor(address + offset, length, 0);
        address += 192;
      end
      default: begin
        offset = random_range(0, 63);
        length = random_range(256, 4096);
        d = write_descriptor(address + offset, length, 1);
        address += 64 * ((offset + length + 63) / 64);
      end
    endcase
    return d;
  endfunction

  // Rate of one stream over 2,048 beats after 256 beats of warm-up
  task automatic measure_stream(string kind, int round_trip, longint unsigned base);
    int first;
    int lines;
    longint unsigned address;
    descriptor d;
    descriptor sent[$];
    first = engine.beats_accepted;
    address = base;
    lines = 0;
    while (lines < 256 + 2048 + 64) begin
      d = stream_descriptor(kind, address);
      lines += d.beats.size();
      sent.push_back(d);
      engine.send(d);
    end
    wait_beats(first + 256 + 2048 + 1);
    $display("FIGURE bytes_per_core_cycle_%s_%0d %0.3f", kind, round_trip,
             window_rate(first + 256, 2048));
    report_lead(sent, first + 256, 2048);
    wait_idle();
  endtask

  // Each write kind alone and the mix, at round trips of 255 and 250 ns. Descriptors lead
  // their data by 13 and 11 clk_dp cycles, the least that full rate needs there. Then
  // three-line writes at 100 and 140 ns with no lead imposed.
  task automatic kind_rates();
    int round_trips[2];
    int leads[2];
    string kinds[4];
    round_trips = '{255, 250};
    leads = '{26, 22};
    kinds = '{"full", "partial", "push", "mix"};
    engine.beats_lead = 0;
    engine.lockstep = 0;
    foreach (round_trips[r]) begin
      host.rtt = round_trips[r];
      engine.lead_cycles = leads[r];
      foreach (kinds[k])
        measure_stream(kinds[k], round_trips[r], 64'h7000_0000 + (4 * r + k) * 64'h100_0000);
    end
    engine.lead_cycles = -1;

    // Three-line writes, descriptors as fast as the port takes them
    round_trips = '{100, 140};
    foreach (round_trips[r]) begin
      host.rtt = round_trips[r];
      measure_stream("three_line", round_trips[r], 64'h7800_0000 + r * 64'h100_0000);
    end
  endtask

  // Write kinds, enables, configuration and bad descriptors
  task automatic test_kinds();
    logic [31:0] value;
    int counts_before[8];
    int wb_before;
    int push_before;
    longint unsigned base;
    descriptor d;
    host.rtt = 60;
    start(20);

    // Registers after reset
    read_register(REG_ID, value);
    read_register(REG_LOOKAHEAD, value);
    read_register(REG_INFLIGHT, value);
    if (value != 0)
      bench_error($sformatf("INFLIGHT reads %0d when idle", value));
    read_register(REG_REISSUES, value);
    if (value != 0)
      bench_error($sformatf("REISSUES reads %0d after reset", value));
    read_register(REG_FALLBACKS, value);
    if (value != 0)
      bench_error($sformatf("FALLBACKS reads %0d after reset", value));
    write_register(REG_LOOKAHEAD, 16);
    read_register(REG_LOOKAHEAD, value);
    write_register(REG_LOOKAHEAD, 0);
    write_register(REG_LOOKAHEAD, 65);
    read_register(REG_LOOKAHEAD, value);
    write_register(8'h14, 32'h1234_5678);
    read_register(8'h14, value);
    read_register(8'h03, value);
    read_register(8'hFC, value);
    write_register(REG_ID, 32'h0);
    write_register(REG_INFLIGHT, 32'h7);
    read_register(REG_ID, value);

    // Lookups stop LOOKAHEAD lines ahead of the write data
    write_register(REG_LOOKAHEAD, 8);
    counts_before = host.requests;
    engine.beat_budget = 0;
    engine.send(write_descriptor(64'h0800_0000, 24 * 64, 0));
    tick(400);
    if (host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN] != 8)
      bench_error($sformatf("%0d lines requested with no write data at LOOKAHEAD 8",
                            host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN]));
    engine.beat_budget = 4;
    tick(400);
    if (host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN] != 12)
      bench_error($sformatf("%0d lines requested after 4 beats at LOOKAHEAD 8",
                            host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN]));
    engine.beat_budget = -1;
    wait_idle();
    write_register(REG_LOOKAHEAD, 1);
    random_traffic(12, 64'h0810_0000, 2, 700, 30, 0, 0, 0);
    wait_idle();
    write_register(REG_LOOKAHEAD, 64);

    // One request per line of each kind
    counts_before = host.requests;
    wb_before = host.wb_lines;
    push_before = host.push_lines;
    engine.send(write_descriptor(64'h0820_0000, 512, 0));
    engine.send(write_descriptor(64'h0821_0005, 20, 0));
    engine.send(write_descriptor(64'h0822_003C, 8, 0));
    engine.send(write_descriptor(64'h0823_0000, 256, 1));
    engine.send(write_descriptor(64'h0824_001E, 60, 1));
    wait_idle();
    if (host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN] != 8 ||
        host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA] != 3 ||
        host.requests[REQ_PUSH] - counts_before[REQ_PUSH] != 6 ||
        host.requests[REQ_EVICT] - counts_before[REQ_EVICT] != 0 ||
        host.wb_lines - wb_before != 11 || host.push_lines - push_before != 6)
      bench_error($sformatf("kinds: RD_OWN %0d RD_OWN_DATA %0d PUSH %0d EVICT %0d WB %0d PUSH_DATA %0d, expected 8 3 6 0 11 6",
                            host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN],
                            host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA],
                            host.requests[REQ_PUSH] - counts_before[REQ_PUSH],
                            host.requests[REQ_EVICT] - counts_before[REQ_EVICT],
                            host.wb_lines - wb_before, host.push_lines - push_before));

    // Long, page-crossing and one-byte descriptors
    engine.send(write_descriptor(64'h0830_07C0, 4096, 0));
    engine.send(write_descriptor(64'h0840_0000, 4096, 1));
    engine.send(write_descriptor(64'h0850_0FFF, 1, 0));
    engine.send(write_descriptor(64'h0860_0000, 4096, 0));
    engine.send(write_descriptor(64'h0870_0FF1, 4096, 1));
    wait_idle();

    // Enables unlike the coverage; full lines with enables clear keep the host's bytes
    counts_before = host.requests;
    engine.send(write_descriptor(64'h0880_0000, 8 * 64, 0, 100));
    engine.send(write_descriptor(64'h0881_0010, 300, 0, 100));
    engine.send(write_descriptor(64'h0882_0000, 6 * 64, 1, 100));
    engine.send(write_descriptor(64'h0883_0007, 200, 1, 100));
    d = write_descriptor(64'h0884_0000, 64, 0);
    d.beats[0].enables = 64'hFFFF_FFFF_FFFF_FFFE;
    engine.send(d);
    d = write_descriptor(64'h0885_0000, 64, 0);
    d.beats[0].enables = '0;
    engine.send(d);
    wait_idle();

    // Bad descriptors between good ones take no write data
    engine.send(write_descriptor(64'h0890_0010, 90, 0));
    engine.send(odd_descriptor(OP_WRITE, 64'h0891_0000, 0));
    engine.send(write_descriptor(64'h0892_0000, 128, 1));
    engine.send(odd_descriptor(OP_PUSH, 64'h0893_0000, 4097));
    engine.send(odd_descriptor(4'd0, 64'h0894_0000, 64));
    engine.send(odd_descriptor(4'd3, 64'h0895_0000, 64));
    engine.send(odd_descriptor(4'd15, 64'h0896_0000, 64));
    engine.send(odd_descriptor(OP_WRITE, 64'h0897_0000, 8191));
    engine.send(write_descriptor(64'h0898_0033, 500, 0));
    engine.send(config_read(REG_ID));
    engine.send(write_descriptor(64'h0899_0000, 64, 1));
    wait_idle();

    // Host data out of order, GNT after its data
    host.rtt = 30;
    host.gnt_jitter = 40;
    host.data_jitter = 40;
    for (int k = 0; k < 16; k++)
      engine.send(write_descriptor(64'h08A0_0000 + k * 4096 + random_range(0, 63),
                                   random_range(1, 300), 0));
    wait_idle();

    // Host data before the write data, out of order: dropped, evicted, requested again
    host.gnt_jitter = 10;
    host.data_jitter = 10;
    host.rtt = 20;
    counts_before = host.requests;
    engine.beat_budget = 0;
    for (int k = 0; k < 6; k++)
      engine.send(write_descriptor(64'h08B0_0000 + k * 4096 + 8, 40, 0));
    tick(400);
    if (host.requests[REQ_EVICT] - counts_before[REQ_EVICT] != 6 ||
        host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA] != 6)
      bench_error($sformatf("host data before write data: %0d EVICT, %0d RD_OWN_DATA, expected 6 6",
                            host.requests[REQ_EVICT] - counts_before[REQ_EVICT],
                            host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA]));
    engine.beat_budget = -1;
    host.gnt_jitter = 0;
    host.data_jitter = 0;
    wait_idle();
    if (host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA] != 12)
      bench_error($sformatf("host data before write data: %0d RD_OWN_DATA in all, expected 12",
                            host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA]));
    read_register(REG_FALLBACKS, value);
    if (value != 0)
      bench_error($sformatf("FALLBACKS reads %0d with no snoops", value));

    // Back-pressure on every port and starved credits
    host.rtt = 40;
    host.credit_delay = 20;
    engine.desc_gap_percent = 50;
    engine.beat_gap_percent = 50;
    engine.cpl_stall_percent = 60;
    random_traffic(30, 64'h08C0_0000, 3, 1500, 30, 10, 5, 10);
    tick(300);
    for (int sub = 0; sub < 3; sub++) begin
      host.starve[sub] = 1;
      tick(300);
      host.starve[sub] = 0;
    end
    wait_idle();
  endtask

  // Snoops against each line state
  task automatic test_snoop();
    logic [31:0] reissues_before;
    logic [31:0] fallbacks_before;
    logic [31:0] value;
    longint unsigned line;
    longint unsigned fresh;
    longint release_at;
    host.rtt = 40;
    host.credit_budget = '{16, 8, 4};
    start(20);
    fresh = 64'h20_0000;

    // Misses
    for (int k = 0; k < 4; k++)
      host.snoop(64'h70_0000 + k * 7, RSP_I);
    wait_snoops();

    // Owned line with its data ready, held back by a starved data sub-channel
    host.starve[TX_DAT] = 1;
    engine.send(write_descriptor(fresh * 64, 128, 0));
    wait_idle();
    line = fresh + 64;
    engine.send(write_descriptor(line * 64, 64, 0));
    wait_grant_delivered(line);
    tick(40);
    host.snoop(line, RSP_I_WB);
    tick(100);
    if (host.snoops_done())
      bench_error("snoop on an owned line with its data waiting was answered before the write-back");
    host.starve[TX_DAT] = 0;
    wait_snoops();
    wait_idle();

    read_register(REG_REISSUES, reissues_before);
    read_register(REG_FALLBACKS, fallbacks_before);

    // Line awaiting ownership: the GNT is held in the host
    line = fresh + 128;
    host.hold_line(line);
    engine.send(write_descriptor(line * 64, 64, 0));
    wait_grant_in_flight(line);
    host.snoop(line, RSP_I);
    wait_snoops();
    tick(10);
    host.release_line(line, cycles + 2, cycles + 2);
    wait_idle();
    if (host.requests_of(line) != 2)
      bench_error($sformatf("line %011h requested %0d times after one conflict", line, host.requests_of(line)));
    read_register(REG_REISSUES, value);
    if (value - reissues_before != 1)
      bench_error($sformatf("REISSUES moved by %0d for one conflict", value - reissues_before));

    // Granted line without its write data
    line = fresh + 192;
    engine.beat_budget = 0;
    engine.send(write_descriptor(line * 64, 64, 0));
    wait_grant_delivered(line);
    host.snoop(line, RSP_I);
    wait_snoops();
    tick(20);
    engine.beat_budget = -1;
    wait_idle();

    // Partial line granted without its host data; the stale data comes back after the snoop
    line = fresh + 256;
    host.hold_line(line);
    engine.send(write_descriptor(line * 64 + 3, 50, 0));
    wait_grant_in_flight(line);
    release_at = cycles + 2;
    host.release_line(line, release_at, release_at + 300);
    wait_grant_delivered(line);
    tick(10);
    host.snoop(line, RSP_I);
    wait_snoops();
    wait_idle();

    // Push line
    line = fresh + 320;
    engine.beat_budget = 0;
    engine.send(write_descriptor(line * 64, 64, 1));
    wait_requests(line, 1);
    host.snoop(line, RSP_I);
    wait_snoops();
    engine.beat_budget = -1;
    wait_idle();

    // Line being evicted after its host data came before its write data
    line = fresh + 384;
    engine.beat_budget = 0;
    host.rtt = 20;
    engine.send(write_descriptor(line * 64 + 10, 20, 0));
    wait_requests(line, 1);
    for (int waited = 0; host.requests[REQ_EVICT] == 0 || host.txid_of_line(line) < 0 ||
                         !host.txn[host.txid_of_line(line)].evicting; waited++) begin
      if (waited > 2000) begin
        bench_error($sformatf("line %011h sent no EVICT after its host data came first", line));
        break;
      end
      tick(1);
    end
    host.hold_line(line, 1);
    host.snoop(line, RSP_I);
    wait_snoops();
    host.release_line(line, cycles + 1, cycles + 1);
    engine.beat_budget = -1;
    wait_idle();
    host.rtt = 40;

    // Repeated conflicts on one line fall back to a push
    read_register(REG_FALLBACKS, fallbacks_before);
    line = fresh + 448;
    host.hold_line(line);
    engine.send(write_descriptor(line * 64, 64, 0));
    for (int round = 1; round <= 2; round++) begin
      wait_requests(line, round);
      wait_grant_in_flight(line);
      host.snoop(line, RSP_I);
      wait_snoops();
      host.release_line(line, cycles + 2, cycles + 2);
      host.hold_line(line);
    end
    wait_idle();
    host.hold_lines.delete(line);
    read_register(REG_FALLBACKS, value);
    if (value - fallbacks_before != 1 || host.fallbacks != 1)
      bench_error($sformatf("after two conflicts FALLBACKS moved by %0d and the host saw %0d pushes",
                            value - fallbacks_before, host.fallbacks));

    // A polling reader: every GNT of the line is overtaken by a snoop
    line = fresh + 512;
    host.poll_lines[line] = 1;
    host.channel_delay = 30;
    engine.send(write_descriptor(line * 64 + 5, 200, 0));
    wait_idle();
    host.poll_lines.delete(line);
    host.channel_delay = 0;

    // GNT and snoop in the same cycle and a few cycles apart, up to the line leaving
    for (int gap = -2; gap <= 7; gap++)
      for (int with_data = 0; with_data < 2; with_data++) begin
        line = fresh + 600 + (gap + 2) * 2 + with_data;
        if (gap > 2 && !with_data)
          continue;
        host.hold_line(line);
        if (!with_data)
          engine.beat_budget = 0;
        engine.send(write_descriptor(line * 64, 64, 0));
        wait_grant_in_flight(line);
        tick(20);
        host.snoop(line, 0, 0, 1);
        tick(4);
        release_at = cycles + 6;
        host.release_line(line, release_at, release_at);
        host.release_snoop(line, release_at + gap);
        wait_snoops();
        engine.beat_budget = -1;
        wait_idle();
      end

    test_late_grant(fresh + 700);
    test_answer_order(fresh + 800);
    test_push_reuse();
    test_push_behind_snoop(fresh + 720);
    for (int way = 0; way < TRACKER_WAYS; way++)
      test_entry_conflicts(way, 64'hB000_0000 + way * 64'h10_0000);

    // Random snoops over short, colliding traffic with jittered responses
    host.rtt = 30;
    host.rtt_spread = 30;
    host.gnt_jitter = 10;
    host.data_jitter = 20;
    host.channel_delay = 12;
    host.snoop_delay = 4;
    host.snoop_per_mille = 60;
    random_traffic(80, 64'h0900_0000, 2, 600, 30, 3, 0, 10);
    wait_idle();
    host.snoop_per_mille = 0;
  endtask

  // One way of every set. Partial lines whose host data comes before their write data give
  // the line back and wait for the data, a snoop then changes nothing, and the conflict that
  // follows is the line's first, so the line is reissued and does not fall back to a push.
  task automatic test_entry_conflicts(int way, longint unsigned base);
    logic [31:0] reissues_before;
    logic [31:0] fallbacks_before;
    logic [31:0] value;
    int pushes_before;
    write_register(REG_LOOKAHEAD, 64);
    read_register(REG_REISSUES, reissues_before);
    read_register(REG_FALLBACKS, fallbacks_before);
    pushes_before = host.requests[REQ_PUSH];
    for (int first = 0; first < 64; first += sets_at_once(way)) begin
      longint unsigned held[$];
      longint unsigned lines[$];
      int counts_before[8];
      int count;
      count = sets_at_once(way);
      occupy_ways(way, base, first, count, held);
      counts_before = host.requests;

      // Early host data, EVICT and CMP, then nothing until the write data is in
      host.rtt = 20;
      engine.beat_budget = 0;
      for (int k = 0; k < count / 2; k++)
        engine.send(write_descriptor(base + (first + 2 * k) * 64 + 32, 64, 0));
      for (int k = 0; k < count; k++)
        lines.push_back((base >> 6) + first + k);
      wait_opcode(REQ_EVICT, counts_before[REQ_EVICT] + count);
      tick(200);
      if (host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA] != count ||
          host.requests[REQ_EVICT] - counts_before[REQ_EVICT] != count)
        bench_error($sformatf("way %0d, host data before write data: %0d RD_OWN_DATA and %0d EVICT, expected %0d of each",
                              way, host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA],
                              host.requests[REQ_EVICT] - counts_before[REQ_EVICT], count));
      foreach (lines[k])
        host.snoop(lines[k], RSP_I);
      wait_snoops();

      // The request that follows the data meets a snoop ahead of its GNT
      foreach (lines[k])
        host.hold_line(lines[k]);
      engine.beat_budget = -1;
      foreach (lines[k])
        wait_grant_in_flight(lines[k]);
      foreach (lines[k])
        host.snoop(lines[k], RSP_I);
      wait_snoops();
      foreach (lines[k])
        host.release_line(lines[k], cycles + 2, cycles + 2);
      release_held(held);
      host.rtt = 40;
      wait_idle();
    end
    if (host.requests[REQ_PUSH] != pushes_before)
      bench_error($sformatf("way %0d: %0d PUSH requests after single conflicts", way,
                            host.requests[REQ_PUSH] - pushes_before));
    read_register(REG_REISSUES, value);
    if (value - reissues_before != 64)
      bench_error($sformatf("way %0d: REISSUES moved by %0d for 64 conflicts", way, value - reissues_before));
    read_register(REG_FALLBACKS, value);
    if (value != fallbacks_before)
      bench_error($sformatf("way %0d: FALLBACKS moved by %0d with no second conflict", way, value - fallbacks_before));
  endtask

  // Late GNT. The host takes the younger line's RD_OWN only after the block has answered
  // a snoop for the line, so the GNT is fresh to the host and stale to the block, which
  // must give it back (EVICT, CMP) before it asks again.
  task automatic test_late_grant(longint unsigned line);
    int first;
    logic [8:0] younger;
    string seen;
    string wanted;
    host.keep_log = 1;
    host.log.delete();
    engine.send(write_descriptor(line * 64, 64, 0));
    engine.send(write_descriptor(line * 64, 64, 0));
    wait_requests(line, 1);
    host.hold_request(line);
    wait_requests(line, 2);
    tick(10);
    host.snoop(line, RSP_I);
    wait_snoops();
    tick(10);
    host.release_request(line, cycles + 2);
    wait_idle();
    host.keep_log = 0;

    // The host must see RD_OWN, RD_OWN, RSP_I, then EVICT and RD_OWN on the younger TXID
    seen = "";
    younger = 0;
    first = 0;
    foreach (host.log[k])
      if (host.log[k].line == line) begin
        if (!host.log[k].response && host.log[k].opcode == REQ_RD_OWN) begin
          if (first == 1)
            younger = host.log[k].txid;
          first++;
        end
        seen = {seen, $sformatf(" %s%0d/%03h", host.log[k].response ? "rsp" : "req",
                                host.log[k].opcode, host.log[k].response ? 0 : host.log[k].txid)};
      end
    wanted = $sformatf(" req%0d/%03h req%0d/%03h rsp%0d/000 req%0d/%03h req%0d/%03h",
                       REQ_RD_OWN, host.log[0].txid, REQ_RD_OWN, younger, RSP_I,
                       REQ_EVICT, younger, REQ_RD_OWN, younger);
    if (seen != wanted)
      bench_error($sformatf("late GNT on line %011h: host saw%s, expected%s", line, seen, wanted));
    host.log.delete();
  endtask

  // A younger line to an address whose older line has a snoop parked on it. ltx_dat is
  // starved with no credit left in the block, so the older line waits ready with its snoop
  // parked, and the credits return a few cycles after the younger descriptor has gone in.
  // Across the offsets the younger line is decided before, in and after the cycle in which
  // the RSP_I_WB is written, and its request must leave in a later cycle than that answer.
  task automatic test_answer_order(longint unsigned base);
    longint unsigned line;
    int waited;
    for (int offset = 0; offset < 16; offset++)
      park_with_follower(base + offset * 3, (base + 64) * 64 + offset * 4096, offset, 0);

    // Once more with the answer held back by ltx_rsp credits after the older line has left.
    // Snoops that miss spend all but one credit, and one more takes the last after the park.
    host.starve[TX_RSP] = 1;
    for (waited = 0; host.credits_held[TX_RSP] > 1; waited++) begin
      if (waited > 20) begin
        bench_error($sformatf("block still holds %0d ltx_rsp credits", host.credits_held[TX_RSP]));
        break;
      end
      host.snoop(64'h7B_0000 + waited, RSP_I);
      wait_snoops();
    end
    park_with_follower(base + 50, (base + 64) * 64 + 16 * 4096, 15, 1);

    // The same order with the snoop on an older line awaiting ownership, and on one granted
    // without its write data: RSP_I at once, then the reissue, its write-back, and the younger request
    for (int granted = 0; granted < 2; granted++) begin
      line = base + 60 + granted;
      if (granted)
        engine.beat_budget = 0;
      else
        host.hold_line(line);
      engine.send(write_descriptor(line * 64, 64, 0));
      engine.send(write_descriptor(line * 64 + 16, 48, 0));
      if (granted)
        wait_grant_delivered(line);
      else
        wait_grant_in_flight(line);
      tick(10);
      host.snoop(line, RSP_I);
      wait_snoops();
      tick(10);
      engine.beat_budget = -1;
      if (!granted)
        host.release_line(line, cycles + 2, cycles + 2);
      wait_idle();
      if (host.requests_of(line) != 3)
        bench_error($sformatf("line %011h requested %0d times with a younger line behind its conflict, expected 3",
                              line, host.requests_of(line)));
    end
  endtask

  task automatic park_with_follower(longint unsigned line, longint unsigned filler, int offset,
                                    bit answer_held);
    descriptor younger;
    int waited;

    // Lines that spend the block's data credits
    host.starve[TX_DAT] = 1;
    if (host.credits_held[TX_DAT] > 0)
      engine.send(write_descriptor(filler, host.credits_held[TX_DAT] * 32, 0));
    for (waited = 0; host.credits_held[TX_DAT] != 0; waited++) begin
      if (waited > 2000) begin
        bench_error($sformatf("block still holds %0d ltx_dat credits", host.credits_held[TX_DAT]));
        break;
      end
      tick(1);
    end

    // Older line owned and ready, its snoop parked
    engine.send(write_descriptor(line * 64, 64, 0));
    wait_grant_delivered(line);
    tick(10);
    host.snoop(line, RSP_I_WB, 0, 0, 0);
    tick(20);
    if (answer_held) begin
      host.snoop(64'h7B_0040, RSP_I, 0, 0, 0);
      tick(20);
    end

    // Younger line, then the credits
    younger = write_descriptor(line * 64 + 8, 56, 0);
    engine.send(younger);
    for (waited = 0; younger.accept_edge == 0; waited++) begin
      if (waited > 2000) begin
        bench_error($sformatf("descriptor tag %04h not accepted", younger.tag));
        break;
      end
      tick(1);
    end
    tick(offset);
    host.starve[TX_DAT] = 0;
    if (answer_held) begin
      tick(60);
      host.starve[TX_RSP] = 0;
    end
    wait_snoops();
    wait_idle();
    if (host.requests_of(line) != 2)
      bench_error($sformatf("line %011h requested %0d times around a parked answer, expected 2",
                            line, host.requests_of(line)));
  endtask

  // Two pushes back to back on one way. Three held lines fill the other ways of the set,
  // so the second push waits for the first one's way. The host takes the first one's
  // request late and must take both lines' messages on that TXID in the order sent.
  task automatic test_push_reuse();
    logic [5:0] set;
    longint unsigned same_set[5];
    set = $urandom;
    for (int j = 0; j < 5; j++) begin
      same_set[j] = (longint'(j + 1) << 12) | ((j + 1) ^ set) | (64'h9 << 18);
      if (set_index(same_set[j]) != set)
        bench_error("set arithmetic");
    end
    for (int j = 0; j < 3; j++) begin
      host.hold_line(same_set[j]);
      engine.send(write_descriptor(same_set[j] * 64, 64, 0));
    end
    host.hold_request(same_set[3]);
    engine.send(write_descriptor(same_set[3] * 64, 64, 1));
    engine.send(write_descriptor(same_set[4] * 64 + 8, 40, 1));
    wait_requests(same_set[4], 1);
    tick(20);
    if (host.deferred_requests(same_set[3]) != 1 || host.deferred_requests(same_set[4]) != 1)
      bench_error($sformatf("second push of set %02h did not reuse the first one's TXID", set));
    host.release_request(same_set[3], cycles + 2);
    tick(10);
    for (int j = 0; j < 3; j++)
      host.release_line(same_set[j], cycles + 2 + j, cycles + 2 + j);
    wait_idle();
  endtask

  // A push behind an owned line to one address, snooped as the write-back leaves
  task automatic test_push_behind_snoop(longint unsigned line);
    int waited;
    engine.send(write_descriptor(line * 64, 64, 0));
    engine.send(write_descriptor(line * 64 + 4, 50, 1));
    waited = 0;
    while (!host.wb_edge.exists(line) && waited < 2000) begin
      tick(1);
      waited++;
    end
    host.snoop(line, RSP_I, 0, 0, 0);
    wait_snoops();
    wait_idle();
    if (host.requests_of(line) != 2)
      bench_error($sformatf("line %011h requested %0d times behind a snoop, expected 2",
                            line, host.requests_of(line)));
  endtask

  // Uncontended snoops, pin to pin
  task automatic test_latency();
    longint unsigned line;
    int worst;
    host.rtt = 40;
    start(20);
    line = 64'h30_0000;

    for (int k = 0; k < 6; k++) begin
      host.snoop(64'h71_0000 + k * 13, RSP_I, 1);
      wait_snoops();
      tick(5);
    end

    for (int k = 0; k < 3; k++) begin
      line += 65;
      host.hold_line(line);
      engine.send(write_descriptor(line * 64, 64, 0));
      wait_grant_in_flight(line);
      tick(10);
      host.snoop(line, RSP_I, 1);
      wait_snoops();
      host.release_line(line, cycles + 2, cycles + 2);
      wait_idle();
    end

    for (int k = 0; k < 3; k++) begin
      line += 65;
      engine.beat_budget = 0;
      engine.send(write_descriptor(line * 64, 64, 0));
      wait_grant_delivered(line);
      tick(10);
      host.snoop(line, RSP_I, 1);
      wait_snoops();
      engine.beat_budget = -1;
      wait_idle();
    end

    for (int k = 0; k < 2; k++) begin
      line += 65;
      host.hold_line(line);
      engine.send(write_descriptor(line * 64 + 9, 30, 0));
      wait_grant_in_flight(line);
      host.release_line(line, cycles + 2, cycles + 200);
      wait_grant_delivered(line);
      tick(10);
      host.snoop(line, RSP_I, 1);
      wait_snoops();
      wait_idle();
    end

    for (int k = 0; k < 2; k++) begin
      line += 65;
      engine.beat_budget = 0;
      engine.send(write_descriptor(line * 64, 64, 1));
      wait_requests(line, 1);
      tick(10);
      host.snoop(line, RSP_I, 1);
      wait_snoops();
      engine.beat_budget = -1;
      wait_idle();
    end

    // Every uncontended snoop takes one path, whatever the state of its line
    worst = 0;
    foreach (host.latencies[k])
      if (host.latencies[k] > worst)
        worst = host.latencies[k];
    foreach (host.latencies[k]) begin
      if (host.latencies[k] > SNOOP_LIMIT)
        bench_error($sformatf("uncontended snoop %0d answered after %0d edges, limit %0d",
                              k, host.latencies[k], SNOOP_LIMIT));
      if (host.latencies[k] != host.latencies[0])
        bench_error($sformatf("uncontended snoop %0d answered after %0d edges, the first after %0d",
                              k, host.latencies[k], host.latencies[0]));
    end
    $display("FIGURE snoop_cycles %0d", worst);

    for (int way = 0; way < TRACKER_WAYS; way++)
      test_entry_leave(way, 64'hD000_0000 + way * 64'h10_0000);

    // Contended snoops over colliding traffic, not measured
    host.rtt = 20;
    host.rtt_spread = 60;
    host.gnt_jitter = 15;
    host.data_jitter = 25;
    host.channel_delay = 10;
    host.snoop_delay = 6;
    host.snoop_per_mille = 80;
    host.snoop_hit_percent = 90;
    engine.cpl_stall_percent = 30;
    random_traffic(60, 64'h0940_0000, 1, 900, 40, 6, 3, 25);
    wait_idle(40000);
  endtask

  // One way of every set. The lines of that way are granted one at a time with their data in
  // the buffer, so each is the only ready line while it waits for the data scheduler, and
  // each must leave within the latency of a line alone.
  task automatic test_entry_leave(int way, longint unsigned base);
    for (int first = 0; first < 64; first += sets_at_once(way)) begin
      longint unsigned held[$];
      descriptor d;
      int count;
      int beats_before;
      int waited;
      count = sets_at_once(way);
      occupy_ways(way, base, first, count, held);
      beats_before = engine.beats_accepted;
      d = write_descriptor(base + first * 64, count * 64, 0);
      foreach (d.beats[i])
        host.hold_line(d.beats[i].line);
      engine.send(d);
      wait_beats(beats_before + count);
      foreach (d.beats[i])
        wait_grant_in_flight(d.beats[i].line);
      tick(10);

      // GNTs 12 cycles apart
      foreach (d.beats[i]) begin
        host.leave_limit[d.beats[i].line] = LEAVE_LIMIT;
        host.release_line(d.beats[i].line, cycles + 2, cycles + 2);
        tick(12);
      end
      for (waited = 0; host.leave_limit.size() != 0 && waited < 200; waited++)
        tick(1);
      if (host.leave_limit.size() != 0)
        bench_error($sformatf("way %0d: %0d granted lines never left", way, host.leave_limit.size()));
      release_held(held);
      wait_idle();
    end
  endtask

  // Lines to one address a few lookups apart, and a full set
  task automatic test_hazard();
    longint unsigned line;
    longint unsigned filler;
    logic [5:0] set;
    longint unsigned same_set[6];
    int requested;
    int idle_latency;
    host.rtt = 50;
    host.gnt_jitter = 10;
    host.data_jitter = 10;
    host.channel_delay = 8;
    host.snoop_delay = 3;
    start(20);
    line = 64'h40_0000;
    filler = 64'h48_0000;

    for (int repeat_count = 1; repeat_count < 3; repeat_count++)
      for (int apart = 1; apart <= 4; apart++)
        for (int variant = 0; variant < 4; variant++) begin
          int unsigned head;
          int unsigned tail;
          line += 3;
          head = random_range(1, 63);
          tail = random_range(1, 63);
          if (repeat_count == 2)
            engine.beat_budget = 0;
          engine.send(write_descriptor(line * 64 - 64 + random_range(0, 40), 64 + head, variant[0]));
          if (apart > 1) begin
            engine.send(write_descriptor(filler * 64, (apart - 1) * 64, 0));
            filler += 8;
          end
          engine.send(write_descriptor(line * 64 + tail, 128 - tail, variant[1]));
          for (int k = 0; k < 3; k++)
            host.snoop(line, 0, 0, 0, random_range(0, 60));
          if (repeat_count == 2) begin
            tick(random_range(20, 120));
            engine.beat_budget = -1;
          end
          wait_idle();
        end

    // Uncontended snoop on an idle block, for comparison with the full set below
    host.snoop(64'h72_0040, RSP_I, 1);
    wait_snoops();
    idle_latency = host.latencies[0];
    host.latencies.delete();

    // Six lines of one set: four ways fill, the rest wait while snoops go on
    set = $urandom;
    for (int j = 0; j < 6; j++) begin
      same_set[j] = (longint'(j + 1) << 12) | ((j + 1) ^ set) | (64'h5 << 18);
      if (set_index(same_set[j]) != set)
        bench_error("set arithmetic");
      host.hold_line(same_set[j]);
      engine.send(write_descriptor(same_set[j] * 64 + 4, 32, 0));
    end
    engine.send(write_descriptor(64'h0A00_0000, 256, 0));
    tick(300);
    requested = 0;
    for (int j = 0; j < 6; j++)
      if (host.requests_of(same_set[j]) > 0)
        requested++;
    if (requested != TRACKER_WAYS)
      bench_error($sformatf("%0d lines of one set in flight, expected %0d", requested, TRACKER_WAYS));
    host.snoop(64'h72_0000, RSP_I, 1);
    wait_snoops();
    if (host.latencies.size() != 1 || host.latencies[0] != idle_latency)
      bench_error($sformatf("snoop answered after %0d edges behind a full set, %0d on an idle block",
                            host.latencies[0], idle_latency));
    host.snoop(same_set[0], RSP_I);
    wait_snoops();
    for (int j = 0; j < 6; j++)
      host.release_line(same_set[j], cycles + 2 + j, cycles + 4 + j);
    wait_idle();
    host.latencies.delete();
  endtask

  // Everything random, with starved credits
  task automatic test_stress();
    host.rtt = 30;
    host.rtt_spread = 80;
    host.gnt_jitter = 20;
    host.data_jitter = 20;
    host.channel_delay = 10;
    host.snoop_delay = 5;
    host.credit_delay = 8;
    host.credit_budget[TX_REQ] = random_range(1, 6);
    host.credit_budget[TX_RSP] = random_range(1, 3);
    host.credit_budget[TX_DAT] = random_range(1, 6);
    host.snoop_per_mille = 15;
    engine.desc_gap_percent = 25;
    engine.beat_gap_percent = 25;
    engine.cpl_stall_percent = 25;
    start(20);
    for (int round = 0; round < 3; round++) begin
      random_traffic(30, 64'h2000_0000, 6, 4096, 30, 5, 5, 10);
      tick(random_range(100, 600));
      host.starve[$urandom % 3] = 1;
      tick(random_range(50, 300));
      host.starve = '{0, 0, 0};
      engine.desc_gap_percent = random_range(0, 60);
      engine.beat_gap_percent = random_range(0, 60);
      engine.cpl_stall_percent = random_range(0, 60);
    end
    wait_idle(100000);
    test_completion_limit(64'h3C00_0000);
  endtask

  // Completion limit with a record held in the cpl_ port register. cpl_ready stays low
  // from before the first completion, so the descriptors offered behind it reach the limit
  // while that record still counts as waiting.
  task automatic test_completion_limit(longint unsigned base);
    descriptor first;
    int waited;
    longint held_from;
    host.snoop_per_mille = 0;
    host.starve = '{0, 0, 0};
    engine.desc_gap_percent = 0;
    engine.beat_gap_percent = 0;
    engine.cpl_stall_percent = 0;
    write_register(REG_LOOKAHEAD, 64);

    // First record into the port register
    engine.cpl_hold = 1;
    first = write_descriptor(base + 5, 100, 0);
    engine.send(first);
    waited = 0;
    while (!engine.cpl_waiting) begin
      tick(1);
      if (++waited > 4000) begin
        bench_error($sformatf("completion of tag %04h not offered on cpl_ with cpl_ready low", first.tag));
        return;
      end
    end
    held_from = cycles;

    // More descriptors than the limit, of every kind that completes without a read value
    for (int n = 0; n < descriptors_waiting + 16; n++)
      case (n % 8)
        3: engine.send(config_write(REG_LOOKAHEAD, 64));
        6: engine.send(odd_descriptor(OP_WRITE, base, 0));
        default: engine.send(write_descriptor(base + 64'h1000 + n * 256 + random_range(0, 63),
                                              random_range(1, 160), chance(30)));
      endcase
    waited = 0;
    while (reference.pending.size() < descriptors_waiting) begin
      tick(1);
      if (++waited > 4000) begin
        bench_error($sformatf("%0d descriptors waiting for their completion with cpl_ready low, expected %0d",
                              reference.pending.size(), descriptors_waiting));
        return;
      end
    end

    // Limit held with a descriptor offered
    tick(600);
    if (reference.pending.size() != descriptors_waiting || !engine.cpl_waiting ||
        !engine.offer_valid || engine.offer_taken)
      bench_error($sformatf("at the completion limit: %0d waiting, cpl_valid %0d, descriptor offered %0d",
                            reference.pending.size(), engine.cpl_waiting,
                            engine.offer_valid && !engine.offer_taken));
    $display("completion limit: %0d descriptors waiting, tag %04h held on cpl_ for %0d cycles",
             reference.pending.size(), first.tag, cycles - held_from);

    // Release, completions in descriptor order
    engine.cpl_hold = 0;
    wait_for(first, 100);
    wait_idle(20000);
  endtask

  // Fresh host, engine and traffic settings each round, without resets
  task automatic test_mix();
    longint unsigned base;
    for (int sub = 0; sub < 3; sub++)
      host.credit_budget[sub] = chance(50) ? random_range(1, 8) : random_range(9, 63);
    start(20);
    base = 64'h3400_0000;
    for (int round = 0; round < 8; round++) begin
      host.rtt = chance(30) ? random_range(8, 40) : random_range(40, 300);
      host.rtt_spread = random_range(0, 60);
      host.gnt_jitter = random_range(0, 30);
      host.data_jitter = random_range(0, 30);
      host.channel_delay = random_range(0, 20);
      host.snoop_delay = random_range(0, 8);
      host.credit_delay = random_range(0, 12);
      host.snoop_per_mille = chance(25) ? 0 : random_range(5, 80);
      host.snoop_hit_percent = random_range(40, 95);
      engine.desc_gap_percent = random_range(0, 50);
      engine.beat_gap_percent = random_range(0, 50);
      engine.cpl_stall_percent = random_range(0, 70);
      engine.beats_lead = chance(30);
      engine.lockstep = engine.beats_lead && chance(50);
      if (chance(40))
        host.poll_lines[(base >> 6) + random_range(0, 64)] = 1;
      random_traffic(40, base, random_range(1, 6), chance(50) ? 600 : 4096, random_range(0, 60),
                     random_range(0, 10), random_range(0, 6), random_range(0, 40));
      tick(random_range(200, 800));
      if (chance(50)) begin
        host.starve[$urandom % 3] = 1;
        tick(random_range(20, 300));
        host.starve = '{0, 0, 0};
      end
      wait_idle(40000);
      host.poll_lines.delete();
      base += 64'h10_0000;
    end
  endtask

  function automatic void reset_traffic();
    host.rtt = 40;
    host.rtt_spread = 40;
    host.gnt_jitter = 8;
    host.data_jitter = 8;
    host.channel_delay = 6;
    host.snoop_per_mille = 10;
    engine.beats_lead = 1;
  endfunction

  // rst_core_n alone, mid-traffic, at each core edge of a clk_dq cycle
  task automatic test_reset_core();
    reset_traffic();
    start(20);
    for (int position = 0; position < 4; position++)
      for (int longer = 0; longer < 2; longer++) begin
        random_traffic(40, 64'h2400_0000, 4, 2000, 30, 5, 3, 5);
        tick(random_range(100, 500));
        host.snoop(64'h73_0000 + position, RSP_I);
        align_to_dq(position);
        pulse_reset(1, 0, 0, longer ? MIN_RESET + 7 : MIN_RESET);
        check_first_access();
      end
    wait_idle();
    host.snoop_per_mille = 0;
    for (int way = 0; way < TRACKER_WAYS; way++)
      test_entry_reset(way, 64'hC000_0000 + way * 64'h10_0000);
  endtask

  // One way of every set. Lines are cut off by rst_core_n in the middle of a conflict, then
  // full lines on the same entries get write data with an enable clear. Those give ownership
  // back and ask again with RD_OWN_DATA, which is not a reissue.
  task automatic test_entry_reset(int way, longint unsigned base);
    logic [31:0] value;
    write_register(REG_LOOKAHEAD, 64);
    for (int first = 0; first < 64; first += sets_at_once(way)) begin
      longint unsigned held[$];
      descriptor d;
      int count;
      count = sets_at_once(way);

      // Conflicts in flight at the reset
      occupy_ways(way, base, first, count, held);
      d = write_descriptor(base + first * 64, count * 64, 0);
      foreach (d.beats[i])
        host.hold_line(d.beats[i].line);
      engine.send(d);
      foreach (d.beats[i])
        wait_grant_in_flight(d.beats[i].line);
      foreach (d.beats[i])
        host.snoop(d.beats[i].line, RSP_I);
      wait_snoops();
      pulse_reset(1, 0, 0, MIN_RESET);
      check_first_access();
      host.hold_lines.delete();
      held.delete();
      wait_idle();

      // Enable mismatches on the same entries
      occupy_ways(way, base + 64'h8_0000, first, count, held);
      d = write_descriptor(base + 64'h8_0000 + first * 64, count * 64, 0);
      foreach (d.beats[i])
        d.beats[i].enables = ~(64'd1 << random_range(0, 63));
      engine.beat_budget = 0;
      engine.send(d);
      foreach (d.beats[i])
        wait_requests(d.beats[i].line, 1);
      engine.beat_budget = -1;
      release_held(held);
      wait_idle();
      foreach (d.beats[i])
        if (host.requests_of(d.beats[i].line) < 2)
          bench_error($sformatf("way %0d: line %011h with an enable clear requested %0d times, expected RD_OWN and RD_OWN_DATA",
                                way, d.beats[i].line, host.requests_of(d.beats[i].line)));
      read_register(REG_REISSUES, value);
      if (value != 0)
        bench_error($sformatf("way %0d: REISSUES reads %0d with no conflict since rst_core_n", way, value));
    end
  endtask

  // rst_dp_n or rst_dq_n alone, with snoops parked on owned lines
  task automatic test_reset_transport();
    longint unsigned owned[$];
    int waited;
    reset_traffic();
    start(20);
    for (int position = 0; position < 4; position++)
      for (int pin = 0; pin < 2; pin++) begin
        random_traffic(40, 64'h2800_0000, 4, 2000, 20, 5, 3, 5);
        tick(random_range(100, 400));
        host.snoop_per_mille = 0;
        host.starve[TX_DAT] = 1;
        tick(80);
        host.owned_lines(owned);
        for (int k = 0; k < owned.size() && k < 3; k++)
          host.snoop(owned[k]);
        tick(20);
        align_to_dq(position);
        pulse_reset(0, pin == 0, pin == 1, MIN_RESET);

        // The flush answers parked snoops with no data credit, except behind a half-sent line
        waited = 0;
        while (host.snoops_answerable() != 0 && waited < 3000) begin
          tick(1);
          waited++;
        end
        if (host.snoops_answerable() != 0)
          bench_error($sformatf("%0d parked snoops unanswered in the flush while ltx_dat is starved",
                                host.snoops_answerable()));
        host.starve[TX_DAT] = 0;
        wait_snoops();
        host.snoop_per_mille = 10;
        check_first_access();
      end
    wait_idle();
  endtask

  // Random start, all pins together, overlapping and nested resets
  task automatic test_reset_all();
    reset_traffic();
    start(MIN_RESET);
    for (int position = 0; position < 4; position++) begin
      random_traffic(30, 64'h2C00_0000, 4, 1500, 30, 5, 3, 5);
      tick(random_range(100, 400));
      align_to_dq(position);
      pulse_reset(1, 1, 1, MIN_RESET);
      check_first_access();
    end

    // rst_dp_n, then rst_dq_n before the first is released
    random_traffic(30, 64'h2C00_0000, 4, 1500, 30, 5, 3, 5);
    tick(300);
    begin
      longint assert_edge;
      longint release_edge;
      tick(1);
      #(period_ns * 0.25);
      assert_edge = cycles + 1;
      first_write_after_reset();
      engine.begin_quiet(assert_edge, DOMAIN_DELAY);
      rst_dp_n = 0;
      tick(3);
      #(period_ns * 0.25);
      rst_dq_n = 0;
      tick(2);
      #(period_ns * 0.25);
      rst_dp_n = 1;
      tick(4);
      #(period_ns * 0.25);
      rst_dq_n = 1;
      release_edge = cycles + 1;
      while (cycles + 1 < assert_edge + DOMAIN_DELAY)
        tick(1);
      engine.end_quiet(release_edge, READY_DELAY);
    end
    check_first_access();

    // rst_core_n low again as the dividers restart and while the domains settle
    for (int gap = 0; gap <= 8; gap++) begin
      random_traffic(4, 64'h2C00_0000, 4, 1500, 30, 0, 0, 5);
      tick(100);
      pulse_reset(1, 0, 0, MIN_RESET);
      tick(gap);
      pulse_reset(1, 0, 0, MIN_RESET);
      check_first_access();
    end

    // rst_dq_n held past rst_core_n keeps the transport domains in reset
    random_traffic(20, 64'h2C00_0000, 4, 1500, 30, 5, 3, 5);
    tick(200);
    begin
      longint assert_edge;
      longint release_edge;
      first_write_after_reset();
      press_reset(1, 0, 1, assert_edge);
      tick(MIN_RESET);
      lift_reset(1, 0, 0, release_edge);
      tick(60);
      lift_reset(0, 0, 1, release_edge);
      engine.end_quiet(release_edge, READY_DELAY);
    end
    check_first_access();

    // rst_core_n while a transport flush is still waiting on the host
    host.rtt = 200;
    random_traffic(30, 64'h2C00_0000, 4, 1500, 30, 5, 3, 5);
    tick(300);
    pulse_reset(0, 0, 1, MIN_RESET);
    tick(5);
    pulse_reset(1, 0, 0, MIN_RESET);
    host.rtt = 40;
    random_traffic(20, 64'h2C00_0000, 4, 1500, 30, 5, 3, 5);
    check_first_access();
    wait_idle();
  endtask

  // Later tests of a run start from where the one before left the block. The link is
  // brought up with the ltx_ credits asked for, by a block reset if it is already up
  // with others.
  task automatic ensure_link(int request_credits, int response_credits, int data_credits);
    host.credit_budget = '{request_credits, response_credits, data_credits};
    if (!started) begin
      start(20);
      return;
    end
    if (host.link_credits == host.credit_budget)
      return;
    host.snoop_per_mille = 0;
    wait_idle(40000);
    pulse_reset(1, 0, 0, MIN_RESET);
    check_first_access();
    wait_idle();
  endtask

  function automatic void quiet_settings();
    host_defaults();
    engine_defaults();
    host.credit_from = '{0, 0, 0};
    host.poll_lines.delete();
    engine.beats_lead = 0;
    engine.lockstep = 0;
    engine.lead_cycles = -1;
    engine.beat_delay = -1;
    engine.beats_from = 0;
    engine.cpl_hold = 0;
  endfunction

  // Mixed kinds on a new 4 KB page each: a WRITE of 2 to 8 whole lines, a PUSH of 65 to
  // 512 B at offset 0 to 63 with enables as covered or random, or a partial WRITE of 66 to
  // 128 B at offset 1 to 63, with equal chance
  function automatic descriptor page_mix_descriptor(ref longint unsigned page);
    descriptor d;
    case ($urandom % 3)
      0: d = write_descriptor(page, 64 * random_range(2, 8), 0);
      1: begin
        d = write_descriptor(page + random_range(0, 63), random_range(65, 512), 1);
        if (chance(50))
          foreach (d.beats[i])
            d.beats[i].enables = random_enables();
      end
      default: d = write_descriptor(page + random_range(1, 63), random_range(66, 128), 0);
    endcase
    page += 4096;
    return d;
  endfunction

  // The page mix at R = 250 ns, descriptors as fast as desc_ready takes them and each beat
  // at least 22 core cycles (11 lines) after its descriptor. Each stream seed starts on an
  // idle block and gives its own figure over 3,000 beats, and the worst of them is judged.
  // A stretch in which 96 descriptors wait and the data port runs dry is rare: seeds 1 to
  // 40 met two, at seeds 11 and 27, so the run takes seeds 1 to 12.
  task automatic test_page_mix();
    int seeds;
    int lines;
    int first;
    real rate;
    real worst;
    descriptor d;
    if (!$value$plusargs("page_mix_seeds=%d", seeds))
      seeds = 12;
    ensure_link(63, 63, 63);
    wait_idle(40000);
    quiet_settings();
    host.rtt = 250;
    engine.beat_delay = 22;
    write_register(REG_LOOKAHEAD, 64);
    worst = 64.0;
    for (int stream = 1; stream <= seeds; stream++) begin
      longint unsigned page;
      descriptor sent[$];
      void'($urandom(stream));
      page = 64'h8000_0000 + stream * 64'h100_0000;
      first = engine.beats_accepted;
      lines = 0;
      while (lines < 256 + 3000 + 64) begin
        d = page_mix_descriptor(page);
        lines += d.beats.size();
        sent.push_back(d);
        engine.send(d);
      end
      wait_beats(first + 256 + 3000 + 1);
      rate = window_rate(first + 256, 3000);
      $display("FIGURE bytes_per_core_cycle_page_mix_250_seed%0d %0.3f", stream, rate);
      report_lead(sent, first + 256, 3000);
      if (rate < worst)
        worst = rate;
      wait_idle();
    end
    $display("FIGURE bytes_per_core_cycle_page_mix_250_worst %0.3f", worst);
  endtask

  // Last event that makes a line ready to leave, in the flush race
  localparam int EVENT_GRANT       = 0;
  localparam int EVENT_GRANT_DATA  = 1;
  localparam int EVENT_HOST_DATA   = 2;
  localparam int EVENT_WRITE_DATA  = 3;
  localparam int EVENT_DATA_CREDIT = 4;

  // A line becomes ready to leave as the flush of a transport reset starts, and its snoop
  // is decided in the same few cycles. The line must either answer RSP_I and send nothing
  // more, or leave whole and answer RSP_I_WB after its second beat. The host model fails
  // a WB after an RSP_I and an EVICT of a GNT that the answer gave up. The flush starts
  // at n + 12, with n about two edges after the pin's first low edge, and a snoop is
  // decided two edges after it arrives. The sweep therefore moves the snoop over edges 10
  // to 14 after the pin, with the last event one edge before, at or after it. A write beat
  // can transfer only until the halt closes wdata_ready, so it is offered from 2 to 8
  // edges after the pin and goes in at that edge if the port is still open, with the
  // snoop 11 to 13 edges after the pin. The last kind is a ready line that waits for an
  // ltx_dat credit, which the host returns at the event's edge, from three edges before
  // the snoop on, since the take follows the credit by a few cycles.
  task automatic test_flush_race();
    longint unsigned line;
    string names[5];
    string pins[2];
    names = '{"GNT of RD_OWN", "GNT of RD_OWN_DATA", "last host data beat", "write beat",
              "ltx_dat credit"};
    pins = '{"rst_dp_n alone", "rst_dp_n and rst_dq_n"};
    ensure_link(32, 16, 2);
    wait_idle(40000);
    quiet_settings();
    host.rtt = 24;
    line = 64'h120_0000;
    for (int both = 0; both < 2; both++)
      for (int kind = 0; kind < 5; kind++) begin
        int answers[4];
        int cases;
        answers = host.responses;
        cases = 0;
        for (int snoop_at = 10; snoop_at <= 14; snoop_at++)
          if (kind != EVENT_WRITE_DATA) begin
            for (int offset = kind == EVENT_DATA_CREDIT ? -3 : -1; offset <= 1; offset++) begin
              flush_race_case(kind, both, snoop_at, offset, line);
              cases++;
              line += 67;
            end
          end else if (snoop_at >= 11 && snoop_at <= 13) begin
            for (int beat_at = 2; beat_at <= 8; beat_at++) begin
              flush_race_case(kind, both, snoop_at, beat_at, line);
              cases++;
              line += 67;
            end
          end
        $display("flush race, %s, %s: %0d cases, %0d answered RSP_I and %0d RSP_I_WB",
                 names[kind], pins[both], cases,
                 host.responses[RSP_I] - answers[RSP_I], host.responses[RSP_I_WB] - answers[RSP_I_WB]);
      end
  endtask

  // One line of the sweep. For the GNT and host data the event comes offset edges after
  // the snoop, and for the write data it is the beat's earliest edge after the pin.
  task automatic flush_race_case(int kind, bit both, int snoop_at, int offset,
                                 longint unsigned line);
    descriptor d;
    longint pin_edge;
    longint snoop_edge;
    longint event_edge;
    int beats_before;
    int waited;
    if (kind == EVENT_DATA_CREDIT)
      spend_data_credits((line + 64'h8000) * 64);
    beats_before = engine.beats_accepted;
    if (kind == EVENT_GRANT || kind == EVENT_WRITE_DATA || kind == EVENT_DATA_CREDIT)
      d = write_descriptor(line * 64, 64, 0);
    else
      d = write_descriptor(line * 64 + 8, 40, 0);
    if (kind == EVENT_WRITE_DATA)
      engine.beats_from = 64'h7FFF_FFFF_FFFF_FFFF;
    else if (kind != EVENT_DATA_CREDIT)
      host.hold_line(line);
    engine.send(d);

    // Request out, GNT issued, snoop waiting in the host
    if (kind == EVENT_WRITE_DATA) begin
      wait_grant_delivered(line);
    end else if (kind == EVENT_DATA_CREDIT) begin
      wait_grant_delivered(line);
      wait_beats(beats_before + 1);
    end else begin
      wait_grant_in_flight(line);
      wait_beats(beats_before + 1);
    end
    host.snoop(line, 0, 0, 1);
    for (waited = 0; !host.snoop_on_line(line); waited++) begin
      if (waited > 100) begin
        bench_error($sformatf("snoop of line %011h not issued by the host", line));
        return;
      end
      tick(1);
    end

    // Pin, snoop and last event at fixed edges
    pin_edge = cycles + 8;
    if (kind == EVENT_WRITE_DATA && (pin_edge + offset - last_dp_edge) % 2 != 0)
      pin_edge++;
    snoop_edge = pin_edge + snoop_at;
    event_edge = kind == EVENT_WRITE_DATA ? pin_edge + offset : snoop_edge + offset;
    host.release_snoop(line, snoop_edge);
    case (kind)
      EVENT_GRANT, EVENT_GRANT_DATA: host.release_line(line, event_edge, cycles + 2);
      EVENT_HOST_DATA:               host.release_line(line, cycles + 2, cycles + 2, event_edge);
      EVENT_DATA_CREDIT: begin
        host.credit_from[TX_DAT] = event_edge;
        host.starve[TX_DAT] = 0;
      end
      default: begin
        engine.beats_from = event_edge;
        engine.beats_until_halt = 1;
      end
    endcase
    // cycles lags by one right after an edge, and press_reset waits one edge itself
    while (cycles + 3 < pin_edge)
      tick(1);
    pulse_reset(0, 1, both, MIN_RESET);
    if (engine.quiet_from != pin_edge)
      bench_error($sformatf("reset pin low from cycle %0d, planned %0d", engine.quiet_from, pin_edge));
    engine.beats_from = 0;
    engine.beats_until_halt = 0;
    host.credit_from[TX_DAT] = 0;
    wait_snoops();
    check_first_access();
    wait_idle();
  endtask

  // Reset whose flush waits for nothing from the host. The synchronized pin is seen within
  // 3 edges and the flush starts 12 edges later and can end 4 after that. We allow the
  // answer of a parked snoop twice that 16-cycle span from the flush's start, and the
  // ports 4 cycles for the flush to end after the answer, 16 for the transport domains to
  // leave reset and 12 for desc_ready to rise and be seen.
  localparam int FLUSH_START        = 3 + 12;
  localparam int FLUSH_ANSWER_LIMIT = FLUSH_START + 2 * 16;
  localparam int FLUSH_READY_LIMIT  = FLUSH_ANSWER_LIMIT + 4 + 16 + 12;

  // A ready line with a snoop parked on it, the block's last ltx_req credit spent and no
  // ltx_dat credit, then rst_dp_n and rst_dq_n. The host gives ltx_rsp and ltx_dat credits
  // after the pins but no ltx_req credit until the ports are open again. The flush must
  // answer RSP_I, free the line without an EVICT and end.
  task automatic test_flush_credit();
    longint unsigned line;
    longint pin_edge;
    int evicts_before;
    int waited;
    ensure_link(1, 16, 2);
    wait_idle(40000);
    quiet_settings();
    host.rtt = 40;
    for (int variant = 0; variant < 2; variant++) begin
      longint release_edge;
      line = 64'h128_0000 + variant * 64'h100;

      spend_data_credits((line + 64'h40) * 64);

      // The last ltx_req credit goes with the line's RD_OWN
      host.starve[TX_REQ] = 1;
      engine.send(write_descriptor(line * 64, 64, 0));
      wait_grant_delivered(line);
      tick(20);
      if (host.credits_held[TX_REQ] != 0)
        bench_error($sformatf("block still holds %0d ltx_req credits", host.credits_held[TX_REQ]));
      host.snoop(line, RSP_I, 0, 0, 0);
      tick(60);
      if (host.snoops_done())
        bench_error($sformatf("snoop of ready line %011h answered with no ltx_dat credit", line));

      // Five cycles low, both pins together or rst_dq_n a cycle after rst_dp_n
      evicts_before = host.requests[REQ_EVICT];
      first_write_after_reset();
      press_reset(0, 1, variant == 0, pin_edge);
      if (variant == 1) begin
        tick(1);
        #(period_ns * 0.25);
        rst_dq_n = 0;
        tick(4);
      end else begin
        tick(5);
      end
      lift_reset(0, 1, 1, release_edge);
      while (cycles + 1 < pin_edge + DOMAIN_DELAY)
        tick(1);
      engine.end_quiet(release_edge, READY_DELAY);
      host.starve[TX_DAT] = 0;

      for (waited = 0; !host.snoops_done() && cycles + 1 < pin_edge + FLUSH_ANSWER_LIMIT; waited++)
        tick(1);
      if (!host.snoops_done())
        bench_error($sformatf("snoop parked on line %011h unanswered %0d cycles after rst_dp_n and rst_dq_n fell, with no ltx_req credit",
                              line, FLUSH_ANSWER_LIMIT));
      while (engine.first_desc_ready_edge == 0 && cycles + 1 < pin_edge + FLUSH_READY_LIMIT)
        tick(1);
      if (engine.first_desc_ready_edge == 0)
        bench_error($sformatf("desc_ready still low %0d cycles after rst_dp_n and rst_dq_n fell: the flush has not ended with no ltx_req credit",
                              FLUSH_READY_LIMIT));
      if (host.requests[REQ_EVICT] != evicts_before)
        bench_error($sformatf("%0d EVICT in the flush of a line with a parked snoop",
                              host.requests[REQ_EVICT] - evicts_before));

      // Credits back, nothing more due for the line
      host.starve[TX_REQ] = 0;
      check_first_access();
      wait_idle();
      if (host.requests_of(line) != 1)
        bench_error($sformatf("line %011h requested %0d times, expected 1", line, host.requests_of(line)));
    end
  endtask

  // Every entry in turn holds a ready line with no ltx_dat credit, its RD_OWN sent with
  // one of the block's last ltx_req credits, then rst_dp_n and rst_dq_n. The flush gives
  // the line up, and its EVICT waits for a request credit, which keeps the ports closed.
  // The host then snoops the line. The RSP_I gives the line up, so the EVICT is dropped
  // and the flush ends with no request credit. The flush gives up one ready line of a set
  // at a time, so each round puts one such line into the same way of 16 sets. The ways
  // below it are taken first by a PUSH, which waits for its ltx_dat credits, and by full
  // lines to the PUSH's address, which wait behind it and which the flush frees. In way 0
  // the PUSH comes after it, so that every round spends the same request credits.
  localparam int GIVE_BACK_SETS = 16;

  task automatic test_flush_give_back();
    longint unsigned base;
    base = 64'h5000_0000;
    ensure_link(2 * GIVE_BACK_SETS, 16, 2);
    wait_idle(40000);
    quiet_settings();
    host.rtt = 40;
    for (int way = 0; way < TRACKER_WAYS; way++)
      for (int first = 0; first < 64; first += GIVE_BACK_SETS) begin
        descriptor d;
        longint unsigned lines[$];
        longint pin_edge;
        longint release_edge;
        longint answer_edge;
        int evicts_before;
        spend_data_credits(base + 64'h40_0000 + first * 64);

        // Blocks 16 MB apart share their sets. The lines under test spend the block's
        // last ltx_req credits on their RD_OWN.
        host.starve[TX_REQ] = 1;
        d = write_descriptor(base + (way + 1) * 64'h100_0000 + first * 64, GIVE_BACK_SETS * 64, 0);
        foreach (d.beats[i])
          lines.push_back(d.beats[i].line);
        if (way == 0)
          engine.send(d);
        for (int below = 0; below < (way > 0 ? way : 1); below++)
          engine.send(write_descriptor(base + first * 64, GIVE_BACK_SETS * 64, below == 0));
        if (way > 0)
          engine.send(d);
        foreach (lines[k])
          wait_grant_delivered(lines[k]);
        tick(20);
        if (host.credits_held[TX_REQ] != 0)
          bench_error($sformatf("block still holds %0d ltx_req credits", host.credits_held[TX_REQ]));

        // Five cycles low, and the snoops once the flush has long given the lines up
        evicts_before = host.requests[REQ_EVICT];
        first_write_after_reset();
        press_reset(0, 1, 1, pin_edge);
        tick(5);
        lift_reset(0, 1, 1, release_edge);
        while (cycles + 1 < pin_edge + DOMAIN_DELAY)
          tick(1);
        engine.end_quiet(release_edge, READY_DELAY);
        while (cycles + 1 < pin_edge + 2 * FLUSH_READY_LIMIT)
          tick(1);
        foreach (lines[k])
          host.snoop(lines[k], RSP_I, 0, 0, 0);
        wait_snoops();
        answer_edge = cycles;
        host.starve[TX_DAT] = 0;

        // No request credit yet, so the flush can end only if every EVICT was dropped
        while (engine.first_desc_ready_edge == 0 && cycles < answer_edge + 4 * FLUSH_READY_LIMIT)
          tick(1);
        if (engine.first_desc_ready_edge == 0)
          bench_error($sformatf("desc_ready still low %0d cycles after the last RSP_I for way %0d of sets %02h to %02h, whose lines the flush had given up with no ltx_req credit",
                                4 * FLUSH_READY_LIMIT, way, first, first + GIVE_BACK_SETS - 1));
        else
          $display("flush give-back, way %0d of sets %02h to %02h: desc_ready %0d cycles after the last RSP_I",
                   way, first, first + GIVE_BACK_SETS - 1, engine.first_desc_ready_edge - answer_edge);
        host.starve[TX_REQ] = 0;
        check_first_access();
        wait_idle();
        if (host.requests[REQ_EVICT] != evicts_before)
          bench_error($sformatf("way %0d of sets %02h to %02h snooped with its flush give-backs due: %0d EVICT, expected 0",
                                way, first, first + GIVE_BACK_SETS - 1, host.requests[REQ_EVICT] - evicts_before));
      end
  endtask

  // Every ltx_ credit back with the block
  task automatic wait_credits();
    int waited;
    for (waited = 0; host.credits_held != host.link_credits; waited++) begin
      if (waited > 200) begin
        bench_error($sformatf("block holds %0d/%0d/%0d ltx credits, the host gave %0d/%0d/%0d",
                              host.credits_held[TX_REQ], host.credits_held[TX_RSP], host.credits_held[TX_DAT],
                              host.link_credits[TX_REQ], host.link_credits[TX_RSP], host.link_credits[TX_DAT]));
        return;
      end
      tick(1);
    end
  endtask

  // Whole lines that leave take the block's ltx_dat credits, and none come back. An odd
  // count would leave a line half sent.
  task automatic spend_data_credits(longint unsigned address);
    wait_credits();
    host.starve[TX_DAT] = 1;
    if (host.credits_held[TX_DAT] % 2 != 0)
      bench_error($sformatf("odd ltx_dat credit count %0d", host.credits_held[TX_DAT]));
    else if (host.credits_held[TX_DAT] > 0)
      engine.send(write_descriptor(address, host.credits_held[TX_DAT] * 32, 0));
    wait_idle();
    if (host.credits_held[TX_DAT] != 0)
      bench_error($sformatf("block still holds %0d ltx_dat credits", host.credits_held[TX_DAT]));
  endtask

  // Brings the block's ltx_req credits down to count with pushes that complete
  task automatic spend_request_credits(int count, longint unsigned address);
    wait_credits();
    host.starve[TX_REQ] = 1;
    if (host.credits_held[TX_REQ] > count)
      engine.send(write_descriptor(address, (host.credits_held[TX_REQ] - count) * 64, 1));
    wait_idle();
    if (host.credits_held[TX_REQ] != count)
      bench_error($sformatf("block holds %0d ltx_req credits, expected %0d", host.credits_held[TX_REQ], count));
  endtask

  // A give-back (EVICT) is due but waits for an ltx_req credit when the host snoops the
  // line. The answer gives the line up, so the EVICT is dropped and the line asks again
  // as it would after the CMP.
  task automatic test_give_back();
    longint unsigned line;
    int counts_before[8];
    int delays[4];
    delays = '{10, 20, 30, 40};
    ensure_link(32, 16, 63);
    wait_idle(40000);
    quiet_settings();
    host.rtt = 40;
    line = 64'h130_0000;

    // Full line requested RD_OWN with the last credit, its beat with an enable clear
    foreach (delays[k])
      for (int beat_first = 0; beat_first < 2; beat_first++) begin
        descriptor d;
        int beats_before;
        line += 67;
        spend_request_credits(1, (line + 64'h8000) * 64);
        beats_before = engine.beats_accepted;
        counts_before = host.requests;
        d = write_descriptor(line * 64, 64, 0);
        d.beats[0].enables = ~(64'd1 << random_range(0, 63));
        engine.beat_budget = 0;
        engine.send(d);
        wait_requests(line, 1);
        if (host.requests[REQ_RD_OWN] - counts_before[REQ_RD_OWN] != 1)
          bench_error($sformatf("line %011h looked up before its beat did not request RD_OWN", line));
        if (!beat_first)
          wait_grant_delivered(line);
        engine.beat_budget = -1;
        wait_beats(beats_before + 1);
        wait_grant_delivered(line);
        tick(delays[k]);
        host.snoop(line, RSP_I);
        wait_snoops();
        tick(20);
        host.starve[TX_REQ] = 0;
        wait_idle();
        if (host.requests[REQ_EVICT] != counts_before[REQ_EVICT] ||
            host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA] != 1)
          bench_error($sformatf("line %011h with its give-back due when snooped: %0d EVICT and %0d RD_OWN_DATA, expected 0 and 1",
                                line, host.requests[REQ_EVICT] - counts_before[REQ_EVICT],
                                host.requests[REQ_RD_OWN_DATA] - counts_before[REQ_RD_OWN_DATA]));
      end

    // Stale GNT whose give-back waits for a credit. The host takes the younger line's
    // RD_OWN after answering a snoop, so its GNT is fresh to the host, which then snoops
    // the line again before the EVICT can leave.
    for (int k = 0; k < 2; k++) begin
      line += 67;
      spend_request_credits(2, (line + 64'h8000) * 64);
      counts_before = host.requests;
      engine.send(write_descriptor(line * 64, 64, 0));
      engine.send(write_descriptor(line * 64, 64, 0));
      wait_requests(line, 1);
      host.hold_request(line);
      wait_requests(line, 2);
      tick(10);
      host.snoop(line, RSP_I);
      wait_snoops();
      tick(10);
      host.release_request(line, cycles + 2);
      wait_grant_delivered(line);
      tick(10 + 20 * k);
      host.snoop(line, RSP_I);
      wait_snoops();
      tick(20);
      host.starve[TX_REQ] = 0;
      wait_idle();
      if (host.requests[REQ_EVICT] != counts_before[REQ_EVICT] || host.requests_of(line) != 3)
        bench_error($sformatf("line %011h snooped with a stale GNT's give-back due: %0d EVICT and %0d requests, expected 0 and 3",
                              line, host.requests[REQ_EVICT] - counts_before[REQ_EVICT], host.requests_of(line)));
    end
  endtask

  // A completion waits in the cpl_ port register with cpl_ready low when a reset pin
  // falls, for each pin at each core edge of a clk_dq cycle. halt_edge judges cpl_valid.
  task automatic test_cpl_reset();
    string pins[3];
    pins = '{"rst_core_n", "rst_dp_n", "rst_dq_n"};
    ensure_link(32, 16, 63);
    wait_idle(40000);
    quiet_settings();
    host.rtt = 40;
    for (int pin = 0; pin < 3; pin++)
      for (int position = 0; position < 4; position++) begin
        int waited;
        int halts_before;
        engine.cpl_hold = 1;
        if (position % 2)
          engine.send(config_read(REG_ID));
        else
          engine.send(write_descriptor(64'h4E00_0000 + (pin * 4 + position) * 4096, 100, 0));
        for (waited = 0; !engine.cpl_waiting; waited++) begin
          if (waited > 4000) begin
            bench_error("no completion offered on cpl_ with cpl_ready low");
            return;
          end
          tick(1);
        end
        halts_before = engine.halts;
        align_to_dq(position);
        if (!engine.cpl_waiting)
          bench_error("completion no longer offered when the reset pin falls");
        pulse_reset(pin == 0, pin == 1, pin == 2, MIN_RESET);
        engine.cpl_hold = 0;
        check_first_access();
        wait_idle();
        if (engine.halts == halts_before)
          bench_error($sformatf("desc_ready never seen low for %s at clk_dq position %0d",
                                pins[pin], position));
      end
  endtask

  // A run may name several tests, separated by commas, which then run one after another
  function automatic void split_tests();
    int from;
    from = 0;
    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test[k] == ",") begin
        tests.push_back(test.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  function automatic longint unsigned cycle_budget();
    longint unsigned total;
    total = 0;
    foreach (tests[k])
      total += tests[k] == "stride" || tests[k] == "page_mix" ? 100000 : 60000;
    return total;
  endfunction

  task automatic run_test();
    foreach (tests[k])
      case (tests[k])
        "workload":        test_workload();
        "stride":          test_stride();
        "kinds":           test_kinds();
        "snoop":           test_snoop();
        "latency":         test_latency();
        "hazard":          test_hazard();
        "stress":          test_stress();
        "reset_core":      test_reset_core();
        "reset_transport": test_reset_transport();
        "reset_all":       test_reset_all();
        "mix":             test_mix();
        "page_mix":        test_page_mix();
        "flush_race":      test_flush_race();
        "flush_credit":    test_flush_credit();
        "flush_give_back": test_flush_give_back();
        "give_back":       test_give_back();
        "cpl_reset":       test_cpl_reset();
        default:           bench_error({"unknown test ", tests[k]});
      endcase
  endtask

  // Run
  initial begin
    logic [511:0] actual;
    longint unsigned lines[$];
    int bad_lines;

    if (!$value$plusargs("test=%s", test))
      test = "kinds";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    split_tests();
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = cycle_budget();
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    if ($value$plusargs("descriptors_waiting=%d", descriptors_waiting))
      ;
    void'($urandom(seed));

    reference = new;
    host = new;
    engine = new;
    host.reference = reference;
    engine.reference = reference;
    host_defaults();
    engine_defaults();
    engine.trace = $test$plusargs("trace");
    host.trace = engine.trace;

    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_dp_n = 0;
    rst_dq_n = 0;
    core_in_reset = 1;
    power_up = 1;
    core_reset_edge = 0;
    engine.quiet = 1;
    engine.reset_span = 1;
    link_in = '0;
    transport_in = '0;
    engine.ready_blocked_from = 64'h7FFF_FFFF_FFFF_FFFF;
    engine.ready_allowed_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    host.begin_reset(0);
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    run_test();

    // Everything must have drained and landed, with no new snoops
    host.snoop_per_mille = 0;
    host.poll_lines.delete();
    wait_idle();
    tick(64);
    host.final_checks();
    if (reference.pending.size() != 0)
      bench_error($sformatf("%0d completions never arrived", reference.pending.size()));
    foreach (host.memory[line])
      lines.push_back(line);
    foreach (reference.expect_line[line])
      if (!host.memory.exists(line))
        lines.push_back(line);
    foreach (reference.optional[line])
      if (!host.memory.exists(line) && !reference.expect_line.exists(line))
        lines.push_back(line);
    bad_lines = 0;
    foreach (lines[k])
      if (reference.check_line(lines[k], host.read_line(lines[k])) != 0)
        bad_lines++;
    $display("descriptors %0d, beats %0d, completions %0d, lost %0d, lines checked %0d",
             engine.descriptors_accepted, engine.beats_accepted, reference.completed,
             reference.lost_descriptors, lines.size());
    $display("requests RD_OWN %0d RD_OWN_DATA %0d PUSH %0d EVICT %0d, write-backs %0d, pushes %0d, fallbacks %0d, snoops %0d (RSP_I %0d, RSP_I_WB %0d)",
             host.requests[REQ_RD_OWN], host.requests[REQ_RD_OWN_DATA], host.requests[REQ_PUSH],
             host.requests[REQ_EVICT], host.wb_lines, host.push_lines, host.fallbacks,
             host.snoops_sent, host.responses[RSP_I], host.responses[RSP_I_WB]);
    if (error_count == 0 && bad_lines == 0)
      $display("BENCH PASS");
    else if (!failed_reported) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", error_count);
    end
    $finish;
  end

endmodule


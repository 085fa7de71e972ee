// Host side of the coherent link: memory, ownership directory, responses and snoops

package aqaba_tb_host_pkg;
  import aqaba_tb_pkg::*;

  typedef struct {
    bit              active;
    logic [2:0]      kind;
    longint unsigned line;
    int              messages;
    bit              granted;
    bit              gnt_delivered;
    bit [1:0]        data_delivered;
    bit              owner;
    bit              revoked;
    bit [1:0]        written;
    bit              evicting;
    bit              late_grant;
    longint          request_edge;
    longint          gnt_edge;
    longint          answer_edge;
  } transaction_t;

  typedef struct {
    bit              data;
    logic [1:0]      opcode;
    logic [8:0]      txid;
    bit              beat;
    longint unsigned line;
    longint          issue;
    longint          ready;
    bit              issued;
    bit              held;
  } message_t;

  typedef struct {
    longint unsigned line;
    logic [7:0]      id;
    int              response;
    bit              measure;
    int              delay;
    bit              held;
    longint          issue;
    longint          ready;
    bit              delivered;
    longint          delivered_edge;
    bit              write_back_seen;
    bit              request_seen;
    longint          request_edge;
  } snoop_t;

  // A message the host takes later than it was sent, in the order sent per TXID
  typedef struct {
    bit              data;
    link_out_t       seen;
    longint          at;
  } deferred_t;

  typedef struct {
    longint          at;
    bit              response;
    logic [2:0]      opcode;
    longint unsigned line;
    logic [8:0]      txid;
  } event_t;

  // The host samples a snoop answer two edges after the cycle in which the block decided it
  localparam int ANSWER_DECIDED = 2;

  class host_model;
    reference_model  reference;
    logic [511:0]    memory[longint unsigned];

    // Timing, in core cycles
    int rtt = 250;
    int rtt_spread = 0;
    int gnt_jitter = 0;
    int data_jitter = 0;
    int channel_delay = 0;
    int snoop_delay = 0;
    int credit_delay = 0;
    int credit_budget[3] = '{32, 16, 63};
    bit starve[3];
    longint credit_from[3];
    int rx_capacity[3] = '{8, 8, 4};
    int reset_quiet = 6;

    // Snoop generator
    int snoop_per_mille = 0;
    int snoop_hit_percent = 70;
    longint unsigned miss_base = 42'h300_0000;
    bit poll_lines[longint unsigned];
    int hold_lines[longint unsigned];
    bit hold_requests[longint unsigned];

    // Link state
    bit              in_reset;
    bit              link_up;
    longint          reset_edge;
    int              credits_held[3];
    int              link_credits[3];
    int              initial_left[3];
    longint          credit_due[$];
    int              credit_sub[$];
    int              rx_credits[3];
    transaction_t    txn[512];
    int              gnt_waiting[longint unsigned];
    int              owner_of[longint unsigned];
    message_t        outgoing[$];
    snoop_t          snoop_wait[$];
    snoop_t          snoops[int];
    longint unsigned recent[$];
    int              next_snoop_id;
    bit              second_beat_due;
    bit              line_done_now;
    longint unsigned line_done_line;
    int              last_dat_txid;
    longint          wb_edge[longint unsigned];
    longint          request_edge_of[longint unsigned];
    longint          leave_edge_of[longint unsigned];
    longint          write_back_answer_edge[longint unsigned];
    int              leave_limit[longint unsigned];
    deferred_t       deferred[int][$];
    longint unsigned deferred_line[int];
    longint          deferred_release[int];
    link_in_t        drive;
    bit              trace;
    bit              keep_log;
    bit              watch_sets;
    int              full_set_cycles;
    event_t          log[$];

    // Counts
    int requests[8];
    int line_requests[longint unsigned];
    int wb_lines;
    int push_lines;
    int fallbacks;
    int responses[4];
    int snoops_sent;
    int latencies[$];

    function new();
      in_reset = 1;
    endfunction

    function logic [511:0] read_line(longint unsigned line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function void write_half(longint unsigned line, bit beat, logic [255:0] data,
                             logic [31:0] enables);
      logic [511:0] wide_data;
      logic [63:0]  wide_enables;
      wide_data = beat ? {data, 256'd0} : {256'd0, data};
      wide_enables = beat ? {enables, 32'd0} : {32'd0, enables};
      memory[line] = merge_line(read_line(line), wide_data, wide_enables);
    endfunction

    function bit busy(int t);
      return txn[t].active && (txn[t].messages > 0 || txn[t].owner || txn[t].evicting ||
             txn[t].late_grant || (txn[t].kind == REQ_PUSH && txn[t].written != 2'b11));
    endfunction

    function bit snoop_on_line(longint unsigned line);
      foreach (snoops[id])
        if (snoops[id].line == line)
          return 1;
      return 0;
    endfunction

    function int txid_of_line(longint unsigned line);
      for (int t = 0; t < 512; t++)
        if (txn[t].active && txn[t].line == line && txn[t].kind != REQ_PUSH)
          return t;
      return -1;
    endfunction

    function bit idle();
      if (outgoing.size() != 0 || snoops.size() != 0 || snoop_wait.size() != 0 ||
          deferred.size() != 0)
        return 0;
      for (int t = 0; t < 512; t++)
        if (busy(t))
          return 0;
      return 1;
    endfunction

    // Cycles in which some set has a request in flight on every way
    function void count_full_sets();
      for (int set = 0; set < 64; set++) begin
        int ways;
        ways = 0;
        for (int way = 0; way < TRACKER_WAYS; way++)
          if (txn[way * 64 + set].active)
            ways++;
        if (ways == TRACKER_WAYS) begin
          full_set_cycles++;
          return;
        end
      end
    endfunction

    // Test controls
    function void snoop(longint unsigned line, int response = 0, bit measure = 0, bit held = 0,
                        int delay = -1);
      snoop_t s;
      s = '{default: 0};
      s.line = line;
      s.response = response;
      s.measure = measure;
      s.held = held;
      s.delay = delay < 0 ? random_range(0, snoop_delay) : delay;
      snoop_wait.push_back(s);
    endfunction

    function void release_snoop(longint unsigned line, longint at_edge);
      foreach (snoops[id])
        if (snoops[id].line == line && snoops[id].held) begin
          snoops[id].held = 0;
          snoops[id].ready = at_edge;
        end
    endfunction

    // Requests of the line, and every later message on their TXIDs, wait in the host
    function void hold_request(longint unsigned line);
      hold_requests[line] = 1;
    endfunction

    function void release_request(longint unsigned line, longint at_edge);
      hold_requests.delete(line);
      foreach (deferred_line[t])
        if (deferred_line[t] == line)
          deferred_release[t] = at_edge;
    endfunction

    function int deferred_requests(longint unsigned line);
      int count;
      count = 0;
      foreach (deferred[t])
        foreach (deferred[t][k])
          if (!deferred[t][k].data && deferred[t][k].seen.req_addr == line)
            count++;
      return count;
    endfunction

    // GNTs and host data of the line wait in the host, and its CMPs too when asked
    function void hold_line(longint unsigned line, bit with_cmp = 0);
      hold_lines[line] = with_cmp ? 2 : 1;
    endfunction

    function void release_line(longint unsigned line, longint gnt_edge, longint data_edge,
                               longint last_data_edge = -1);
      hold_lines.delete(line);
      foreach (outgoing[i])
        if (outgoing[i].line == line && outgoing[i].held) begin
          outgoing[i].held = 0;
          outgoing[i].ready = outgoing[i].data ? data_edge : gnt_edge;
          if (outgoing[i].data && outgoing[i].beat && last_data_edge >= 0)
            outgoing[i].ready = last_data_edge;
        end
    endfunction

    // A request of the line whose GNT the host has issued but not delivered
    function bit grant_in_flight(longint unsigned line);
      for (int t = 0; t < 512; t++)
        if (txn[t].active && txn[t].line == line && txn[t].kind != REQ_PUSH &&
            txn[t].granted && !txn[t].revoked && !txn[t].gnt_delivered)
          return 1;
      return 0;
    endfunction

    function bit grant_delivered(longint unsigned line);
      for (int t = 0; t < 512; t++)
        if (txn[t].active && txn[t].line == line && txn[t].kind != REQ_PUSH &&
            txn[t].gnt_delivered && !txn[t].revoked)
          return 1;
      return 0;
    endfunction

    function int requests_of(longint unsigned line);
      if (!line_requests.exists(line))
        return 0;
      return line_requests[line];
    endfunction

    // Outstanding snoops other than those on a line whose first beat has left alone
    function int snoops_answerable();
      int count;
      count = 0;
      foreach (snoops[id]) begin
        bit half_left;
        half_left = 0;
        for (int t = 0; t < 512; t++)
          if (txn[t].active && txn[t].line == snoops[id].line && txn[t].written == 2'b01)
            half_left = 1;
        if (!half_left)
          count++;
      end
      return count + snoop_wait.size();
    endfunction

    function bit snoops_done();
      return snoops.size() == 0 && snoop_wait.size() == 0;
    endfunction

    // Lines the block owns with their GNT delivered
    function void owned_lines(ref longint unsigned lines[$]);
      lines.delete();
      foreach (owner_of[line])
        if (txn[owner_of[line]].gnt_delivered)
          lines.push_back(line);
    endfunction

    // Reset of the link together with rst_core_n
    function void begin_reset(longint at);
      in_reset = 1;
      link_up = 0;
      reset_edge = at;
      for (int t = 0; t < 512; t++)
        txn[t] = '{default: 0};
      gnt_waiting.delete();
      owner_of.delete();
      credit_due.delete();
      credit_sub.delete();
      outgoing.delete();
      snoops.delete();
      recent.delete();
      wb_edge.delete();
      write_back_answer_edge.delete();
      leave_limit.delete();
      deferred.delete();
      deferred_line.delete();
      deferred_release.delete();
      hold_requests.delete();
      second_beat_due = 0;
      for (int i = 0; i < 3; i++) begin
        credits_held[i] = 0;
        initial_left[i] = 0;
        rx_credits[i] = 0;
      end
      drive = '0;
    endfunction

    function void end_reset();
      in_reset = 0;
    endfunction

    function void use_credit(int sub, longint at, string name);
      if (credits_held[sub] == 0)
        bench_error($sformatf("%s valid without a credit", name));
      else
        credits_held[sub]--;
      credit_due.push_back(at + 1 + random_range(0, credit_delay));
      credit_sub.push_back(sub);
    endfunction

    function void schedule(bit data, logic [1:0] opcode, logic [8:0] t, bit beat,
                           longint unsigned line, longint ready, longint issue);
      message_t m;
      m.data = data;
      m.opcode = opcode;
      m.txid = t;
      m.beat = beat;
      m.line = line;
      m.ready = ready;
      m.issue = issue;
      m.issued = !(opcode == RSP_GNT && !data);
      m.held = hold_lines.exists(line) && (data || opcode != RSP_CMP || hold_lines[line] == 2);
      outgoing.push_back(m);
      txn[t].messages++;
    endfunction

    function void defer(bit data, longint at, link_out_t seen);
      deferred_t entry;
      int t;
      t = data ? seen.dat_txid : seen.req_txid;
      entry.data = data;
      entry.seen = seen;
      entry.at = at;
      if (!deferred.exists(t)) begin
        deferred_line[t] = seen.req_addr;
        deferred_release[t] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      deferred[t].push_back(entry);
    endfunction

    // Held messages are taken in the order sent, so two lines on one TXID stay apart
    function void take_deferred(longint at);
      int ready[$];
      foreach (deferred[t])
        if (deferred_release[t] <= at)
          ready.push_back(t);
      foreach (ready[k]) begin
        int t;
        t = ready[k];
        while (deferred[t].size() > 0) begin
          deferred_t entry;
          entry = deferred[t].pop_front();
          if (entry.data)
            apply_data(at, entry.seen);
          else
            apply_request(at, entry.seen);
        end
        deferred.delete(t);
        deferred_line.delete(t);
        deferred_release.delete(t);
      end
    endfunction

    // ltx_dat
    function void take_data(longint at, link_out_t seen);
      int t;
      bit beat;
      use_credit(TX_DAT, at, "ltx_dat");
      t = seen.dat_txid;
      beat = seen.dat_beat;

      // Beat 0 then beat 1 of one line, nothing between
      if (second_beat_due && (beat != 1 || t != last_dat_txid))
        bench_error($sformatf("ltx_dat beat %0d of TXID %03h between the beats of TXID %03h",
                              beat, t, last_dat_txid));
      else if (!second_beat_due && beat != 0)
        bench_error($sformatf("ltx_dat beat 1 of TXID %03h without its beat 0", t));
      second_beat_due = beat == 0;
      last_dat_txid = t;
      if (beat && !deferred.exists(t))
        leave_edge_of[txn[t].line] = at;

      if (deferred.exists(t))
        defer(1, at, seen);
      else
        apply_data(at, seen);
    endfunction

    function void apply_data(longint at, link_out_t seen);
      int t;
      bit beat;
      longint unsigned line;
      t = seen.dat_txid;
      beat = seen.dat_beat;
      line = txn[t].line;
      case (seen.dat_opcode)
        DAT_WB: begin
          if (!txn[t].active || txn[t].kind == REQ_PUSH || txn[t].evicting)
            bench_error($sformatf("WB on TXID %03h that holds no ownership request", t));
          else if (txn[t].revoked)
            bench_error($sformatf("WB on TXID %03h line %011h under a stale grant, after the snoop answer at cycle %0d",
                                  t, line, txn[t].answer_edge));
          else if (!txn[t].gnt_delivered)
            bench_error($sformatf("WB on TXID %03h line %011h before its GNT", t, line));
          else if (txn[t].kind == REQ_RD_OWN_DATA && txn[t].data_delivered != 2'b11)
            bench_error($sformatf("WB on TXID %03h line %011h before its host data", t, line));
          else if (!txn[t].owner)
            bench_error($sformatf("WB on TXID %03h line %011h by a non-owner", t, line));
          else if (txn[t].written[beat])
            bench_error($sformatf("second WB beat %0d on TXID %03h", beat, t));
          else begin
            if (seen.dat_be != '1)
              bench_error($sformatf("WB beat on TXID %03h with enables %08h", t, seen.dat_be));
            write_half(line, beat, seen.dat_data, seen.dat_be);
            wb_edge[line] = at;
            txn[t].written[beat] = 1;
            if (txn[t].written == 2'b11) begin
              if (leave_limit.exists(line)) begin
                if (at - txn[t].gnt_edge > leave_limit[line])
                  bench_error($sformatf("line %011h on TXID %03h left %0d edges after its GNT, limit %0d",
                                        line, t, at - txn[t].gnt_edge, leave_limit[line]));
                leave_limit.delete(line);
              end
              txn[t].owner = 0;
              txn[t].active = 0;
              owner_of.delete(line);
              line_done_now = 1;
              line_done_line = line;
              wb_lines++;
              foreach (snoops[id])
                if (snoops[id].line == line)
                  snoops[id].write_back_seen = 1;
            end
          end
        end
        DAT_PUSH: begin
          if (!txn[t].active || txn[t].kind != REQ_PUSH)
            bench_error($sformatf("PUSH_DATA on TXID %03h without a PUSH request", t));
          else if (txn[t].written[beat])
            bench_error($sformatf("second PUSH_DATA beat %0d on TXID %03h", beat, t));
          else begin
            write_half(line, beat, seen.dat_data, seen.dat_be);
            txn[t].written[beat] = 1;
            if (txn[t].written == 2'b11) begin
              txn[t].active = 0;
              line_done_now = 1;
              line_done_line = line;
              push_lines++;
            end
          end
        end
        default: bench_error($sformatf("ltx_dat opcode %0d", seen.dat_opcode));
      endcase
    endfunction

    // ltx_req
    function void take_request(longint at, link_out_t seen);
      int t;
      longint unsigned line;
      event_t entry;
      use_credit(TX_REQ, at, "ltx_req");
      t = seen.req_txid;
      line = seen.req_addr;
      requests[seen.req_opcode]++;
      if (seen.req_opcode != REQ_EVICT)
        line_requests[line] = requests_of(line) + 1;
      if (seen.req_opcode != REQ_EVICT && !request_edge_of.exists(line))
        request_edge_of[line] = at;
      if (keep_log) begin
        entry = '{at: at, response: 0, opcode: seen.req_opcode, line: line, txid: t};
        log.push_back(entry);
      end
      if (seen.req_opcode != REQ_EVICT && line_done_now && line_done_line == line)
        bench_error($sformatf("request for line %011h in the cycle of the older line's second beat",
                              line));

      // A line waiting behind one with a parked snoop requests only after the RSP_I_WB
      if (write_back_answer_edge.exists(line) && write_back_answer_edge[line] == at)
        bench_error($sformatf("request %0d on TXID %03h for line %011h in the cycle of the RSP_I_WB for the older line",
                              seen.req_opcode, t, line));
      foreach (snoops[id])
        if (snoops[id].line == line && snoops[id].delivered && at > snoops[id].delivered_edge &&
            !snoops[id].request_seen) begin
          snoops[id].request_seen = 1;
          snoops[id].request_edge = at;
        end

      // A snoop answer gives the line up, so only a GNT that reached the block in the cycle
      // of the answer's decision or later is still given back
      if (seen.req_opcode == REQ_EVICT && !deferred.exists(t) && txn[t].active &&
          txn[t].revoked && txn[t].line == line && txn[t].gnt_delivered &&
          txn[t].gnt_edge < txn[t].answer_edge - ANSWER_DECIDED)
        bench_error($sformatf("EVICT on TXID %03h for line %011h after the snoop answer at cycle %0d gave the line up (GNT at cycle %0d)",
                              t, line, txn[t].answer_edge, txn[t].gnt_edge));
      if (deferred.exists(t) || (seen.req_opcode != REQ_EVICT && hold_requests.exists(line)))
        defer(0, at, seen);
      else
        apply_request(at, seen);
    endfunction

    function void apply_request(longint at, link_out_t seen);
      int t;
      longint unsigned line;
      int round;
      longint gnt_ready;
      string problem;
      t = seen.req_txid;
      line = seen.req_addr;
      round = rtt + random_range(0, rtt_spread);
      case (seen.req_opcode)
        REQ_RD_OWN, REQ_RD_OWN_DATA, REQ_PUSH: begin
          if (txn[t].active && txn[t].evicting)
            bench_error($sformatf("request %0d on TXID %03h line %011h before the CMP of its EVICT",
                                  seen.req_opcode, t, line));
          else if (txn[t].active && txn[t].late_grant)
            bench_error($sformatf("request %0d on TXID %03h line %011h before its stale GNT was given back (EVICT, CMP)",
                                  seen.req_opcode, t, line));
          if (t[5:0] != set_index(line))
            bench_error($sformatf("TXID %03h does not carry set %02h of line %011h",
                                  t, set_index(line), line));
          if (t[8:6] >= TRACKER_WAYS)
            bench_error($sformatf("TXID %03h names way %0d", t, t[8:6]));
          if (busy(t))
            bench_error($sformatf("TXID %03h reused for line %011h while busy (line %011h, %0d messages due, owner %0d)",
                                  t, line, txn[t].line, txn[t].messages, txn[t].owner));
          if (reference != null) begin
            problem = reference.request_problem(line, seen.req_opcode, seen.req_steer);
            if (problem != "")
              bench_error(problem);
          end
          if (seen.req_opcode != REQ_PUSH && owner_of.exists(line))
            bench_error($sformatf("request for line %011h that TXID %03h still owns",
                                  line, owner_of[line]));
          txn[t] = '{default: 0};
          txn[t].active = 1;
          txn[t].kind = seen.req_opcode;
          txn[t].line = line;
          txn[t].request_edge = at;
          if (seen.req_opcode == REQ_PUSH) begin
            if (reference != null && !reference.push_line_live(line))
              fallbacks++;
          end else begin
            gnt_ready = at + round + random_range(0, gnt_jitter);
            schedule(0, RSP_GNT, t, 0, line, gnt_ready,
                     gnt_ready - random_range(0, channel_delay < round ? channel_delay : round - 1));
            if (gnt_waiting.exists(line))
              gnt_waiting[line]++;
            else
              gnt_waiting[line] = 1;
            if (seen.req_opcode == REQ_RD_OWN_DATA) begin
              schedule(1, 2'd0, t, 0, line, at + round + random_range(0, data_jitter), at);
              schedule(1, 2'd0, t, 1, line, at + round + random_range(0, data_jitter), at);
            end
          end
          recent.push_back(line);
          if (recent.size() > 64)
            void'(recent.pop_front());
        end
        REQ_EVICT: begin
          if (!txn[t].active || txn[t].kind == REQ_PUSH || txn[t].evicting)
            bench_error($sformatf("EVICT on TXID %03h that holds no ownership request", t));
          else if (txn[t].line != line)
            bench_error($sformatf("EVICT on TXID %03h names line %011h, request was for %011h",
                                  t, line, txn[t].line));
          else if (txn[t].messages > 0)
            bench_error($sformatf("EVICT on TXID %03h before its GNT and host data returned", t));
          else if (txn[t].written != 0)
            bench_error($sformatf("EVICT on TXID %03h after its write-back began", t));
          else if (!txn[t].owner && !txn[t].revoked)
            bench_error($sformatf("EVICT on TXID %03h line %011h that holds no ownership", t, line));
          else begin

            // A stale grant given back is answered like any other EVICT
            if (txn[t].owner && owner_of.exists(line) && owner_of[line] == t)
              owner_of.delete(line);
            txn[t].owner = 0;
            txn[t].late_grant = 0;
            txn[t].evicting = 1;
            schedule(0, RSP_CMP, t, 0, line, at + round + random_range(0, gnt_jitter), at);
          end
        end
        default: bench_error($sformatf("ltx_req opcode %0d", seen.req_opcode));
      endcase
    endfunction

    // ltx_rsp
    function void take_response(longint at, link_out_t seen);
      int id;
      snoop_t s;
      use_credit(TX_RSP, at, "ltx_rsp");
      id = seen.rsp_snpid;
      // An assoc read would create the entry, so test for it first
      if (!snoops.exists(id)) begin
        bench_error($sformatf("response to snoop ID %02h that is not outstanding", id));
        return;
      end
      if (!snoops[id].delivered) begin
        bench_error($sformatf("response to snoop ID %02h before its delivery", id));
        return;
      end
      s = snoops[id];
      if (seen.rsp_opcode != RSP_I && seen.rsp_opcode != RSP_I_WB)
        bench_error($sformatf("snoop response opcode %0d", seen.rsp_opcode));
      else if (seen.rsp_opcode == RSP_I_WB && !s.write_back_seen)
        bench_error($sformatf("RSP_I_WB for line %011h without a write-back after the snoop", s.line));
      else if (wb_edge.exists(s.line) && wb_edge[s.line] == at)
        bench_error($sformatf("snoop answer %0d for line %011h in the cycle of its WB beat",
                              seen.rsp_opcode, s.line));
      else if (seen.rsp_opcode == RSP_I_WB && s.request_seen)
        bench_error($sformatf("request for line %011h at cycle %0d, ahead of the RSP_I_WB for the older line at cycle %0d",
                              s.line, s.request_edge, at));
      for (int t = 0; t < 512; t++)
        if (txn[t].active && txn[t].line == s.line && txn[t].kind != REQ_PUSH && txn[t].written == 2'b01)
          bench_error($sformatf("snoop answer %0d for line %011h between the WB beats on TXID %03h",
                                seen.rsp_opcode, s.line, t));
      if (seen.rsp_opcode == RSP_I_WB)
        write_back_answer_edge[s.line] = at;
      if (keep_log) begin
        event_t entry;
        entry = '{at: at, response: 1, opcode: {1'b0, seen.rsp_opcode}, line: s.line, txid: 0};
        log.push_back(entry);
      end
      if (s.response != 0 && seen.rsp_opcode != s.response)
        bench_error($sformatf("snoop of line %011h answered %0d, expected %0d",
                              s.line, seen.rsp_opcode, s.response));
      if (s.measure)
        latencies.push_back(int'(at - s.delivered_edge));
      responses[seen.rsp_opcode]++;

      // The answer makes every request of the line outstanding at this moment stale. It
      // also gives back a stale GNT that arrived before it, so no EVICT is due for that.
      for (int t = 0; t < 512; t++)
        if (txn[t].active && txn[t].line == s.line && txn[t].kind != REQ_PUSH &&
            !txn[t].evicting && txn[t].written == 0) begin
          txn[t].owner = 0;
          txn[t].revoked = 1;
          txn[t].late_grant = 0;
          txn[t].answer_edge = at;
        end
      owner_of.delete(s.line);
      snoops.delete(id);
    endfunction

    // GNT ownership and snoops take effect in the host
    function void issue(longint at);
      foreach (outgoing[i]) begin
        message_t m;
        m = outgoing[i];
        if (m.issued || m.issue > at || snoop_on_line(m.line))
          continue;
        outgoing[i].issued = 1;
        txn[m.txid].granted = 1;
        if (!txn[m.txid].revoked) begin
          txn[m.txid].owner = 1;
          owner_of[m.line] = m.txid;
        end
        gnt_waiting[m.line]--;
        if (gnt_waiting[m.line] == 0)
          gnt_waiting.delete(m.line);
        if (poll_lines.exists(m.line))
          snoop(m.line, 0, 0, 0, 0);
      end
      for (int i = 0; i < snoop_wait.size(); i++) begin
        snoop_t s;
        s = snoop_wait[i];
        if (gnt_waiting.exists(s.line) || snoop_on_line(s.line) || snoops.size() >= 64)
          continue;
        while (snoops.exists(next_snoop_id))
          next_snoop_id = (next_snoop_id + 1) % 256;
        s.id = next_snoop_id;
        next_snoop_id = (next_snoop_id + 1) % 256;
        s.issue = at;
        s.ready = at + s.delay;
        snoops[s.id] = s;
        snoop_wait.delete(i);
        i--;
      end
    endfunction

    function void generate_snoops();
      longint unsigned line;
      if (snoop_per_mille == 0 || snoop_wait.size() >= 4 || ($urandom % 1000) >= snoop_per_mille)
        return;
      if (recent.size() > 0 && chance(snoop_hit_percent))
        line = recent[$urandom % recent.size()];
      else
        line = miss_base + ($urandom % 4096);
      snoop(line);
    endfunction

    function int pick(bit data, longint at);
      int best;
      longint best_ready;
      best = -1;
      best_ready = 0;
      foreach (outgoing[i])
        if (outgoing[i].data == data && outgoing[i].issued && !outgoing[i].held &&
            outgoing[i].ready <= at && (best < 0 || outgoing[i].ready < best_ready)) begin
          best = i;
          best_ready = outgoing[i].ready;
        end
      return best;
    endfunction

    // lrx sub-channels
    function void send(longint at);
      int i;
      message_t m;
      logic [511:0] line_data;
      if (rx_credits[RX_RSP] > 0) begin
        i = pick(0, at);
        if (i >= 0) begin
          m = outgoing[i];
          outgoing.delete(i);
          rx_credits[RX_RSP]--;
          drive.rx_rsp_valid = 1;
          drive.rx_rsp_opcode = m.opcode;
          drive.rx_rsp_txid = m.txid;
          txn[m.txid].messages--;
          if (m.opcode == RSP_GNT) begin
            txn[m.txid].gnt_delivered = 1;
            txn[m.txid].gnt_edge = at;

            // Sent after the host took the snoop answer, so the block must give it back
            if (txn[m.txid].revoked)
              txn[m.txid].late_grant = 1;
          end
          else begin
            txn[m.txid].evicting = 0;
            txn[m.txid].active = 0;
          end
        end
      end
      if (rx_credits[RX_DAT] > 0) begin
        i = pick(1, at);
        if (i >= 0) begin
          m = outgoing[i];
          outgoing.delete(i);
          rx_credits[RX_DAT]--;
          line_data = read_line(m.line);
          drive.rx_dat_valid = 1;
          drive.rx_dat_txid = m.txid;
          drive.rx_dat_beat = m.beat;
          drive.rx_dat_data = m.beat ? line_data[511:256] : line_data[255:0];
          txn[m.txid].messages--;
          txn[m.txid].data_delivered[m.beat] = 1;
        end
      end
      if (rx_credits[RX_SNP] > 0) begin
        int best;
        longint best_ready;
        best = -1;
        best_ready = 0;
        foreach (snoops[id])
          if (!snoops[id].delivered && !snoops[id].held && snoops[id].ready <= at &&
              (best < 0 || snoops[id].ready < best_ready)) begin
            best = id;
            best_ready = snoops[id].ready;
          end
        if (best >= 0) begin
          rx_credits[RX_SNP]--;
          snoops[best].delivered = 1;
          snoops[best].delivered_edge = at;
          drive.rx_snp_valid = 1;
          drive.rx_snp_opcode = SNP_INV;
          drive.rx_snp_addr = snoops[best].line;
          drive.rx_snp_id = best;
          snoops_sent++;
        end
      end
    endfunction

    function void take_credits(link_out_t seen);
      bit pulses[3];
      string names[3];
      pulses = '{seen.rx_rsp_credit, seen.rx_dat_credit, seen.rx_snp_credit};
      names = '{"lrx_rsp_credit", "lrx_dat_credit", "lrx_snp_credit"};
      for (int i = 0; i < 3; i++)
        if (pulses[i]) begin
          if (trace)
            $display("cycle %0d: %s", cycle_now, names[i]);
          rx_credits[i]++;
          if (rx_credits[i] > rx_capacity[i])
            bench_error($sformatf("%s returns credit %0d of a %0d-entry buffer",
                                  names[i], rx_credits[i], rx_capacity[i]));
        end
    endfunction

    function void give_credits(longint at);
      bit pulses[3];
      for (int i = 0; i < 3; i++) begin
        pulses[i] = 0;
        if (initial_left[i] > 0) begin
          pulses[i] = 1;
          initial_left[i]--;
        end else if (!starve[i] && at >= credit_from[i]) begin
          foreach (credit_due[k])
            if (credit_sub[k] == i) begin
              if (credit_due[k] <= at) begin
                pulses[i] = 1;
                credit_due.delete(k);
                credit_sub.delete(k);
              end
              break;
            end
        end
        if (pulses[i])
          credits_held[i]++;
      end
      drive.req_credit = pulses[TX_REQ];
      drive.rsp_credit = pulses[TX_RSP];
      drive.dat_credit = pulses[TX_DAT];
    endfunction

    // One core edge: seen holds what the block shows at that edge
    function link_in_t step(longint at, link_out_t seen);
      bit any_message;
      bit any_credit;
      drive = '0;
      if (trace) begin
        if (seen.req_valid)
          $display("cycle %0d: ltx_req opcode %0d line %011h txid %03h", at, seen.req_opcode,
                   seen.req_addr, seen.req_txid);
        if (seen.rsp_valid)
          $display("cycle %0d: ltx_rsp opcode %0d snoop %02h", at, seen.rsp_opcode, seen.rsp_snpid);
        if (seen.dat_valid)
          $display("cycle %0d: ltx_dat opcode %0d txid %03h beat %0d enables %08h", at,
                   seen.dat_opcode, seen.dat_txid, seen.dat_beat, seen.dat_be);
      end
      any_message = seen.req_valid || seen.rsp_valid || seen.dat_valid;
      any_credit = seen.rx_rsp_credit || seen.rx_dat_credit || seen.rx_snp_credit;
      if (in_reset) begin
        if (at > reset_edge + reset_quiet && any_message)
          bench_error("ltx message while the core domain is in reset");
        if (at > reset_edge + reset_quiet && any_credit)
          bench_error("lrx credit returned while the core domain is in reset");
        return drive;
      end
      if (!link_up) begin
        if (any_message)
          bench_error("ltx message before the host gave any credit");
        if (!any_credit)
          return drive;
        link_up = 1;
        initial_left = credit_budget;
        link_credits = credit_budget;
      end
      line_done_now = 0;
      take_deferred(at);
      if (watch_sets)
        count_full_sets();
      if (seen.req_valid && seen.dat_valid && seen.req_opcode == REQ_PUSH &&
          seen.dat_opcode == DAT_PUSH && seen.req_txid == seen.dat_txid) begin
        take_request(at, seen);
        take_data(at, seen);
        if (seen.rsp_valid)
          take_response(at, seen);
      end else begin
        if (seen.dat_valid)
          take_data(at, seen);
        if (seen.rsp_valid)
          take_response(at, seen);
        if (seen.req_valid)
          take_request(at, seen);
      end
      issue(at);
      generate_snoops();
      issue(at);
      send(at);
      take_credits(seen);
      give_credits(at);
      if (trace) begin
        if (drive.rx_rsp_valid)
          $display("cycle %0d: lrx_rsp opcode %0d txid %03h", at, drive.rx_rsp_opcode, drive.rx_rsp_txid);
        if (drive.rx_dat_valid)
          $display("cycle %0d: lrx_dat txid %03h beat %0d", at, drive.rx_dat_txid, drive.rx_dat_beat);
        if (drive.rx_snp_valid)
          $display("cycle %0d: lrx_snp line %011h snoop %02h", at, drive.rx_snp_addr, drive.rx_snp_id);
      end
      return drive;
    endfunction

    // Nothing may be left over at the end of a run
    function void final_checks();
      string names[3];
      names = '{"lrx_rsp", "lrx_dat", "lrx_snp"};
      for (int i = 0; i < 3; i++)
        if (rx_credits[i] != rx_capacity[i])
          bench_error($sformatf("%s: block returned %0d of its %0d credits at the end",
                                names[i], rx_credits[i], rx_capacity[i]));
      foreach (owner_of[line])
        bench_error($sformatf("line %011h still owned by TXID %03h at the end", line, owner_of[line]));
      for (int t = 0; t < 512; t++)
        if (txn[t].active && txn[t].late_grant && !txn[t].evicting)
          bench_error($sformatf("TXID %03h line %011h: stale GNT never given back", t, txn[t].line));
        else if (busy(t))
          bench_error($sformatf("TXID %03h still busy at the end", t));
      foreach (deferred[t])
        bench_error($sformatf("%0d messages on TXID %03h still held in the host", deferred[t].size(), t));
    endfunction
  endclass

endpackage


// Aqaba-WPA coherent write placement agent
module aqaba_wpa #(
    parameter TRACKER_WAYS = 4
) (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          rst_dp_n,
    input  wire          rst_dq_n,
    input  wire          scan_en,
    input  wire          scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [39:0]   scan_out,
    output wire          phase_dp,
    output wire          phase_dq,

    input  wire          desc_valid,
    output wire          desc_ready,
    input  wire [127:0]  desc_data,

    output wire          cpl_valid,
    input  wire          cpl_ready,
    output wire [63:0]   cpl_data,

    input  wire          wdata_valid,
    output wire          wdata_ready,
    input  wire [511:0]  wdata_data,
    input  wire [63:0]   wdata_be,

    output wire          ltx_req_valid,
    output wire [2:0]    ltx_req_opcode,
    output wire [41:0]   ltx_req_addr,
    output wire [8:0]    ltx_req_txid,
    output wire [15:0]   ltx_req_steer,
    input  wire          ltx_req_credit,
    output wire          ltx_rsp_valid,
    output wire [1:0]    ltx_rsp_opcode,
    output wire [7:0]    ltx_rsp_snpid,
    input  wire          ltx_rsp_credit,
    output wire          ltx_dat_valid,
    output wire [1:0]    ltx_dat_opcode,
    output wire [8:0]    ltx_dat_txid,
    output wire          ltx_dat_beat,
    output wire [255:0]  ltx_dat_data,
    output wire [31:0]   ltx_dat_be,
    input  wire          ltx_dat_credit,

    input  wire          lrx_rsp_valid,
    input  wire [1:0]    lrx_rsp_opcode,
    input  wire [8:0]    lrx_rsp_txid,
    output wire          lrx_rsp_credit,
    input  wire          lrx_dat_valid,
    input  wire [8:0]    lrx_dat_txid,
    input  wire          lrx_dat_beat,
    input  wire [255:0]  lrx_dat_data,
    output wire          lrx_dat_credit,
    input  wire          lrx_snp_valid,
    input  wire [1:0]    lrx_snp_opcode,
    input  wire [41:0]   lrx_snp_addr,
    input  wire [7:0]    lrx_snp_id,
    output wire          lrx_snp_credit
);

    // Chains are stitched by the flow
    assign scan_out = 40'd0;

    // Clocks and resets
    wire clk_dp;
    wire clk_dq;
    wire core_rst;
    wire flush;
    wire flush_next;
    wire flush_done;
    wire dp_rst;
    wire dp_halt;
    wire dq_rst;
    wire dq_halt;
    wire dp_first;
    wire dp_last;
    wire dq_first;
    /* verilator lint_off UNUSEDSIGNAL */
    wire dq_last;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_reset u_clock_reset (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .rst_dp_n   (rst_dp_n),
        .rst_dq_n   (rst_dq_n),
        .scan_mode  (scan_mode),
        .flush_done (flush_done),
        .clk_dp     (clk_dp),
        .clk_dq     (clk_dq),
        .core_rst   (core_rst),
        .flush      (flush),
        .flush_next (flush_next),
        .dp_rst     (dp_rst),
        .dp_halt    (dp_halt),
        .dq_rst     (dq_rst),
        .dq_halt    (dq_halt),
        .dp_first   (dp_first),
        .dp_last    (dp_last),
        .dq_first   (dq_first),
        .dq_last    (dq_last),
        .phase_dp   (phase_dp),
        .phase_dq   (phase_dq)
    );

    // Descriptor side (clk_dq)
    wire        split_valid;
    wire [41:0] split_line;
    wire [6:0]  split_lines;
    wire        split_head_full;
    wire        split_tail_full;
    wire        split_push;
    wire [15:0] split_steer;
    wire [3:0]  split_level;
    wire        record_valid;
    wire [15:0] record_tag;
    wire [3:0]  record_opcode;
    wire [1:0]  record_status;
    wire [31:0] record_value;
    wire        record_write;
    wire [7:0]  record_level;
    wire [2:0]  value_level;
    wire [6:0]  cfg_lookahead;
    wire [8:0]  stat_inflight;
    wire [31:0] stat_reissues;
    wire [31:0] stat_fallbacks;
    wire [7:0]  retire_count;
    wire        line_room;
    wire [1:0]  line_valid;
    wire [83:0] line_addr;
    wire [1:0]  line_push;
    wire [1:0]  line_full;
    wire [31:0] line_steer;
    wire [13:0] line_desc;
    wire [1:0]  line_first;
    wire [6:0]  line_lines;
    wire        line_third;
    wire        line_third_full;

    desc_intake u_desc_intake (
        .clk             (clk_dq),
        .rst             (dq_rst),
        .halt            (dq_halt),
        .desc_valid      (desc_valid),
        .desc_ready      (desc_ready),
        .desc_data       (desc_data),
        .split_valid     (split_valid),
        .split_line      (split_line),
        .split_lines     (split_lines),
        .split_head_full (split_head_full),
        .split_tail_full (split_tail_full),
        .split_push      (split_push),
        .split_steer     (split_steer),
        .split_level     (split_level),
        .record_valid    (record_valid),
        .record_tag      (record_tag),
        .record_opcode   (record_opcode),
        .record_status   (record_status),
        .record_value    (record_value),
        .record_write    (record_write),
        .record_level    (record_level),
        .record_held     (cpl_valid),
        .value_level     (value_level),
        .cfg_lookahead   (cfg_lookahead),
        .stat_inflight   (stat_inflight),
        .stat_reissues   (stat_reissues),
        .stat_fallbacks  (stat_fallbacks)
    );

    line_splitter u_line_splitter (
        .clk             (clk_dq),
        .rst             (dq_rst),
        .scan_en         (scan_en),
        .split_valid     (split_valid),
        .split_line      (split_line),
        .split_lines     (split_lines),
        .split_head_full (split_head_full),
        .split_tail_full (split_tail_full),
        .split_push      (split_push),
        .split_steer     (split_steer),
        .split_level     (split_level),
        .line_room       (line_room),
        .line_valid      (line_valid),
        .line_addr       (line_addr),
        .line_push       (line_push),
        .line_full       (line_full),
        .line_steer      (line_steer),
        .line_desc       (line_desc),
        .line_first      (line_first),
        .line_lines      (line_lines),
        .line_third      (line_third),
        .line_third_full (line_third_full)
    );

    cpl_queue u_cpl_queue (
        .clk             (clk_dq),
        .rst             (dq_rst),
        .halt            (dq_halt),
        .scan_en         (scan_en),
        .record_valid    (record_valid),
        .record_tag      (record_tag),
        .record_opcode   (record_opcode),
        .record_status   (record_status),
        .record_value    (record_value),
        .record_write    (record_write),
        .record_level    (record_level),
        .value_level     (value_level),
        .retire_count    (retire_count),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (cpl_ready),
        .cpl_data        (cpl_data)
    );

    // Write data side (clk_dp)
    wire         wr_en;
    wire [6:0]   wr_slot;
    wire [511:0] wr_data;
    wire [63:0]  wr_be;
    wire         arrive_valid;
    wire [6:0]   arrive_slot;
    wire         arrive_full;
    wire [1:0]   release_valid;
    wire [6:0]   release_slot0;
    wire [6:0]   release_slot1;
    wire         rd_en;
    wire [6:0]   rd_slot;
    wire         rd_beat;
    wire [255:0] rd_data;
    wire [31:0]  rd_be;

    wdata_intake u_wdata_intake (
        .clk           (clk_dp),
        .rst           (dp_rst),
        .halt          (dp_halt),
        .wdata_valid   (wdata_valid),
        .wdata_ready   (wdata_ready),
        .wdata_data    (wdata_data),
        .wdata_be      (wdata_be),
        .wr_en         (wr_en),
        .wr_slot       (wr_slot),
        .wr_data       (wr_data),
        .wr_be         (wr_be),
        .arrive_valid  (arrive_valid),
        .arrive_slot   (arrive_slot),
        .arrive_full   (arrive_full),
        .release_valid (release_valid),
        .release_slot0 (release_slot0),
        .release_slot1 (release_slot1)
    );

    data_buffer u_data_buffer (
        .wr_clk  (clk_dp),
        .wr_en   (wr_en),
        .wr_slot (wr_slot),
        .wr_data (wr_data),
        .wr_be   (wr_be),
        .rd_clk  (clk_core),
        .rd_en   (rd_en),
        .rd_slot (rd_slot),
        .rd_beat (rd_beat),
        .rd_data (rd_data),
        .rd_be   (rd_be)
    );

    // Core side (clk_core)
    wire         rsp_valid;
    wire [1:0]   rsp_opcode;
    wire [8:0]   rsp_txid;
    wire         dat_valid;
    wire [8:0]   dat_txid;
    wire         dat_beat;
    wire [255:0] dat_data;
    wire         beat_keep;
    wire         beat_room;
    wire         snoop_valid;
    wire [41:0]  snoop_addr;
    wire [7:0]   snoop_id;
    wire         snoop_take;
    wire         snoop_answered;
    wire [3:0]   dat_returns;
    wire [5:0]   req_credits;
    wire         req_sent;
    wire [5:0]   rsp_credits;
    wire         req_valid;
    wire         req_load;
    wire [2:0]   req_opcode;
    wire [41:0]  req_addr;
    wire [8:0]   req_txid;
    wire [15:0]  req_steer;
    wire         rsp_out_valid;
    wire [1:0]   rsp_out_opcode;
    wire [7:0]   rsp_out_snpid;
    wire         pick_valid;
    wire [8:0]   pick_txid;
    wire [6:0]   pick_slot;
    wire [1:0]   pick_kind;
    wire [6:0]   slot_desc;
    wire         pick_take;
    wire         done_valid;
    wire [8:0]   done_txid;
    wire [6:0]   done_desc;
    wire         done_next_valid;
    wire [8:0]   done_next_txid;
    wire         tx_idle;
    wire         purge_valid;
    wire [8:0]   purge_txid;
    wire         merge_empty;
    wire         merge_lookup;
    wire [8:0]   merge_txid;
    wire         merge_beat;
    wire [255:0] merged_data;

    line_tracker #(
        .TRACKER_WAYS (TRACKER_WAYS)
    ) u_line_tracker (
        .clk            (clk_core),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .flush          (flush),
        .flush_next     (flush_next),
        .dp_first       (dp_first),
        .dq_first       (dq_first),
        .line_valid     (line_valid),
        .line_addr      (line_addr),
        .line_push      (line_push),
        .line_full      (line_full),
        .line_steer     (line_steer),
        .line_desc      (line_desc),
        .line_first     (line_first),
        .line_lines     (line_lines),
        .line_third     (line_third),
        .line_third_full (line_third_full),
        .line_room      (line_room),
        .retire_count   (retire_count),
        .arrive_valid   (arrive_valid),
        .arrive_slot    (arrive_slot),
        .arrive_full    (arrive_full),
        .cfg_lookahead  (cfg_lookahead),
        .stat_inflight  (stat_inflight),
        .stat_reissues  (stat_reissues),
        .stat_fallbacks (stat_fallbacks),
        .flush_done     (flush_done),
        .rsp_valid      (rsp_valid),
        .rsp_opcode     (rsp_opcode),
        .rsp_txid       (rsp_txid),
        .beat_valid     (dat_valid),
        .beat_txid      (dat_txid),
        .beat_keep      (beat_keep),
        .beat_room      (beat_room),
        .snoop_valid    (snoop_valid),
        .snoop_addr     (snoop_addr),
        .snoop_id       (snoop_id),
        .snoop_take     (snoop_take),
        .snoop_answered (snoop_answered),
        .req_credits    (req_credits),
        .req_sent       (req_sent),
        .rsp_credits    (rsp_credits),
        .req_valid      (req_valid),
        .req_load       (req_load),
        .req_opcode     (req_opcode),
        .req_addr       (req_addr),
        .req_txid       (req_txid),
        .req_steer      (req_steer),
        .rsp_out_valid  (rsp_out_valid),
        .rsp_out_opcode (rsp_out_opcode),
        .rsp_out_snpid  (rsp_out_snpid),
        .pick_valid     (pick_valid),
        .pick_txid      (pick_txid),
        .pick_slot      (pick_slot),
        .pick_kind      (pick_kind),
        .read_slot      (rd_slot),
        .slot_desc      (slot_desc),
        .pick_take      (pick_take),
        .done_valid     (done_valid),
        .done_txid      (done_txid),
        .done_desc      (done_desc),
        .done_next_valid (done_next_valid),
        .done_next_txid (done_next_txid),
        .tx_idle        (tx_idle),
        .purge_valid    (purge_valid),
        .purge_txid     (purge_txid),
        .merge_empty    (merge_empty)
    );

    link_rx u_link_rx (
        .clk            (clk_core),
        .rst            (core_rst),
        .scan_en        (scan_en),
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
        .lrx_snp_credit (lrx_snp_credit),
        .rsp_valid      (rsp_valid),
        .rsp_opcode     (rsp_opcode),
        .rsp_txid       (rsp_txid),
        .dat_valid      (dat_valid),
        .dat_txid       (dat_txid),
        .dat_beat       (dat_beat),
        .dat_data       (dat_data),
        .snoop_valid    (snoop_valid),
        .snoop_addr     (snoop_addr),
        .snoop_id       (snoop_id),
        .snoop_take     (snoop_take),
        .snoop_answered (snoop_answered),
        .dat_returns    (dat_returns)
    );

    merge u_merge (
        .clk          (clk_core),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .in_valid     (dat_valid),
        .in_keep      (beat_keep),
        .in_txid      (dat_txid),
        .in_beat      (dat_beat),
        .in_data      (dat_data),
        .purge_valid  (purge_valid),
        .purge_txid   (purge_txid),
        .lookup_valid (merge_lookup),
        .lookup_txid  (merge_txid),
        .lookup_beat  (merge_beat),
        .rd_data      (rd_data),
        .rd_be        (rd_be),
        .merged_data  (merged_data),
        .returns      (dat_returns),
        .first_room   (beat_room),
        .empty        (merge_empty)
    );

    link_tx u_link_tx (
        .clk            (clk_core),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .flush          (flush),
        .flush_next     (flush_next),
        .dp_last        (dp_last),
        .req_valid      (req_valid),
        .req_load       (req_load),
        .req_opcode     (req_opcode),
        .req_addr       (req_addr),
        .req_txid       (req_txid),
        .req_steer      (req_steer),
        .rsp_valid      (rsp_out_valid),
        .rsp_opcode     (rsp_out_opcode),
        .rsp_snpid      (rsp_out_snpid),
        .req_credits    (req_credits),
        .req_sent       (req_sent),
        .rsp_credits    (rsp_credits),
        .pick_valid     (pick_valid),
        .pick_txid      (pick_txid),
        .pick_slot      (pick_slot),
        .pick_kind      (pick_kind),
        .slot_desc      (slot_desc),
        .pick_take      (pick_take),
        .rd_en          (rd_en),
        .rd_slot        (rd_slot),
        .rd_beat        (rd_beat),
        .rd_be          (rd_be),
        .merge_lookup   (merge_lookup),
        .merge_txid     (merge_txid),
        .merge_beat     (merge_beat),
        .merged_data    (merged_data),
        .done_valid     (done_valid),
        .done_txid      (done_txid),
        .done_desc      (done_desc),
        .done_next_valid (done_next_valid),
        .done_next_txid (done_next_txid),
        .release_valid  (release_valid),
        .release_slot0  (release_slot0),
        .release_slot1  (release_slot1),
        .idle           (tx_idle),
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
        .ltx_dat_credit (ltx_dat_credit)
    );

endmodule

{
  "top": "aqaba_wpa",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/clock_reset.v",
    "rtl/buffer_ram.v",
    "rtl/data_buffer.v",
    "rtl/tag_ram.v",
    "rtl/desc_intake.v",
    "rtl/line_splitter.v",
    "rtl/cpl_queue.v",
    "rtl/wdata_intake.v",
    "rtl/round_robin.v",
    "rtl/line_queue.v",
    "rtl/front_buffer.v",
    "rtl/order_queue.v",
    "rtl/retire_counter.v",
    "rtl/snoop_park.v",
    "rtl/txid_decode.v",
    "rtl/line_entry.v",
    "rtl/line_tracker.v",
    "rtl/link_rx.v",
    "rtl/merge.v",
    "rtl/link_tx.v",
    "rtl/aqaba_wpa.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dq_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aqaba_wpa_tb",
    "files": [
      "tb/aqaba_tb_pkg.sv",
      "tb/aqaba_tb_host.sv",
      "tb/aqaba_tb_transport.sv",
      "tb/aqaba_wpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stride,page_mix +seed=2",
      "+test=kinds +seed=3",
      "+test=snoop,give_back +seed=4",
      "+test=latency +seed=5",
      "+test=hazard +seed=6",
      "+test=stress +seed=7",
      "+test=stress +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_transport,flush_race,flush_credit,flush_give_back +seed=10",
      "+test=reset_all,cpl_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=mix +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/aqaba_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_core_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

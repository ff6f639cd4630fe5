{
  "top": "sukkur_pre",
  "files": [
    "rtl/pre_pkg.sv",
    "rtl/pre_sync.sv",
    "rtl/pre_reset_sync.sv",
    "rtl/pre_clock_gate.sv",
    "rtl/pre_async_fifo.sv",
    "rtl/pre_sram_64x256.sv",
    "rtl/pre_sram_256x64.sv",
    "rtl/pre_sram_256x32.sv",
    "rtl/pre_sram_128x64.sv",
    "rtl/pre_packet.sv",
    "rtl/pre_control.sv",
    "rtl/pre_scoreboard.sv",
    "rtl/pre_streamer.sv",
    "rtl/pre_replay.sv",
    "rtl/pre_icap.sv",
    "rtl/pre_warp_state.sv",
    "rtl/sukkur_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cu",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_fe",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_cu_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sukkur_pre_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_256x32.sv",
      "models/fakeram7_128x64.sv",
      "tb/sukkur_pre_tb_pkg.sv",
      "tb/tb_register_file.sv",
      "tb/tb_l1.sv",
      "tb/tb_front_end.sv",
      "tb/tb_issue_stage.sv",
      "tb/tb_load_store.sv",
      "tb/tb_scoreboard.sv",
      "tb/sukkur_pre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reuse",
      "+test=abort",
      "+test=cu_reset",
      "+test=commands",
      "+test=replay",
      "+test=pkt_reset",
      "+test=restore_order",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=completion_burst",
      "+test=ordering",
      "+test=fe_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sukkur_pre/settings.tcl",
    "sdc": [
      "constraints/sukkur_pre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_save_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

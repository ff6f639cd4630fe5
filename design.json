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
  "bench": null,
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
    "config": "flow/config.mk",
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

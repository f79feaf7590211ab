{
  "top": "bergelmir_wp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/index_bank.sv",
    "rtl/slot_bank.sv",
    "rtl/wide_bank.sv",
    "rtl/intake.sv",
    "rtl/lookup.sv",
    "rtl/window.sv",
    "rtl/allocator.sv",
    "rtl/packer_core.sv",
    "rtl/index_list.sv",
    "rtl/wave_builder.sv",
    "rtl/lane_map.sv",
    "rtl/release_unit.sv",
    "rtl/config_unit.sv",
    "rtl/config_l2.sv",
    "rtl/bergelmir_wp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "l2_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "l2_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bergelmir_wp_tb",
    "files": [
      "model/packer_model.sv",
      "tb/bergelmir_wp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sharing +seed=1",
      "+test=sharing +seed=2",
      "+test=backpressure +seed=1",
      "+test=dones +seed=1",
      "+test=closes +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=requests +seed=1",
      "+test=ahb +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/packer_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

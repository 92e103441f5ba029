{
  "top": "sanaga_oam",
  "files": [
    "rtl/oam_pkg.sv",
    "rtl/oam_sync.sv",
    "rtl/oam_reset_sync.sv",
    "rtl/oam_clock_gate.sv",
    "rtl/oam_sram_512x32.sv",
    "rtl/oam_sram_1024x8.sv",
    "rtl/oam_timebase.sv",
    "rtl/oam_parser.sv",
    "rtl/oam_lane_queue.sv",
    "rtl/oam_lane.sv",
    "rtl/oam_event_arb.sv",
    "rtl/oam_group_engine.sv",
    "rtl/oam_update.sv",
    "rtl/oam_revision.sv",
    "rtl/oam_regs.sv",
    "rtl/oam_ahb_bridge.sv",
    "rtl/sanaga_oam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sanaga_oam_tb",
    "files": [
      "model/oam_model.sv",
      "tb/sanaga_oam_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=stall",
      "+test=owed",
      "+test=messages",
      "+test=provision",
      "+test=protection",
      "+test=wtr",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/oam_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sanaga_oam.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_switch_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

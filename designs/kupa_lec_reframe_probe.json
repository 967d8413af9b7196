{
  "top": "kupa_lec",
  "files": [
    "build/overrun/src/rtl/lec_clock_mux.sv",
    "build/overrun/src/rtl/lec_clock_gate.sv",
    "build/overrun/src/rtl/lec_sync.sv",
    "build/overrun/src/rtl/lec_reset_sync.sv",
    "build/overrun/src/rtl/lec_sram_2048x64.sv",
    "build/overrun/src/rtl/lec_sram_256x64.sv",
    "build/overrun/src/rtl/lec_g711.sv",
    "build/overrun/src/rtl/lec_lane.sv",
    "build/overrun/src/rtl/lec_channel_unit.sv",
    "build/overrun/src/rtl/lec_sequencer.sv",
    "build/overrun/src/rtl/lec_tdm.sv",
    "build/overrun/src/rtl/lec_spi.sv",
    "build/overrun/src/rtl/lec_revision.sv",
    "build/overrun/src/rtl/lec_regs.sv",
    "build/overrun/src/rtl/lec_core.sv",
    "build/overrun/src/rtl/lec_pad_in.sv",
    "build/overrun/src/rtl/lec_pad_out.sv",
    "build/overrun/src/rtl/lec_pad_supply.sv",
    "build/overrun/src/rtl/kupa_lec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.0973,
      "target_ns": 11.0973
    },
    {
      "port": "tdm_bclk",
      "period_ns": 488.2813,
      "target_ns": 488.2813
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tclk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kupa_lec_tb",
    "files": [
      "build/reframe/src/tb/kupa_lec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/reframe/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=restart_sweep +points=all",
      "+test=late_load",
      "+test=restart_sweep +points=all +release=13",
      "+test=late_load +release=13"
    ]
  },
  "spec": "build/overrun/src/doc/specification.rst",
  "model": "build/overrun/src/model/lec_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "lec_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kupa_lec_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

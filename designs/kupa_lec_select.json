{
  "top": "kupa_lec",
  "files": [
    "build/select/src/rtl/lec_clock_mux.sv",
    "build/select/src/rtl/lec_clock_gate.sv",
    "build/select/src/rtl/lec_sync.sv",
    "build/select/src/rtl/lec_reset_sync.sv",
    "build/select/src/rtl/lec_sram_2048x64.sv",
    "build/select/src/rtl/lec_sram_256x64.sv",
    "build/select/src/rtl/lec_g711.sv",
    "build/select/src/rtl/lec_lane.sv",
    "build/select/src/rtl/lec_channel_unit.sv",
    "build/select/src/rtl/lec_sequencer.sv",
    "build/select/src/rtl/lec_tdm.sv",
    "build/select/src/rtl/lec_spi.sv",
    "build/select/src/rtl/lec_revision.sv",
    "build/select/src/rtl/lec_regs.sv",
    "build/select/src/rtl/lec_core.sv",
    "build/select/src/rtl/lec_pad_in.sv",
    "build/select/src/rtl/lec_pad_out.sv",
    "build/select/src/rtl/lec_pad_supply.sv",
    "build/select/src/rtl/kupa_lec.sv"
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
      "period_ns": 50.0,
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
      "build/select/src/tb/kupa_lec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/select/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=model_cases",
      "+test=laws",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=overrun +clk_ns=60",
      "+test=chain +bclk_ns=61.035",
      "+test=bypass +cases=build/select/src/tests/cases",
      "+test=revision",
      "+test=send_restart +points=ci",
      "+test=select_reset"
    ]
  },
  "spec": "build/select/src/doc/specification.rst",
  "model": "build/select/src/model/lec_model.py",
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

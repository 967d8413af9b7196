{
  "top": "lec_core64",
  "files": [
    "rtl64/lec_clock_mux.sv",
    "rtl64/lec_clock_gate.sv",
    "rtl64/lec_sync.sv",
    "rtl64/lec_reset_sync.sv",
    "rtl64/lec_sram_1024x64.sv",
    "rtl64/lec_sram_2048x64.sv",
    "rtl64/lec_sram_256x64.sv",
    "rtl64/lec_g711.sv",
    "rtl64/lec_lane.sv",
    "rtl64/lec_channel_unit.sv",
    "rtl64/lec_sequencer.sv",
    "rtl64/lec_tdm.sv",
    "rtl64/lec_spi.sv",
    "rtl64/lec_revision.sv",
    "rtl64/lec_regs.sv",
    "rtl64/lec_core64.sv"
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
    "top": "kupa_lec64_tb",
    "files": [
      "rtl64/lec_pad_in.sv",
      "rtl64/lec_pad_out.sv",
      "rtl64/lec_pad_supply.sv",
      "rtl64/kupa_lec64.sv",
      "tb64/kupa_lec64_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/taps512"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=model_cases",
      "+test=laws",
      "+test=resets",
      "+test=select_reset +seed=2",
      "+test=overrun +clk_ns=60",
      "+test=chain +bclk_ns=61.035",
      "+test=bypass",
      "+test=revision",
      "+test=send_restart +points=ci",
      "+test=window +bclk_ns=61.035"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/lec64_specification.rst",
  "model": "model/lec_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lec_core64_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

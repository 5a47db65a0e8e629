{
  "top": "gyantse_rcw",
  "files": [
    "rtl/rcw_pkg.sv",
    "rtl/gyantse_rcw.sv",
    "rtl/rcw_align.sv",
    "rtl/rcw_ao.sv",
    "rtl/rcw_axil.sv",
    "rtl/rcw_banks.sv",
    "rtl/rcw_clamp.sv",
    "rtl/rcw_clock_gate.sv",
    "rtl/rcw_cube.sv",
    "rtl/rcw_encode.sv",
    "rtl/rcw_events.sv",
    "rtl/rcw_iso.sv",
    "rtl/rcw_mbist.sv",
    "rtl/rcw_pack.sv",
    "rtl/rcw_power.sv",
    "rtl/rcw_rate.sv",
    "rtl/rcw_read.sv",
    "rtl/rcw_regs.sv",
    "rtl/rcw_scale.sv",
    "rtl/rcw_search.sv",
    "rtl/rcw_sram.sv",
    "rtl/rcw_stage.sv",
    "rtl/rcw_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "axi_clk",
      "period_ns": 13.334,
      "target_ns": 13.334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gyantse_rcw_tb",
    "files": [
      "tb/gyantse_rcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=resets",
      "+test=park",
      "+test=malformed",
      "+test=config",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counter_write",
      "+test=data_lost",
      "+test=mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rcw_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gyantse_rcw.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Embedded Data Compression for Automotive FMCW Radar System",
      "LTE Signal Compression on the CPRI Interface"
    ]
  }
}

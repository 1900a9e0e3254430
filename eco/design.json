{
  "top": "cashew_pol",
  "files": [
    "build/eco/src/rtl/pol_sram_256x128.sv",
    "build/eco/src/rtl/pol_clock_gate.sv",
    "build/eco/src/rtl/pol_clock_mux.sv",
    "build/eco/src/rtl/pol_sync.sv",
    "build/eco/src/rtl/pol_reset_sync.sv",
    "build/eco/src/rtl/pol_ingress.sv",
    "build/eco/src/rtl/pol_align.sv",
    "build/eco/src/rtl/pol_interp.sv",
    "build/eco/src/rtl/pol_calib.sv",
    "build/eco/src/rtl/pol_cordic.sv",
    "build/eco/src/rtl/pol_divide.sv",
    "build/eco/src/rtl/pol_pack.sv",
    "build/eco/src/rtl/pol_cdc_fifo.sv",
    "build/eco/src/rtl/pol_egress.sv",
    "build/eco/src/rtl/cashew_pol.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cashew_pol_tb",
    "files": [
      "build/eco/src/tb/cashew_pol_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=framing",
      "+test=delay",
      "+test=arith",
      "+test=pixreset",
      "+test=fabreset",
      "+test=stalls",
      "+test=resets",
      "+test=pixsweep",
      "+test=darkmask",
      "+test=darkline"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cashew_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cashew_pol.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

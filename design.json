{
  "top": "cashew_pol",
  "files": [
    "rtl/pol_sram_256x128.sv",
    "rtl/pol_clock_gate.sv",
    "rtl/pol_clock_mux.sv",
    "rtl/pol_sync.sv",
    "rtl/pol_reset_sync.sv",
    "rtl/pol_ingress.sv",
    "rtl/pol_align.sv",
    "rtl/pol_interp.sv",
    "rtl/pol_calib.sv",
    "rtl/pol_cordic.sv",
    "rtl/pol_divide.sv",
    "rtl/pol_pack.sv",
    "rtl/pol_cdc_fifo.sv",
    "rtl/pol_egress.sv",
    "rtl/cashew_pol.sv"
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
      "tb/cashew_pol_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=pixsweep"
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

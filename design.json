{
  "top": "bulbul_hr",
  "files": [
    "rtl/hr_pkg.sv",
    "rtl/bulbul_hr.sv",
    "rtl/cdc_sync.sv",
    "rtl/cg_cell.sv",
    "rtl/hr_cand.sv",
    "rtl/hr_cfg_sync.sv",
    "rtl/hr_fetch.sv",
    "rtl/hr_linebuf.sv",
    "rtl/hr_match.sv",
    "rtl/hr_median.sv",
    "rtl/hr_out.sv",
    "rtl/hr_refill.sv",
    "rtl/hr_regs.sv",
    "rtl/hr_runbuf.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "bulbul_hr_tb",
    "files": [
      "model/hr_model_pkg.sv",
      "tb/bulbul_hr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=edges",
      "+test=candidates",
      "+test=pixreset",
      "+test=fabreset",
      "+test=registers",
      "+test=framing",
      "+test=align",
      "+test=settings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bulbul_hr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

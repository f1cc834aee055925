{
  "top": "lufira_gcr",
  "files": [
    "rtl/gcr_pkg.sv",
    "rtl/gcr_sync2.sv",
    "rtl/gcr_reset_sync.sv",
    "rtl/gcr_clock_gate.sv",
    "rtl/gcr_sram_256x16.sv",
    "rtl/gcr_sram_256x32.sv",
    "rtl/gcr_secded_enc.sv",
    "rtl/gcr_secded_dec.sv",
    "rtl/gcr_sync_detect.sv",
    "rtl/gcr_estimator.sv",
    "rtl/gcr_divider.sv",
    "rtl/gcr_tap_select.sv",
    "rtl/gcr_segment.sv",
    "rtl/gcr_near_group.sv",
    "rtl/gcr_far_group.sv",
    "rtl/gcr_filter.sv",
    "rtl/gcr_lms.sv",
    "rtl/gcr_placement.sv",
    "rtl/gcr_channel.sv",
    "rtl/gcr_reg_port.sv",
    "rtl/gcr_reg_file.sv",
    "rtl/lufira_gcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lufira_gcr_tb",
    "files": [
      "model/gcr_model.sv",
      "tb/gcr_tb_pkg.sv",
      "tb/lufira_gcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=resets +seed=3",
      "+test=regsweep +seed=4",
      "+test=regs +seed=5",
      "+test=ecc +seed=6",
      "+test=segments +seed=7",
      "+test=place +case=1 +seed=8",
      "+test=place +case=2 +seed=9",
      "+test=place +case=3 +seed=10",
      "+test=sync +seed=11",
      "+test=concurrent +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gcr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mitigating Soft Error Failures for Multimedia Applications by Selective Data Protection, section 1"
    ]
  }
}
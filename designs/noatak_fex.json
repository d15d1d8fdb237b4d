{
  "top": "noatak_fex",
  "files": [
    "rtl/noatak_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/baseline_tracker.sv",
    "rtl/pole_zero_filter.sv",
    "rtl/pulse_splitter.sv",
    "rtl/peak_finder.sv",
    "rtl/charge_float.sv",
    "rtl/cf_timer.sv",
    "rtl/feature_unit.sv",
    "rtl/fex_strip.sv",
    "rtl/ring_buffer.sv",
    "rtl/group_raw_port.sv",
    "rtl/group_hit_merge.sv",
    "rtl/group_bist.sv",
    "rtl/fex_group.sv",
    "rtl/timestamp.sv",
    "rtl/reg_port.sv",
    "rtl/power_seq.sv",
    "rtl/revision_ties.sv",
    "rtl/cfg_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/iso_clamp.sv",
    "rtl/hit_merge.sv",
    "rtl/hit_buffer.sv",
    "rtl/trigger_matcher.sv",
    "rtl/raw_collect.sv",
    "rtl/readout_framer.sv",
    "rtl/noatak_fex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_hk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noatak_fex_tb",
    "files": [
      "tb/noatak_fex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/release"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_hk",
      "+test=reset_min",
      "+test=baseline",
      "+test=pileup",
      "+test=charge",
      "+test=raw_envelope",
      "+test=hit_buffer",
      "+test=power",
      "+test=bist",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fex_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/noatak_fex.tcl",
    "sdc": [
      "constraints/noatak_fex.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Chip-Set for a High-Speed Low-Cost Floating-Point Unit (Gosling, Zurawski and Edwards), sections 3.2 and 3.4"
    ]
  }
}

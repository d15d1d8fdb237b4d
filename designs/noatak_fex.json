{
  "top": "noatak_fex",
  "files": [
    "build/eco/src/rtl/noatak_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_1p_64x64.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/baseline_tracker.sv",
    "build/eco/src/rtl/pole_zero_filter.sv",
    "build/eco/src/rtl/pulse_splitter.sv",
    "build/eco/src/rtl/peak_finder.sv",
    "build/eco/src/rtl/charge_float.sv",
    "build/eco/src/rtl/cf_timer.sv",
    "build/eco/src/rtl/feature_unit.sv",
    "build/eco/src/rtl/fex_strip.sv",
    "build/eco/src/rtl/ring_buffer.sv",
    "build/eco/src/rtl/group_raw_port.sv",
    "build/eco/src/rtl/group_hit_merge.sv",
    "build/eco/src/rtl/group_bist.sv",
    "build/eco/src/rtl/fex_group.sv",
    "build/eco/src/rtl/timestamp.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/power_seq.sv",
    "build/eco/src/rtl/revision_ties.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/iso_clamp.sv",
    "build/eco/src/rtl/hit_merge.sv",
    "build/eco/src/rtl/hit_buffer.sv",
    "build/eco/src/rtl/trigger_matcher.sv",
    "build/eco/src/rtl/raw_collect.sv",
    "build/eco/src/rtl/readout_framer.sv",
    "build/eco/src/rtl/noatak_fex.sv"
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
      "build/eco/src/tb/noatak_fex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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

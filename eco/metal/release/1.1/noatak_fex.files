rtl/noatak_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_1p_64x64.sv
rtl/sram_2p_256x32.sv
rtl/baseline_tracker.sv
rtl/pole_zero_filter.sv
rtl/pulse_splitter.sv
rtl/peak_finder.sv
rtl/charge_float.sv
rtl/cf_timer.sv
rtl/feature_unit.sv
rtl/fex_strip.sv
rtl/ring_buffer.sv
rtl/group_raw_port.sv
rtl/group_hit_merge.sv
rtl/group_bist.sv
rtl/fex_group.sv
rtl/timestamp.sv
rtl/reg_port.sv
rtl/power_seq.sv
rtl/revision_ties.sv
release/1.1/cfg_regs.sv
rtl/mbist_ctrl.sv
rtl/iso_clamp.sv
rtl/hit_merge.sv
rtl/hit_buffer.sv
rtl/trigger_matcher.sv
rtl/raw_collect.sv
rtl/readout_framer.sv
rtl/noatak_fex.sv

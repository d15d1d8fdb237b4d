module noatak_fex
  import noatak_pkg::*;
(
  input  logic clk_core,
  input  logic clk_hk,
  input  logic rst_core_n,
  input  logic rst_hk_n,

  input  logic [SAMPLE_BITS*CHANNELS-1:0] adc_data,

  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,

  output logic [31:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic pwr_sw_en,

  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic [SCAN_CHAINS-1:0] test_scan_in,
  output logic [SCAN_CHAINS-1:0] test_scan_out,
  output logic test_mbist_done,
  output logic test_mbist_fail
);

  localparam int BIST_FLAGS = GROUPS * GROUP_MEMS + TOP_MEMS;

  logic core_rst_n;
  logic hk_rst_n;
  logic power_rst_n;
  logic [GROUPS-1:0] group_rst_n;

  logic group_reset;
  logic group_up;
  logic clamp_n;
  logic groups_up;
  logic group_reset_sync;
  logic clamps_released;
  logic clamps_released_sync;

  logic power_ctrl_write;
  logic power_ramp_write;
  logic [15:0] power_wdata;
  logic power_request;
  logic [15:0] power_ramp;
  logic [5:0] power_status;

  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  logic run;
  logic [8:0] trig_pre;
  logic [9:0] trig_post;
  logic [7:0] raw_pre;
  logic [4:0] raw_len;
  logic [RING_BUFFERS-1:0] raw_mask;
  logic [CHANNELS*STRIP_CFG_BITS-1:0] cfg_strip;
  logic [GROUPS-1:0] tpl_req;
  logic [1:0] tpl_strip;
  logic [5:0] tpl_addr;
  logic [63:0] tpl_data;

  logic bist_mode;
  logic bist_geom;
  logic bist_port;
  logic [1:0] bist_op;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic top_bist_enable;
  logic top_bist_write;
  logic [TOP_MEMS-1:0] top_bist_mismatch;
  logic [BIST_FLAGS-1:0] bist_pass;

  logic [TIME_BITS-1:0] now;

  logic merge_write_valid;
  logic [HIT_RECORD_BITS-1:0] merge_write_record;
  logic merge_loss_valid;
  logic [TIME_BITS-1:0] merge_loss_time;
  logic [3:0] lost_count;
  logic hit_written;

  logic read_request;
  logic [11:0] read_entry;
  logic read_grant;
  logic read_miss;
  logic read_data_valid;
  logic [HIT_RECORD_BITS-1:0] read_data;
  logic [11:0] head_count;
  logic [11:0] tail_count;
  logic buffer_loss_valid;
  logic [TIME_BITS-1:0] buffer_loss_time;

  logic trigger_accepted;
  logic trigger_dropped;
  logic raw_trigger_valid;
  logic [TIME_BITS-1:0] raw_trigger_time;
  logic [7:0] raw_trigger_number;
  logic raw_trigger_take;
  logic item_valid;
  logic [1:0] item_kind;
  logic [HIT_RECORD_BITS-1:0] item_data;
  logic item_ready;

  logic block_valid;
  logic [31:0] block_data;
  logic block_last;
  logic block_ready;

  logic [GROUPS-1:0] raw_req_valid;
  logic raw_req_ring;
  logic [TIME_BITS-1:0] raw_req_time;
  logic [4:0] raw_req_len;

  // group outputs before the clamps
  logic [GROUPS-1:0] group_tpl_ack;
  logic [GROUPS-1:0] group_raw_req_ready;
  logic [GROUPS-1:0] group_raw_word_valid;
  logic [GROUPS*30-1:0] group_raw_word_data;
  logic [GROUPS-1:0] group_raw_word_ok;
  logic [GROUPS-1:0] group_raw_word_last;
  logic [GROUPS-1:0] group_hit_valid;
  logic [GROUPS*GROUP_HIT_BITS-1:0] group_hit_data;
  logic [GROUPS-1:0] group_hit_lost;
  logic [GROUPS*GROUP_MEMS-1:0] group_bist_pass;
  logic [GROUPS*SCAN_GROUP-1:0] group_scan_out;

  // group inputs from the top's flops
  logic [GROUPS-1:0] group_tpl_req;
  logic group_bist_en;
  logic group_bist_geom;
  logic group_bist_port;
  logic [1:0] group_bist_op;
  logic [7:0] group_bist_addr;
  logic group_bist_data;
  logic group_bist_clear;
  logic [GROUPS-1:0] group_raw_req_valid;
  logic group_raw_req_ring;
  logic [TIME_BITS-1:0] group_raw_req_time;
  logic [4:0] group_raw_req_len;
  logic raw_request_clk;

  // group outputs after the clamps and the top's flops
  logic [GROUPS-1:0] tpl_ack_q;
  logic [GROUPS-1:0] raw_req_ready_q;
  logic [GROUPS-1:0] raw_word_valid_q;
  logic [GROUPS*30-1:0] raw_word_data_q;
  logic [GROUPS-1:0] raw_word_ok_q;
  logic [GROUPS-1:0] raw_word_last_q;
  logic [GROUPS-1:0] hit_valid_q;
  logic [GROUPS*GROUP_HIT_BITS-1:0] hit_data_q;
  logic [GROUPS-1:0] hit_lost_q;
  logic [GROUPS*GROUP_MEMS-1:0] group_pass_q;

  // resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_hk_reset (
    .clk(clk_hk),
    .rst_in_n(rst_hk_n),
    .test_mode(test_mode),
    .rst_out_n(hk_rst_n)
  );

  // the power state is cleared only while both resets are asserted
  reset_sync u_power_reset (
    .clk(clk_hk),
    .rst_in_n(rst_hk_n | rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(power_rst_n)
  );

  // crossings into clk_core
  sync_2ff u_up_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(group_up),
    .q(groups_up)
  );

  sync_2ff u_group_reset_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(group_reset),
    .q(group_reset_sync)
  );

  sync_2ff u_clamp_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(clamps_released),
    .q(clamps_released_sync)
  );

  // housekeeping
  reg_port u_reg_port (
    .clk_hk(clk_hk),
    .rst_hk_n(hk_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .power_ctrl_write(power_ctrl_write),
    .power_ramp_write(power_ramp_write),
    .power_wdata(power_wdata),
    .power_request(power_request),
    .power_ramp(power_ramp),
    .power_status(power_status),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  power_seq u_power_seq (
    .clk(clk_hk),
    .rst_n(power_rst_n),
    .test_mode(test_mode),
    .ctrl_write(power_ctrl_write),
    .ramp_write(power_ramp_write),
    .wdata(power_wdata),
    .power_request(power_request),
    .ramp(power_ramp),
    .status(power_status),
    .pwr_sw_en(pwr_sw_en),
    .clamp_n(clamp_n),
    .clamps_released(clamps_released),
    .group_reset(group_reset),
    .group_up(group_up)
  );

  // configuration and test
  cfg_regs u_cfg_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .groups_up(groups_up),
    .group_reset(group_reset_sync),
    .bist_mode(bist_mode),
    .bist_done(test_mbist_done),
    .bist_fail(test_mbist_fail),
    .bist_pass(bist_pass),
    .run(run),
    .trig_pre(trig_pre),
    .trig_post(trig_post),
    .raw_pre(raw_pre),
    .raw_len(raw_len),
    .raw_mask(raw_mask),
    .cfg_strip(cfg_strip),
    .tpl_req(tpl_req),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(tpl_ack_q),
    .lost_count(lost_count),
    .trigger_dropped(trigger_dropped),
    .hit_written(hit_written),
    .trigger_accepted(trigger_accepted)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mbist(test_mbist),
    .bist_mode(bist_mode),
    .bist_geom(bist_geom),
    .bist_port(bist_port),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .group_pass(group_pass_q),
    .top_enable(top_bist_enable),
    .top_write(top_bist_write),
    .top_mismatch(top_bist_mismatch),
    .done(test_mbist_done),
    .fail(test_mbist_fail),
    .pass(bist_pass)
  );

  // hub
  timestamp u_timestamp (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .now(now)
  );

  hit_merge u_hit_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .now(now),
    .run(run),
    .group_up({GROUPS{groups_up}}),
    .group_hit_valid(hit_valid_q),
    .group_hit_data(hit_data_q),
    .group_hit_lost(hit_lost_q),
    .write_valid(merge_write_valid),
    .write_record(merge_write_record),
    .loss_valid(merge_loss_valid),
    .loss_time(merge_loss_time),
    .lost_count(lost_count),
    .hit_written(hit_written)
  );

  hit_buffer u_hit_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .now(now),
    .bist_active(bist_mode),
    .write_valid(merge_write_valid),
    .write_record(merge_write_record),
    .merge_loss_valid(merge_loss_valid),
    .merge_loss_time(merge_loss_time),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_grant(read_grant),
    .read_miss(read_miss),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .head_count(head_count),
    .tail_count(tail_count),
    .loss_valid(buffer_loss_valid),
    .loss_time(buffer_loss_time),
    .bist_port(bist_port),
    .bist_enable(top_bist_enable),
    .bist_write(top_bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(top_bist_mismatch)
  );

  trigger_matcher u_trigger_matcher (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .now(now),
    .run(run),
    .trig_pre(trig_pre),
    .trig_post(trig_post),
    .trig_valid(trig_valid),
    .trig_time(trig_time),
    .trigger_accepted(trigger_accepted),
    .trigger_dropped(trigger_dropped),
    .raw_trigger_valid(raw_trigger_valid),
    .raw_trigger_time(raw_trigger_time),
    .raw_trigger_number(raw_trigger_number),
    .raw_trigger_take(raw_trigger_take),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_grant(read_grant),
    .read_miss(read_miss),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .head_count(head_count),
    .tail_count(tail_count),
    .loss_valid(buffer_loss_valid),
    .loss_time(buffer_loss_time),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_data(item_data),
    .item_ready(item_ready)
  );

  raw_collect u_raw_collect (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .raw_pre(raw_pre),
    .raw_len(raw_len),
    .raw_mask(raw_mask),
    .now(now),
    .group_up({GROUPS{groups_up}}),
    .trigger_valid(raw_trigger_valid),
    .trigger_time(raw_trigger_time),
    .trigger_number(raw_trigger_number),
    .trigger_take(raw_trigger_take),
    .raw_req_valid(raw_req_valid),
    .raw_req_ring(raw_req_ring),
    .raw_req_time(raw_req_time),
    .raw_req_len(raw_req_len),
    .raw_req_ready(raw_req_ready_q),
    .raw_word_valid(raw_word_valid_q),
    .raw_word_data(raw_word_data_q),
    .raw_word_ok(raw_word_ok_q),
    .raw_word_last(raw_word_last_q),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_last(block_last),
    .block_ready(block_ready)
  );

  readout_framer u_readout_framer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_data(item_data),
    .item_ready(item_ready),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_last(block_last),
    .block_ready(block_ready),
    .trigger_dropped(trigger_dropped),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready)
  );

  // BIST mode and the BIST operation are registered once more on their way
  // from the west end, and this one stage drives all four groups.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_bist_en <= 1'b0;
      group_bist_geom <= 1'b0;
      group_bist_port <= 1'b0;
      group_bist_op <= BIST_IDLE;
      group_bist_addr <= '0;
      group_bist_data <= 1'b0;
      group_bist_clear <= 1'b0;
    end else begin
      group_bist_en <= bist_mode;
      group_bist_geom <= bist_geom;
      group_bist_port <= bist_port;
      group_bist_op <= bist_op;
      group_bist_addr <= bist_addr;
      group_bist_data <= bist_data;
      group_bist_clear <= bist_clear;
    end
  end

  // The hub sends one raw request word to every group. It is registered once
  // with any group's valid, and a group reads it only with its own.
  clock_gate u_raw_request_gate (
    .clk(clk_core),
    .enable(|raw_req_valid),
    .test_enable(test_mode),
    .gated_clk(raw_request_clk)
  );

  always_ff @(posedge raw_request_clk) begin
    if (|raw_req_valid) begin
      group_raw_req_ring <= raw_req_ring;
      group_raw_req_time <= raw_req_time;
      group_raw_req_len <= raw_req_len;
    end
  end

  // channel groups, west to east
  fex_group u_group0 (
    .clk_core(clk_core),
    .rst_n(group_rst_n[0]),
    .adc_data(adc_data[0*SAMPLE_BITS*STRIPS +: SAMPLE_BITS*STRIPS]),
    .ts_time(now),
    .cfg_strip(cfg_strip[0*STRIPS*STRIP_CFG_BITS +: STRIPS*STRIP_CFG_BITS]),
    .tpl_req(group_tpl_req[0]),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(group_tpl_ack[0]),
    .raw_req_valid(group_raw_req_valid[0]),
    .raw_req_ring(group_raw_req_ring),
    .raw_req_time(group_raw_req_time),
    .raw_req_len(group_raw_req_len),
    .raw_req_ready(group_raw_req_ready[0]),
    .raw_word_valid(group_raw_word_valid[0]),
    .raw_word_data(group_raw_word_data[0*30 +: 30]),
    .raw_word_ok(group_raw_word_ok[0]),
    .raw_word_last(group_raw_word_last[0]),
    .hit_valid(group_hit_valid[0]),
    .hit_data(group_hit_data[0*GROUP_HIT_BITS +: GROUP_HIT_BITS]),
    .hit_lost(group_hit_lost[0]),
    .bist_en(group_bist_en),
    .bist_geom(group_bist_geom),
    .bist_port(group_bist_port),
    .bist_op(group_bist_op),
    .bist_addr(group_bist_addr),
    .bist_data(group_bist_data),
    .bist_clear(group_bist_clear),
    .bist_pass(group_bist_pass[0*GROUP_MEMS +: GROUP_MEMS]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[0*SCAN_GROUP +: SCAN_GROUP]),
    .test_scan_out(group_scan_out[0*SCAN_GROUP +: SCAN_GROUP])
  );

  fex_group u_group1 (
    .clk_core(clk_core),
    .rst_n(group_rst_n[1]),
    .adc_data(adc_data[1*SAMPLE_BITS*STRIPS +: SAMPLE_BITS*STRIPS]),
    .ts_time(now),
    .cfg_strip(cfg_strip[1*STRIPS*STRIP_CFG_BITS +: STRIPS*STRIP_CFG_BITS]),
    .tpl_req(group_tpl_req[1]),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(group_tpl_ack[1]),
    .raw_req_valid(group_raw_req_valid[1]),
    .raw_req_ring(group_raw_req_ring),
    .raw_req_time(group_raw_req_time),
    .raw_req_len(group_raw_req_len),
    .raw_req_ready(group_raw_req_ready[1]),
    .raw_word_valid(group_raw_word_valid[1]),
    .raw_word_data(group_raw_word_data[1*30 +: 30]),
    .raw_word_ok(group_raw_word_ok[1]),
    .raw_word_last(group_raw_word_last[1]),
    .hit_valid(group_hit_valid[1]),
    .hit_data(group_hit_data[1*GROUP_HIT_BITS +: GROUP_HIT_BITS]),
    .hit_lost(group_hit_lost[1]),
    .bist_en(group_bist_en),
    .bist_geom(group_bist_geom),
    .bist_port(group_bist_port),
    .bist_op(group_bist_op),
    .bist_addr(group_bist_addr),
    .bist_data(group_bist_data),
    .bist_clear(group_bist_clear),
    .bist_pass(group_bist_pass[1*GROUP_MEMS +: GROUP_MEMS]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[1*SCAN_GROUP +: SCAN_GROUP]),
    .test_scan_out(group_scan_out[1*SCAN_GROUP +: SCAN_GROUP])
  );

  fex_group u_group2 (
    .clk_core(clk_core),
    .rst_n(group_rst_n[2]),
    .adc_data(adc_data[2*SAMPLE_BITS*STRIPS +: SAMPLE_BITS*STRIPS]),
    .ts_time(now),
    .cfg_strip(cfg_strip[2*STRIPS*STRIP_CFG_BITS +: STRIPS*STRIP_CFG_BITS]),
    .tpl_req(group_tpl_req[2]),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(group_tpl_ack[2]),
    .raw_req_valid(group_raw_req_valid[2]),
    .raw_req_ring(group_raw_req_ring),
    .raw_req_time(group_raw_req_time),
    .raw_req_len(group_raw_req_len),
    .raw_req_ready(group_raw_req_ready[2]),
    .raw_word_valid(group_raw_word_valid[2]),
    .raw_word_data(group_raw_word_data[2*30 +: 30]),
    .raw_word_ok(group_raw_word_ok[2]),
    .raw_word_last(group_raw_word_last[2]),
    .hit_valid(group_hit_valid[2]),
    .hit_data(group_hit_data[2*GROUP_HIT_BITS +: GROUP_HIT_BITS]),
    .hit_lost(group_hit_lost[2]),
    .bist_en(group_bist_en),
    .bist_geom(group_bist_geom),
    .bist_port(group_bist_port),
    .bist_op(group_bist_op),
    .bist_addr(group_bist_addr),
    .bist_data(group_bist_data),
    .bist_clear(group_bist_clear),
    .bist_pass(group_bist_pass[2*GROUP_MEMS +: GROUP_MEMS]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[2*SCAN_GROUP +: SCAN_GROUP]),
    .test_scan_out(group_scan_out[2*SCAN_GROUP +: SCAN_GROUP])
  );

  fex_group u_group3 (
    .clk_core(clk_core),
    .rst_n(group_rst_n[3]),
    .adc_data(adc_data[3*SAMPLE_BITS*STRIPS +: SAMPLE_BITS*STRIPS]),
    .ts_time(now),
    .cfg_strip(cfg_strip[3*STRIPS*STRIP_CFG_BITS +: STRIPS*STRIP_CFG_BITS]),
    .tpl_req(group_tpl_req[3]),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(group_tpl_ack[3]),
    .raw_req_valid(group_raw_req_valid[3]),
    .raw_req_ring(group_raw_req_ring),
    .raw_req_time(group_raw_req_time),
    .raw_req_len(group_raw_req_len),
    .raw_req_ready(group_raw_req_ready[3]),
    .raw_word_valid(group_raw_word_valid[3]),
    .raw_word_data(group_raw_word_data[3*30 +: 30]),
    .raw_word_ok(group_raw_word_ok[3]),
    .raw_word_last(group_raw_word_last[3]),
    .hit_valid(group_hit_valid[3]),
    .hit_data(group_hit_data[3*GROUP_HIT_BITS +: GROUP_HIT_BITS]),
    .hit_lost(group_hit_lost[3]),
    .bist_en(group_bist_en),
    .bist_geom(group_bist_geom),
    .bist_port(group_bist_port),
    .bist_op(group_bist_op),
    .bist_addr(group_bist_addr),
    .bist_data(group_bist_data),
    .bist_clear(group_bist_clear),
    .bist_pass(group_bist_pass[3*GROUP_MEMS +: GROUP_MEMS]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[3*SCAN_GROUP +: SCAN_GROUP]),
    .test_scan_out(group_scan_out[3*SCAN_GROUP +: SCAN_GROUP])
  );

  // clamps, group resets and the flops behind the clamps, above each group
  for (genvar group = 0; group < GROUPS; group++) begin : boundary
    logic tpl_ack;
    logic raw_req_ready;
    logic raw_word_valid;
    logic [29:0] raw_word_data;
    logic raw_word_ok;
    logic raw_word_last;
    logic hit_valid;
    logic [GROUP_HIT_BITS-1:0] hit_data;
    logic hit_lost;
    logic [GROUP_MEMS-1:0] pass_clamped;
    logic tpl_req_reg;
    logic raw_req_valid_reg;
    logic tpl_ack_reg;
    logic [GROUP_MEMS-1:0] bist_pass_reg;

    reset_sync u_group_reset (
      .clk(clk_core),
      .rst_in_n(rst_core_n & !group_reset),
      .test_mode(test_mode),
      .rst_out_n(group_rst_n[group])
    );

    // The template request is registered once more above the group, because
    // the group's input budget leaves no room for the wire from the
    // configuration registers. Template strip, address and data come straight
    // from the template registers, which hold still while a request is
    // pending. The request is held back while the clamps are engaged, since
    // the clamp would swallow the group's one-cycle acknowledge.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tpl_req_reg <= 1'b0;
      end else begin
        tpl_req_reg <= tpl_req[group] && clamps_released_sync;
      end
    end

    assign group_tpl_req[group] = tpl_req_reg;

    // raw request valid, above the group
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        raw_req_valid_reg <= 1'b0;
      end else begin
        raw_req_valid_reg <= raw_req_valid[group];
      end
    end

    assign group_raw_req_valid[group] = raw_req_valid_reg;

    iso_clamp u_iso_clamp (
      .clamp_n(clamp_n),
      .tpl_ack(group_tpl_ack[group]),
      .raw_req_ready(group_raw_req_ready[group]),
      .raw_word_valid(group_raw_word_valid[group]),
      .raw_word_data(group_raw_word_data[group*30 +: 30]),
      .raw_word_ok(group_raw_word_ok[group]),
      .raw_word_last(group_raw_word_last[group]),
      .hit_valid(group_hit_valid[group]),
      .hit_data(group_hit_data[group*GROUP_HIT_BITS +: GROUP_HIT_BITS]),
      .hit_lost(group_hit_lost[group]),
      .bist_pass(group_bist_pass[group*GROUP_MEMS +: GROUP_MEMS]),
      .scan_out(group_scan_out[group*SCAN_GROUP +: SCAN_GROUP]),
      .tpl_ack_clamped(tpl_ack),
      .raw_req_ready_clamped(raw_req_ready),
      .raw_word_valid_clamped(raw_word_valid),
      .raw_word_data_clamped(raw_word_data),
      .raw_word_ok_clamped(raw_word_ok),
      .raw_word_last_clamped(raw_word_last),
      .hit_valid_clamped(hit_valid),
      .hit_data_clamped(hit_data),
      .hit_lost_clamped(hit_lost),
      .bist_pass_clamped(pass_clamped),
      .scan_out_clamped(test_scan_out[group*SCAN_GROUP +: SCAN_GROUP])
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tpl_ack_reg <= 1'b0;
        bist_pass_reg <= '0;
      end else begin
        tpl_ack_reg <= tpl_ack;
        bist_pass_reg <= pass_clamped;
      end
    end

    assign tpl_ack_q[group] = tpl_ack_reg;
    assign group_pass_q[group*GROUP_MEMS +: GROUP_MEMS] = bist_pass_reg;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        raw_req_ready_q[group] <= 1'b0;
        raw_word_valid_q[group] <= 1'b0;
        raw_word_ok_q[group] <= 1'b0;
        raw_word_last_q[group] <= 1'b0;
        hit_valid_q[group] <= 1'b0;
        hit_lost_q[group] <= 1'b0;
      end else begin
        raw_req_ready_q[group] <= raw_req_ready;
        raw_word_valid_q[group] <= raw_word_valid;
        raw_word_ok_q[group] <= raw_word_ok;
        raw_word_last_q[group] <= raw_word_last;
        hit_valid_q[group] <= hit_valid;
        hit_lost_q[group] <= hit_lost;
      end
    end

    always_ff @(posedge clk_core) begin
      raw_word_data_q[group*30 +: 30] <= raw_word_data;
      hit_data_q[group*GROUP_HIT_BITS +: GROUP_HIT_BITS] <= hit_data;
    end
  end

  // the top's own chains are stitched after synthesis
  assign test_scan_out[SCAN_CHAINS-1:GROUPS*SCAN_GROUP] = '0;

endmodule

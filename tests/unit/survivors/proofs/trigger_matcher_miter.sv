module trigger_matcher_miter
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [TIME_BITS-1:0] now,
  input  logic run,
  input  logic [8:0] trig_pre,
  input  logic [9:0] trig_post,
  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,
  input  logic raw_trigger_take,
  input  logic read_grant,
  input  logic read_miss,
  input  logic read_data_valid,
  input  logic [HIT_RECORD_BITS-1:0] read_data,
  input  logic [11:0] head_count,
  input  logic [11:0] tail_count,
  input  logic loss_valid,
  input  logic [TIME_BITS-1:0] loss_time,
  input  logic item_ready
);

  logic gold_trigger_accepted;
  logic gold_trigger_dropped;
  logic gold_raw_trigger_valid;
  logic [TIME_BITS-1:0] gold_raw_trigger_time;
  logic [8-1:0] gold_raw_trigger_number;
  logic gold_read_request;
  logic [12-1:0] gold_read_entry;
  logic gold_item_valid;
  logic [2-1:0] gold_item_kind;
  logic [HIT_RECORD_BITS-1:0] gold_item_data;
  logic gate_trigger_accepted;
  logic gate_trigger_dropped;
  logic gate_raw_trigger_valid;
  logic [TIME_BITS-1:0] gate_raw_trigger_time;
  logic [8-1:0] gate_raw_trigger_number;
  logic gate_read_request;
  logic [12-1:0] gate_read_entry;
  logic gate_item_valid;
  logic [2-1:0] gate_item_kind;
  logic [HIT_RECORD_BITS-1:0] gate_item_data;

  trigger_matcher gold (
    .clk,
    .rst_n,
    .test_mode,
    .now,
    .run,
    .trig_pre,
    .trig_post,
    .trig_valid,
    .trig_time,
    .raw_trigger_take,
    .read_grant,
    .read_miss,
    .read_data_valid,
    .read_data,
    .head_count,
    .tail_count,
    .loss_valid,
    .loss_time,
    .item_ready,
    .trigger_accepted(gold_trigger_accepted),
    .trigger_dropped(gold_trigger_dropped),
    .raw_trigger_valid(gold_raw_trigger_valid),
    .raw_trigger_time(gold_raw_trigger_time),
    .raw_trigger_number(gold_raw_trigger_number),
    .read_request(gold_read_request),
    .read_entry(gold_read_entry),
    .item_valid(gold_item_valid),
    .item_kind(gold_item_kind),
    .item_data(gold_item_data)
  );

  trigger_matcher_mutant gate (
    .clk,
    .rst_n,
    .test_mode,
    .now,
    .run,
    .trig_pre,
    .trig_post,
    .trig_valid,
    .trig_time,
    .raw_trigger_take,
    .read_grant,
    .read_miss,
    .read_data_valid,
    .read_data,
    .head_count,
    .tail_count,
    .loss_valid,
    .loss_time,
    .item_ready,
    .trigger_accepted(gate_trigger_accepted),
    .trigger_dropped(gate_trigger_dropped),
    .raw_trigger_valid(gate_raw_trigger_valid),
    .raw_trigger_time(gate_raw_trigger_time),
    .raw_trigger_number(gate_raw_trigger_number),
    .read_request(gate_read_request),
    .read_entry(gate_read_entry),
    .item_valid(gate_item_valid),
    .item_kind(gate_item_kind),
    .item_data(gate_item_data)
  );

  // reset in the first cycle, then any input sequence in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
`ifndef SCAN_CAPTURE
    assume (!test_mode);
`endif
    if (!started) begin
      assume (!rst_n);
    end else begin
      // every register and gate latch of the two copies agrees
      assert (gold.close_hit == gate.close_hit);
      assert (gold.close_offset == gate.close_offset);
      assert (gold.fifo_write == gate.fifo_write);
      assert (gold.first_read == gate.first_read);
      assert (gold.flight_entry == gate.flight_entry);
      assert (gold.flight_late == gate.flight_late);
      assert (gold.flight_valid == gate.flight_valid);
      assert (gold.incomplete_q == gate.incomplete_q);
      assert (gold.item_fifo == gate.item_fifo);
      assert (gold.item_read == gate.item_read);
      assert (gold.item_write == gate.item_write);
      assert (gold.late_left == gate.late_left);
      assert (gold.late_pointer == gate.late_pointer);
      assert (gold.main_left == gate.main_left);
      assert (gold.match == gate.match);
      assert (gold.match_record == gate.match_record);
      assert (gold.miss_seen == gate.miss_seen);
      assert (gold.pointer == gate.pointer);
      assert (gold.pre_value == gate.pre_value);
      assert (gold.raw_head == gate.raw_head);
      assert (gold.raw_number == gate.raw_number);
      assert (gold.raw_read == gate.raw_read);
      assert (gold.record_count == gate.record_count);
      assert (gold.reload == gate.reload);
      assert (gold.search_age == gate.search_age);
      assert (gold.search_end == gate.search_end);
      assert (gold.search_head == gate.search_head);
      assert (gold.search_number == gate.search_number);
      assert (gold.search_read == gate.search_read);
      assert (gold.settle == gate.settle);
      assert (gold.snapshot_close == gate.snapshot_close);
      assert (gold.snapshot_entry == gate.snapshot_entry);
      assert (gold.snapshot_hit == gate.snapshot_hit);
      assert (gold.snapshot_split == gate.snapshot_split);
      assert (gold.snapshot_start == gate.snapshot_start);
      assert (gold.snapshot_valid == gate.snapshot_valid);
      assert (gold.split == gate.split);
      assert (gold.split_hit == gate.split_hit);
      assert (gold.split_offset == gate.split_offset);
      assert (gold.stale == gate.stale);
      assert (gold.start_delay == gate.start_delay);
      assert (gold.start_incomplete == gate.start_incomplete);
      assert (gold.state == gate.state);
      assert (gold.trigger_accepted == gate.trigger_accepted);
      assert (gold.trigger_age == gate.trigger_age);
      assert (gold.trigger_dropped == gate.trigger_dropped);
      assert (gold.trigger_fifo == gate.trigger_fifo);
      assert (gold.trigger_in == gate.trigger_in);
      assert (gold.trigger_in_time == gate.trigger_in_time);
      assert (gold.trigger_time == gate.trigger_time);
      assert (gold.width == gate.width);
      assert (gold.window_close == gate.window_close);
      assert (gold.window_split == gate.window_split);
      assert (gold.window_start == gate.window_start);
      assert (gold.u_trigger_fifo_gate.u_cell.open_latch == gate.u_trigger_fifo_gate.u_cell.open_latch);
      assert (gold.u_snapshot_gate.u_cell.open_latch == gate.u_snapshot_gate.u_cell.open_latch);
      assert (gold.u_item_fifo_gate.u_cell.open_latch == gate.u_item_fifo_gate.u_cell.open_latch);
      assert (gold.u_search_gate.u_cell.open_latch == gate.u_search_gate.u_cell.open_latch);
      assert (gold_trigger_accepted == gate_trigger_accepted &&
                 gold_trigger_dropped == gate_trigger_dropped &&
                 gold_raw_trigger_valid == gate_raw_trigger_valid &&
                 gold_raw_trigger_time == gate_raw_trigger_time &&
                 gold_raw_trigger_number == gate_raw_trigger_number &&
                 gold_read_request == gate_read_request &&
                 gold_read_entry == gate_read_entry &&
                 gold_item_valid == gate_item_valid &&
                 gold_item_kind == gate_item_kind &&
                 gold_item_data == gate_item_data);
    end
  end

endmodule

module tb_hit_buffer;
  import noatak_pkg::*;

  localparam int CYCLES = 1800;
  localparam int MARK_DELAY = 6;
  localparam int HIT_AGE = 150;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TIME_BITS-1:0] now = '0;
  logic write_valid = 1'b0;
  hit_record_t write_record = '0;

  logic read_grant;
  logic read_miss;
  logic read_data_valid;
  logic [HIT_RECORD_BITS-1:0] read_data;
  logic [11:0] head_count;
  logic [11:0] tail_count;
  logic loss_valid;
  logic [TIME_BITS-1:0] loss_time;
  logic [1:0] bist_mismatch;

  hit_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .now(now),
    .bist_active(1'b0),
    .write_valid(write_valid),
    .write_record(write_record),
    .merge_loss_valid(1'b0),
    .merge_loss_time('0),
    .read_request(1'b0),
    .read_entry('0),
    .read_grant(read_grant),
    .read_miss(read_miss),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .head_count(head_count),
    .tail_count(tail_count),
    .loss_valid(loss_valid),
    .loss_time(loss_time),
    .bist_port(1'b0),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_addr('0),
    .bist_data(1'b0),
    .bist_mismatch(bist_mismatch)
  );

  always #5 clk = !clk;

  // hit time of every entry written, by entry number
  logic [TIME_BITS-1:0] entry_time [4096];
  logic [TIME_BITS-1:0] removed_time;
  int removed_at = -1;
  int errors = 0;

  function automatic logic earlier(logic [TIME_BITS-1:0] a, logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Writes in every cycle but the boundary's fill the list, which then
    // overwrites entries that the look-ahead has not read. By the middle of an
    // interval every removed entry was written before its start, so the
    // epoch bounds the mark below that boundary.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      if (write_valid) begin
        entry_time[head_count] = write_record.hit.time_coarse;
      end
      if (tail_count != dut.tail) begin
        $fatal(1, "tail port differs from the tail");
      end

      // every removed entry's hit time must be covered by the mark
      if (removed_at >= 0 && cycle - removed_at >= MARK_DELAY) begin
        if (!loss_valid || earlier(loss_time, removed_time) || earlier(now, loss_time)) begin
          $display("ERROR cycle %0d: loss %0b %0d, removed hit at %0d, now %0d",
                   cycle, loss_valid, loss_time, removed_time, now);
          errors++;
        end
      end
      if (removed_at >= 0 && now[7:0] == 8'd128 && !earlier(loss_time, {now[15:8], 8'd0})) begin
        $display("ERROR cycle %0d: loss at %0d, not before the boundary at %0d",
                 cycle, loss_time, {now[15:8], 8'd0});
        errors++;
      end
      if (dut.remove) begin
        removed_time = entry_time[dut.tail];
        removed_at = cycle;
      end

      // Inputs change at the falling edge. Changed at the rising edge, they
      // would reach the flops behind the clock gates before those flops fire.
      @(negedge clk);
      now = now + 1'b1;
      write_valid = now[7:0] != 8'd0;
      write_record = '0;
      write_record.channel = 4'(cycle);
      write_record.hit.time_coarse = now - TIME_BITS'(HIT_AGE) + TIME_BITS'(cycle % 7);
    end

    if (removed_at < 0) begin
      $display("ERROR no entry was removed");
      errors++;
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

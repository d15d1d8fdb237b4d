module tb_readout_framer;
  import noatak_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic item_valid = 1'b0;
  logic [1:0] item_kind = '0;
  logic [HIT_RECORD_BITS-1:0] item_data = '0;
  logic item_ready;
  logic block_ready;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready = 1'b0;

  readout_framer dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_data(item_data),
    .item_ready(item_ready),
    .block_valid(1'b0),
    .block_data('0),
    .block_last(1'b0),
    .block_ready(block_ready),
    .trigger_dropped(1'b0),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready)
  );

  always #5 clk = !clk;

  int errors = 0;
  int words = 0;

  always @(posedge clk) begin
    if (rst_n && ro_valid && ro_ready) begin
      words++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // two headers against a stalled link: the first waits in the output
    // flops, the second in the skid register
    @(posedge clk);
    item_valid <= 1'b1;
    item_kind <= 2'd0;
    item_data <= HIT_RECORD_BITS'(24'h01_0001);
    @(posedge clk);
    item_data <= HIT_RECORD_BITS'(24'h02_0002);
    @(posedge clk);
    item_valid <= 1'b0;
    @(posedge clk);
    if (!ro_valid || !dut.skid_valid) begin
      $display("ERROR output and skid register are not both full");
      errors++;
    end

    // The reset is held over several clock edges, so a skid register that
    // keeps its value through reset reaches the link once it is released.
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    ro_ready <= 1'b1;
    repeat (8) @(posedge clk);
    if (words != 0) begin
      $display("ERROR %0d words sent after reset with nothing offered", words);
      errors++;
    end

    // the framer still works after the reset
    item_valid <= 1'b1;
    item_data <= HIT_RECORD_BITS'(24'h03_0003);
    @(posedge clk);
    item_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (words != 1) begin
      $display("ERROR %0d words sent for one header", words);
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

module tb_iso_clamp;
  import noatak_pkg::*;

  logic clamp_n;
  logic tpl_ack;
  logic raw_req_ready;
  logic raw_word_valid;
  logic [29:0] raw_word_data;
  logic raw_word_ok;
  logic raw_word_last;
  logic hit_valid;
  logic [GROUP_HIT_BITS-1:0] hit_data;
  logic hit_lost;
  logic [GROUP_MEMS-1:0] bist_pass;
  logic [SCAN_GROUP-1:0] scan_out;

  logic tpl_ack_clamped;
  logic raw_req_ready_clamped;
  logic raw_word_valid_clamped;
  logic [29:0] raw_word_data_clamped;
  logic raw_word_ok_clamped;
  logic raw_word_last_clamped;
  logic hit_valid_clamped;
  logic [GROUP_HIT_BITS-1:0] hit_data_clamped;
  logic hit_lost_clamped;
  logic [GROUP_MEMS-1:0] bist_pass_clamped;
  logic [SCAN_GROUP-1:0] scan_out_clamped;

  iso_clamp dut (.*);

  localparam int BITS = 1 + 1 + 1 + 30 + 1 + 1 + 1 + GROUP_HIT_BITS + 1 + GROUP_MEMS + SCAN_GROUP;

  logic [BITS-1:0] group_side;
  logic [BITS-1:0] top_side;
  int errors = 0;

  assign {tpl_ack, raw_req_ready, raw_word_valid, raw_word_data, raw_word_ok, raw_word_last,
          hit_valid, hit_data, hit_lost, bist_pass, scan_out} = group_side;
  assign top_side = {tpl_ack_clamped, raw_req_ready_clamped, raw_word_valid_clamped,
                     raw_word_data_clamped, raw_word_ok_clamped, raw_word_last_clamped,
                     hit_valid_clamped, hit_data_clamped, hit_lost_clamped, bist_pass_clamped,
                     scan_out_clamped};

  task automatic check(logic [BITS-1:0] value, logic open);
    group_side = value;
    clamp_n = open;
    #1;
    if (top_side !== (open ? value : '0)) begin
      $display("ERROR clamp_n %0b: in %h out %h, differing bits %h", open, value, top_side,
               top_side ^ (open ? value : '0));
      errors++;
    end
  endtask

  // walking one over every output, then all ones, both clamp states
  initial begin
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      check(BITS'(1) << bit_index, 1'b1);
      check(BITS'(1) << bit_index, 1'b0);
    end
    check('1, 1'b1);
    check('1, 1'b0);

    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

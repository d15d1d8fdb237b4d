module readout_framer
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic item_valid,
  input  logic [1:0] item_kind,
  input  logic [HIT_RECORD_BITS-1:0] item_data,
  output logic item_ready,

  input  logic block_valid,
  input  logic [31:0] block_data,
  input  logic block_last,
  output logic block_ready,

  input  logic trigger_dropped,

  output logic [31:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready
);

  localparam logic [1:0] ITEM_HEADER = 2'd0;
  localparam logic [1:0] ITEM_RECORD = 2'd1;

  hit_record_t record;
  logic [29:0] low_word;
  logic low_pending;
  logic in_block;
  logic [7:0] dropped;
  logic record_taken;
  logic low_word_clk;

  assign record = item_data;

  // next word: the low half of a record, then raw words, then items
  logic skid_valid;
  logic take;
  logic [31:0] word;
  logic word_last;
  logic word_valid;
  logic trailer_sent;

  assign take = !skid_valid;

  always_comb begin
    word = '0;
    word_last = 1'b0;
    word_valid = 1'b0;
    item_ready = 1'b0;
    block_ready = 1'b0;
    trailer_sent = 1'b0;
    if (low_pending) begin
      word = {WORD_HIT_LOW, low_word};
      word_valid = 1'b1;
    end else if (in_block || block_valid) begin
      word = block_data;
      word_last = block_last;
      word_valid = block_valid;
      block_ready = take;
    end else if (item_valid) begin
      word_valid = 1'b1;
      item_ready = take;
      case (item_kind)
        ITEM_HEADER: begin
          word = {WORD_CONTROL, CTRL_FRAME_HEADER, item_data[23:16], 4'd0, item_data[15:0]};
        end

        ITEM_RECORD: begin
          word = {WORD_HIT_HIGH, record.channel, record.hit.time_coarse, record.hit.time_fine,
                  record.hit.flag_saturated, record.hit.flag_third_template,
                  record.hit.flag_window_truncated, record.hit.flag_template_invalid};
        end

        default: begin
          word = {WORD_CONTROL, CTRL_FRAME_TRAILER, item_data[17:10], item_data[9], dropped, 2'd0,
                  item_data[8:0]};
          word_last = 1'b1;
          trailer_sent = take;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pending <= 1'b0;
      in_block <= 1'b0;
      dropped <= '0;
    end else begin
      if (take && low_pending) begin
        low_pending <= 1'b0;
      end else if (item_valid && item_ready && item_kind == ITEM_RECORD) begin
        low_pending <= 1'b1;
      end

      if (block_valid && block_ready) begin
        in_block <= !block_last;
      end

      if (trailer_sent) begin
        dropped <= {7'd0, trigger_dropped};
      end else if (trigger_dropped && dropped != 8'hff) begin
        dropped <= dropped + 1'b1;
      end
    end
  end

  assign record_taken = item_valid && item_ready && item_kind == ITEM_RECORD;

  clock_gate u_low_word_gate (
    .clk(clk),
    .enable(record_taken),
    .test_enable(test_mode),
    .gated_clk(low_word_clk)
  );

  always_ff @(posedge low_word_clk) begin
    if (item_valid && item_ready && item_kind == ITEM_RECORD) begin
      low_word <= {record.hit.charge, record.hit.amplitude, record.hit.overlap_early, record.hit.overlap_late};
    end
  end

  // output flops and skid register: ro_ready only loads flops, since it
  // leaves 3.4 ns of the cycle after its input delay
  logic [31:0] skid_data;
  logic skid_last;
  logic load;
  logic output_load;
  logic output_clk;
  logic skid_clk;

  assign load = take && word_valid;
  assign output_load = ro_ready || !ro_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ro_ready || !ro_valid) begin
        ro_valid <= skid_valid || load;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (ro_ready || !ro_valid) begin
      ro_data <= skid_valid ? skid_data : word;
      ro_last <= skid_valid ? skid_last : word_last;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (load) begin
      skid_data <= word;
      skid_last <= word_last;
    end
  end

endmodule

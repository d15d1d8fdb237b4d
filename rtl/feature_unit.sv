module feature_unit
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic decision_valid,
  input  logic decision_subtract,
  input  logic [1:0] decision_slot,
  input  logic [11:0] decision_amplitude,
  input  logic [6:0] decision_distance,
  input  logic [TIME_BITS-1:0] time_now,
  input  logic [2:0][6:0] slot_age,

  input  logic [3:0] pre,
  input  logic [5:0] post,
  input  logic [3:0] cf_fraction,

  input  logic signed [8:0][15:0] edge_residual,
  input  logic [8:1] edge_running,
  input  logic tail_saturated,
  input  logic valid_now,

  input  logic own_valid,
  input  logic [1:0] own_slot,
  input  logic signed [15:0] own_value,

  output logic hit_valid,
  output strip_hit_t hit
);

  localparam logic [6:0] DISTANCE_NONE = 7'd127;
  localparam logic [6:0] OVERLAP_SPAN = 7'd68;

  // measured spans, one per pulse, two at a time
  logic [1:0] context_busy;
  logic signed [7:0] context_position [2];
  logic signed [4:0] context_start [2];
  logic [5:0] context_end [2];
  logic signed [22:0] context_sum [2];
  logic [11:0] context_amplitude [2];
  logic [5:0] context_fine [2];
  logic [1:0] context_early;
  logic [1:0] context_late;
  logic [1:0] context_saturated;
  logic [1:0] context_truncated;
  logic [1:0] context_invalid;
  logic [1:0] context_subtract;
  logic [1:0] context_slot [2];
  logic [1:0] context_held;
  logic latest;

  // records of subtracted pulses, one per template slot
  logic [2:0] record_busy;
  logic signed [22:0] record_span [3];
  logic signed [19:0] record_own [3];
  logic [11:0] record_amplitude [3];
  logic [5:0] record_fine [3];
  logic [2:0] record_early;
  logic [2:0] record_late;
  logic [2:0] record_saturated;
  logic [2:0] record_truncated;
  logic [2:0] record_invalid;

  logic fine_valid;
  logic [5:0] fine;
  logic signed [7:0] after_previous;
  logic signed [7:0] before_peak;
  logic signed [4:0] start_offset;
  logic [1:0] in_span;
  logic [1:0] transfer;
  logic [1:0] unsubtracted_ready;
  logic [2:0] subtracted_ready;
  logic take_record;
  logic [1:0] record_index;
  logic take_context;
  logic context_index;
  logic [1:0] leaving;
  logic new_context;
  logic [6:0] cut_end;
  logic signed [19:0] own_next;
  logic [6:0] take_offset;
  logic signed [22:0] span_taken;
  logic signed [19:0] own_taken;

  // output
  logic final_valid;
  logic signed [23:0] final_sum;
  strip_hit_t final_hit;
  logic [15:0] charge_word;

  cf_timer u_cf_timer (
    .clk(clk),
    .rst_n(rst_n),
    .start(decision_valid),
    .amplitude(decision_amplitude),
    .distance(decision_distance),
    .cf_fraction(cf_fraction),
    .edge_residual(edge_residual),
    .edge_running(edge_running),
    .fine_valid(fine_valid),
    .fine(fine)
  );

  // span start after the previous peak's uncorrected samples
  assign after_previous = 8'sd5 - $signed({1'b0, decision_distance});
  assign before_peak = -$signed({4'd0, pre});
  assign start_offset = after_previous > before_peak ? 5'(after_previous) : 5'(before_peak);
  assign cut_end = decision_distance - 7'd6;

  for (genvar c = 0; c < 2; c++) begin : g_context_state
    assign in_span[c] = context_position[c] >= 8'(context_start[c]) && context_position[c] <= $signed({2'b00, context_end[c]});
    assign transfer[c] = context_busy[c] && context_subtract[c] && context_position[c] == $signed({2'b00, context_end[c]}) + 8'sd1;
    assign unsubtracted_ready[c] = context_busy[c] && !context_subtract[c]
                                && (context_held[c] || context_position[c] == $signed({2'b00, context_end[c]}) + 8'sd2);
  end

  for (genvar r = 0; r < 3; r++) begin : g_record_ready
    assign subtracted_ready[r] = record_busy[r] && slot_age[r] == 7'(post) + 7'd12;
  end

  // one record a cycle, a subtracted one first
  always_comb begin
    take_record = |subtracted_ready;
    record_index = subtracted_ready[2] ? 2'd2 : subtracted_ready[1] ? 2'd1 : 2'd0;
    take_context = !take_record && |unsubtracted_ready;
    context_index = unsubtracted_ready[1];
    for (int c = 0; c < 2; c++) begin
      leaving[c] = transfer[c] || (take_context && context_index == 1'(c));
    end
    new_context = !context_busy[0] || leaving[0] ? 1'b0 : 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_busy <= '0;
      for (int c = 0; c < 2; c++) begin
        context_position[c] <= '0;
        context_start[c] <= '0;
        context_end[c] <= '0;
        context_sum[c] <= '0;
        context_amplitude[c] <= '0;
        context_fine[c] <= '0;
        context_slot[c] <= '0;
      end
      context_early <= '0;
      context_late <= '0;
      context_saturated <= '0;
      context_truncated <= '0;
      context_invalid <= '0;
      context_subtract <= '0;
      context_held <= '0;
      latest <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (decision_valid && new_context == 1'(c)) begin
          context_busy[c] <= 1'b1;
          context_position[c] <= -8'sd8;
          context_start[c] <= start_offset;
          context_end[c] <= post;
          context_sum[c] <= '0;
          context_amplitude[c] <= decision_amplitude;
          context_fine[c] <= '0;
          context_early[c] <= decision_distance <= OVERLAP_SPAN;
          context_late[c] <= 1'b0;
          context_saturated[c] <= 1'b0;
          context_truncated[c] <= after_previous > before_peak;
          context_invalid[c] <= !valid_now;
          context_subtract[c] <= decision_subtract;
          context_slot[c] <= decision_slot;
          context_held[c] <= 1'b0;
        end else if (context_busy[c]) begin
          if (leaving[c]) begin
            context_busy[c] <= 1'b0;
          end
          context_held[c] <= unsubtracted_ready[c] && take_record;
          context_position[c] <= context_position[c] + 8'sd1;
          context_invalid[c] <= context_invalid[c] || !valid_now;
          if (in_span[c]) begin
            if (edge_running[8]) begin
              context_sum[c] <= context_sum[c] + 23'($signed(edge_residual[8]));
            end
            context_truncated[c] <= context_truncated[c] || !edge_running[8];
            context_saturated[c] <= context_saturated[c] || (edge_running[8] && tail_saturated);
          end
          // the next peak cuts the window before its rise
          if (decision_valid && latest == 1'(c) && decision_distance != DISTANCE_NONE) begin
            if (cut_end < 7'(context_end[c])) begin
              context_end[c] <= 6'(cut_end);
            end
            if (cut_end < 7'(post)) begin
              context_late[c] <= 1'b1;
            end
          end
          if (fine_valid && latest == 1'(c)) begin
            context_fine[c] <= fine;
          end
        end
      end
      if (decision_valid) begin
        latest <= new_context;
      end
    end
  end

  // own corrections add up in the record, the measured sum joins them at the end
  assign own_next = record_own[own_slot] + 20'(own_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy <= '0;
      for (int r = 0; r < 3; r++) begin
        record_span[r] <= '0;
        record_own[r] <= '0;
        record_amplitude[r] <= '0;
        record_fine[r] <= '0;
      end
      record_early <= '0;
      record_late <= '0;
      record_saturated <= '0;
      record_truncated <= '0;
      record_invalid <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (decision_valid && decision_subtract && decision_slot == 2'(r)) begin
          record_busy[r] <= 1'b1;
          record_own[r] <= '0;
          record_invalid[r] <= !valid_now;
        end else begin
          if (take_record && record_index == 2'(r)) begin
            record_busy[r] <= 1'b0;
          end
          record_invalid[r] <= record_invalid[r] || !valid_now;
          if (own_valid && own_slot == 2'(r)) begin
            record_own[r] <= own_next;
          end
        end
        for (int c = 0; c < 2; c++) begin
          if (transfer[c] && context_slot[c] == 2'(r)) begin
            record_span[r] <= context_sum[c];
            record_amplitude[r] <= context_amplitude[c];
            record_fine[r] <= context_fine[c];
            record_early[r] <= context_early[c];
            record_late[r] <= context_late[c];
            record_saturated[r] <= context_saturated[c];
            record_truncated[r] <= context_truncated[c];
            record_invalid[r] <= record_invalid[r] || context_invalid[c] || !valid_now;
          end
        end
      end
    end
  end

  // The peak's time is not kept: a record leaves a fixed number of cycles
  // after its peak, post + 22 after it for a subtracted one and end + 22 for
  // another, one more when it was held back.
  assign take_offset = take_record ? 7'(post) + 7'd22 : 7'(context_end[context_index]) + 7'd22 + 7'(context_held[context_index]);

  assign span_taken = take_record ? record_span[record_index] : context_sum[context_index];
  assign own_taken = take_record ? record_own[record_index] : 20'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_sum <= '0;
      final_hit <= '0;
    end else begin
      final_valid <= take_record || take_context;
      final_hit.time_coarse <= time_now - TIME_BITS'(take_offset);
      final_hit.charge <= '0;
      final_sum <= 24'(span_taken) + 24'(own_taken);
      if (take_record) begin
        final_hit.time_fine <= record_fine[record_index];
        final_hit.amplitude <= record_amplitude[record_index];
        final_hit.overlap_early <= record_early[record_index];
        final_hit.overlap_late <= record_late[record_index];
        final_hit.flag_saturated <= record_saturated[record_index];
        final_hit.flag_third_template <= 1'b0;
        final_hit.flag_window_truncated <= record_truncated[record_index];
        final_hit.flag_template_invalid <= record_invalid[record_index] || !valid_now;
      end else begin
        final_hit.time_fine <= context_fine[context_index];
        final_hit.amplitude <= context_amplitude[context_index];
        final_hit.overlap_early <= context_early[context_index];
        final_hit.overlap_late <= context_late[context_index];
        final_hit.flag_saturated <= context_saturated[context_index];
        final_hit.flag_third_template <= 1'b1;
        final_hit.flag_window_truncated <= context_truncated[context_index];
        final_hit.flag_template_invalid <= context_invalid[context_index] || !valid_now;
      end
    end
  end

  charge_float u_charge_float (
    .charge(final_sum),
    .packed_float(charge_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit <= '0;
    end else begin
      hit_valid <= final_valid;
      hit <= final_hit;
      hit.charge <= charge_word;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid |-> !context_busy[new_context] || leaving[new_context])
    else $error("no free measuring context for a new peak");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(unsubtracted_ready[0] && unsubtracted_ready[1]))
    else $error("two unsubtracted records ready in one cycle");
`endif

endmodule

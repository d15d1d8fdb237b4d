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
  input  logic [2:0][11:0] slot_amplitude,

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
  localparam int OUTPUT_AGE = 24;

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
  logic [1:0] context_closing;
  logic [1:0] context_closed;
  logic latest;

  // records of subtracted pulses, one per template slot
  logic [2:0] record_busy;
  logic signed [23:0] record_sum [3];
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

  logic signed [23:0] own_add [3];
  logic signed [23:0] span_add [3];

  // record taken, then charge rounded, then output
  typedef struct packed {
    logic [5:0] time_fine;
    logic [11:0] amplitude;
    logic overlap_early;
    logic overlap_late;
    logic flag_saturated;
    logic flag_third_template;
    logic flag_window_truncated;
    logic flag_template_invalid;
  } record_fields_t;

  logic signed [23:0] taken_sum;
  logic [6:0] taken_delay;
  record_fields_t taken_fields;
  logic final_valid;
  logic signed [23:0] final_sum;
  logic [6:0] final_delay;
  record_fields_t final_fields;
  logic round_valid;
  logic [6:0] round_delay;
  record_fields_t round_fields;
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
    assign transfer[c] = context_busy[c] && context_subtract[c] && context_closing[c];
    assign unsubtracted_ready[c] = context_busy[c] && !context_subtract[c] && (context_held[c] || context_closed[c]);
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
      context_closing <= '0;
      context_closed <= '0;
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
          context_closing[c] <= 1'b0;
          context_closed[c] <= 1'b0;
        end else if (context_busy[c]) begin
          if (leaving[c]) begin
            context_busy[c] <= 1'b0;
          end
          context_held[c] <= unsubtracted_ready[c] && take_record;
          // A cut end lies at least three samples ahead of the position, so
          // these flags can be taken a cycle early from the end as it stands.
          context_closing[c] <= context_position[c] == $signed({2'b00, context_end[c]});
          context_closed[c] <= context_closing[c];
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

  // own corrections and the measured sum add up in the record
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      own_add[r] = own_valid && own_slot == 2'(r) ? 24'(own_value) : 24'sd0;
      span_add[r] = 24'sd0;
      for (int c = 0; c < 2; c++) begin
        if (transfer[c] && context_slot[c] == 2'(r)) begin
          span_add[r] = 24'(context_sum[c]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy <= '0;
      for (int r = 0; r < 3; r++) begin
        record_sum[r] <= '0;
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
          record_sum[r] <= '0;
          record_invalid[r] <= !valid_now;
        end else begin
          if (take_record && record_index == 2'(r)) begin
            record_busy[r] <= 1'b0;
          end
          record_sum[r] <= record_sum[r] + own_add[r] + span_add[r];
          record_invalid[r] <= record_invalid[r] || !valid_now;
        end
        for (int c = 0; c < 2; c++) begin
          if (transfer[c] && context_slot[c] == 2'(r)) begin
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

  // record taken this cycle
  always_comb begin
    taken_sum = 24'(context_sum[context_index]);
    taken_delay = 7'(context_end[context_index]) + 7'(context_held[context_index]);
    taken_fields.time_fine = context_fine[context_index];
    taken_fields.amplitude = context_amplitude[context_index];
    taken_fields.overlap_early = context_early[context_index];
    taken_fields.overlap_late = context_late[context_index];
    taken_fields.flag_saturated = context_saturated[context_index];
    taken_fields.flag_third_template = 1'b1;
    taken_fields.flag_window_truncated = context_truncated[context_index];
    taken_fields.flag_template_invalid = context_invalid[context_index] || !valid_now;
    for (int r = 0; r < 3; r++) begin
      if (take_record && record_index == 2'(r)) begin
        taken_sum = record_sum[r];
        taken_delay = 7'(post);
        taken_fields.time_fine = record_fine[r];
        taken_fields.amplitude = slot_amplitude[r];
        taken_fields.overlap_early = record_early[r];
        taken_fields.overlap_late = record_late[r];
        taken_fields.flag_saturated = record_saturated[r];
        taken_fields.flag_third_template = 1'b0;
        taken_fields.flag_window_truncated = record_truncated[r];
        taken_fields.flag_template_invalid = record_invalid[r] || !valid_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_sum <= '0;
      final_delay <= '0;
      final_fields <= '0;
      round_valid <= 1'b0;
      round_delay <= '0;
      round_fields <= '0;
    end else begin
      final_valid <= take_record || take_context;
      final_sum <= taken_sum;
      final_delay <= taken_delay;
      final_fields <= taken_fields;
      round_valid <= final_valid;
      round_delay <= final_delay;
      round_fields <= final_fields;
    end
  end

  charge_float u_charge_float (
    .clk(clk),
    .rst_n(rst_n),
    .charge(final_sum),
    .packed_float(charge_word)
  );

  // The peak's time is not kept. A record leaves the output stage post + 24
  // cycles after a subtracted peak and end + 24 after another, one more when
  // it was held back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit <= '0;
    end else begin
      hit_valid <= round_valid;
      hit.time_coarse <= time_now - TIME_BITS'(round_delay) - TIME_BITS'(OUTPUT_AGE);
      hit.time_fine <= round_fields.time_fine;
      hit.charge <= charge_word;
      hit.amplitude <= round_fields.amplitude;
      hit.overlap_early <= round_fields.overlap_early;
      hit.overlap_late <= round_fields.overlap_late;
      hit.flag_saturated <= round_fields.flag_saturated;
      hit.flag_third_template <= round_fields.flag_third_template;
      hit.flag_window_truncated <= round_fields.flag_window_truncated;
      hit.flag_template_invalid <= round_fields.flag_template_invalid;
    end
  end

`ifndef SYNTHESIS
  // The contexts start at random, so nothing is judged until reset has acted
  // once. rst_n itself may start high before the group reset reaches it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decision_valid |-> !context_busy[new_context] || leaving[new_context])
    else $error("no free measuring context for a new peak");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(unsubtracted_ready[0] && unsubtracted_ready[1]))
    else $error("two unsubtracted records ready in one cycle");
`endif

endmodule

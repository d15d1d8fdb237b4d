module peak_finder
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic signed [15:0] left,
  input  logic signed [15:0] centre,
  input  logic signed [15:0] right,
  input  logic [2:0] running,
  input  logic [11:0] peak_threshold,
  input  logic [2:0] slot_active,

  output logic decision_valid,
  output logic decision_subtract,
  output logic [1:0] decision_slot,
  output logic [11:0] decision_amplitude,
  output logic [1:0] decision_phase,
  output logic [6:0] decision_distance
);

  localparam logic [6:0] DEAD_TIME = 7'd6;
  localparam logic [6:0] DISTANCE_MAX = 7'd127;

  logic [6:0] since_last;
  logic is_peak;
  logic [1:0] active_count;
  logic [1:0] free_slot;
  logic signed [18:0] low_test;
  logic signed [18:0] high_test;
  logic [1:0] phase;

  // local maximum above threshold
  assign is_peak = &running
                && centre > $signed({4'd0, peak_threshold})
                && centre > left
                && centre >= right
                && since_last >= DEAD_TIME;

  // admission and slot
  assign active_count = 2'(slot_active[0]) + 2'(slot_active[1]) + 2'(slot_active[2]);

  always_comb begin
    free_slot = 2'd0;
    for (int i = 2; i >= 0; i--) begin
      if (!slot_active[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  // phase from the neighbours: 2D + C and 2D - C written out, so that each
  // test is one carry-save sum and one compare
  assign low_test = 19'(right) + 19'(centre) + 19'(centre) - 19'(left) - 19'(left) - 19'(left);
  assign high_test = 19'(right) + 19'(right) + 19'(right) - 19'(left) - 19'(centre) - 19'(centre);

  always_comb begin
    if (low_test < 0) begin
      phase = 2'd0;
    end else if (right < left) begin
      phase = 2'd1;
    end else if (high_test < 0) begin
      phase = 2'd2;
    end else begin
      phase = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last <= DISTANCE_MAX;
      decision_valid <= 1'b0;
      decision_subtract <= 1'b0;
      decision_slot <= '0;
      decision_amplitude <= '0;
      decision_phase <= '0;
      decision_distance <= '0;
    end else begin
      if (is_peak) begin
        since_last <= 7'd1;
      end else if (since_last != DISTANCE_MAX) begin
        since_last <= since_last + 7'd1;
      end
      decision_valid <= is_peak;
      decision_subtract <= is_peak && active_count != 2'd3;
      decision_slot <= free_slot;
      decision_amplitude <= centre > 16'sd4095 ? 12'd4095 : centre[11:0];
      decision_phase <= phase;
      decision_distance <= since_last;
    end
  end

endmodule

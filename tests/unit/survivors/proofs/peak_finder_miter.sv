module peak_finder_miter
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic signed [15:0] left,
  input  logic signed [15:0] centre,
  input  logic signed [15:0] right,
  input  logic [2:0] running,
  input  logic [11:0] peak_threshold,
  input  logic [2:0] slot_active
);

  logic [25:0] gold_out;
  logic [25:0] gate_out;

  peak_finder gold (
    .clk, .rst_n, .left, .centre, .right, .running, .peak_threshold, .slot_active,
    .decision_valid(gold_out[25]), .decision_subtract(gold_out[24]), .decision_slot(gold_out[23:22]),
    .decision_amplitude(gold_out[21:10]), .decision_phase(gold_out[9:8]), .decision_distance(gold_out[6:0])
  );

  peak_finder_mutant gate (
    .clk, .rst_n, .left, .centre, .right, .running, .peak_threshold, .slot_active,
    .decision_valid(gate_out[25]), .decision_subtract(gate_out[24]), .decision_slot(gate_out[23:22]),
    .decision_amplitude(gate_out[21:10]), .decision_phase(gate_out[9:8]), .decision_distance(gate_out[6:0])
  );

  assign gold_out[7] = 1'b0;
  assign gate_out[7] = 1'b0;

  // reset in the first cycle, then any input sequence
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (gold_out == gate_out);
      assert (gold.since_last == gate.since_last);
    end
  end

endmodule

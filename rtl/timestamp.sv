module timestamp
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [TIME_BITS-1:0] now,
  output logic [GROUPS*TIME_BITS-1:0] group_time
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // each group gets its own counter, placed above the group, so ts_time
  // leaves a flop next to the partition pins and still equals now
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [TIME_BITS-1:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign group_time[g*TIME_BITS +: TIME_BITS] = count;
  end

endmodule

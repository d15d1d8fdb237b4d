`timescale 1ns / 1ps

// Stands in for one RM_IHPSG13_1P_64x64_c2_bm_bist, with the pins of the
// macro, and holds one cell at a fixed value whatever is written to it.
module sram_stuck_1p_64x64 #(
  parameter int STUCK_WORD = 37,
  parameter int STUCK_BIT = 21,
  parameter logic STUCK_VALUE = 1'b0
) (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [5:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [5:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // BIST pins take over the port while A_BIST_EN is high
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  reg [63:0] cells [0:63];
  reg [63:0] read_data;
  reg [63:0] stored;

  // a write with the read enable also high passes the new word through
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      stored = (cells[address] & ~mask) | (data & mask);
      if (address == STUCK_WORD)
        stored[STUCK_BIT] = STUCK_VALUE;
      cells[address] <= stored;
      if (read === 1'b1)
        read_data <= stored;
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= cells[address];
    end
  end

  assign A_DOUT = read_data;

endmodule

module sram_2p_256x32 (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] wdata,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] rdata,
  input  logic write_port_read = 1'b0,
  output logic [31:0] write_port_rdata,
  input  logic bist_en,
  input  logic bist_port,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic bist_a;
  logic bist_b;

  // port a writes, or reads write_addr in a cycle without a write; port b
  // reads; bist works one port at a time
  assign bist_a = bist_enable & ~bist_port;
  assign bist_b = bist_enable & bist_port;
  assign rdata = dout_b;
  assign write_port_rdata = dout_a;
  assign bist_rdata = bist_port ? dout_b : dout_a;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable | write_port_read),
    .A_WEN(write_enable),
    .A_REN(write_port_read & ~write_enable),
    .A_ADDR(write_addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout_a),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_a),
    .A_BIST_WEN(bist_a & bist_write),
    .A_BIST_REN(bist_a & ~bist_write),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout_b),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_b),
    .B_BIST_WEN(bist_b & bist_write),
    .B_BIST_REN(bist_b & ~bist_write),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_wdata),
    .B_BIST_BM({32{1'b1}})
  );

endmodule

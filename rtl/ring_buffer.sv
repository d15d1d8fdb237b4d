module ring_buffer (
  input  logic clk,

  input  logic [7:0] write_addr,
  input  logic [29:0] write_word,

  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [29:0] read_word,

  input  logic bist_en,
  input  logic bist_port,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  // bits 31 and 30 are written 0 and only BIST reads them
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] port_data;
  // verilator lint_on UNUSEDSIGNAL
  // the write port reads only in the hit buffer
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_port_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] bist_port_data;

  sram_2p_256x32 u_sram (
    .clk(clk),
    .write_enable(1'b1),
    .write_addr(write_addr),
    .wdata({2'b00, write_word}),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .rdata(port_data),
    .write_port_read(1'b0),
    .write_port_rdata(write_port_data),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_port_data)
  );

  // read data flops at the macro pins
  always_ff @(posedge clk) begin
    read_word <= port_data[29:0];
    bist_rdata <= bist_port_data;
  end

endmodule

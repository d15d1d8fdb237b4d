module bist_standin
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic bist_en,
  input  logic bist_geom,
  input  logic bist_port,
  input  logic [1:0] bist_op,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_clear,
  input  logic [GROUP_MEMS-1:0] fault,
  output logic [GROUP_MEMS-1:0] bist_pass
);

  logic geom_q;
  logic port_q;
  logic [1:0] op_q;
  logic [7:0] addr_q;
  logic data_q;
  logic bist_mode;
  logic clear_q;
  logic read_delayed;
  logic read_compare;
  logic data_delayed;
  logic data_compare;
  logic geom_delayed;
  logic geom_compare;
  logic [GROUP_MEMS-1:0][63:0] rdata;
  logic [GROUP_MEMS-1:0][63:0] rdata_captured;
  logic [GROUP_MEMS-1:0][63:0] expected;

  // inputs are registered at the group boundary
  always_ff @(posedge clk) begin
    bist_mode <= bist_en;
    geom_q <= bist_geom;
    port_q <= bist_port;
    op_q <= bist_op;
    addr_q <= bist_addr;
    data_q <= bist_data;
    clear_q <= bist_clear;
  end

  for (genvar strip = 0; strip < STRIPS; strip++) begin : template_memory
    sram_1p_64x64 u_memory (
      .clk(clk),
      .enable(1'b0),
      .write(1'b0),
      .addr(6'd0),
      .wdata(64'd0),
      .rdata(rdata[strip]),
      .bist_en(bist_mode),
      .bist_enable((op_q != BIST_IDLE) && !geom_q),
      .bist_write(op_q == BIST_WRITE),
      .bist_addr(addr_q[5:0]),
      .bist_wdata({64{data_q}})
    );
  end

  for (genvar ring = 0; ring < RINGS; ring++) begin : ring_memory
    logic [31:0] unused_rdata;

    sram_2p_256x32 u_memory (
      .clk(clk),
      .write_enable(1'b0),
      .write_addr(8'd0),
      .wdata(32'd0),
      .read_enable(1'b0),
      .read_addr(8'd0),
      .rdata(unused_rdata),
      .bist_en(bist_mode),
      .bist_port(port_q),
      .bist_enable((op_q != BIST_IDLE) && geom_q),
      .bist_write(op_q == BIST_WRITE),
      .bist_addr(addr_q),
      .bist_wdata({32{data_q}}),
      .bist_rdata(rdata[STRIPS + ring][31:0])
    );

    assign rdata[STRIPS + ring][63:32] = 32'd0;
  end

  for (genvar memory = 0; memory < GROUP_MEMS; memory++) begin : expect_data
    if (memory < STRIPS) begin : template_word
      assign expected[memory] = {64{data_compare}};
    end else begin : ring_word
      assign expected[memory] = {32'd0, {32{data_compare}}};
    end
  end

  // compare two cycles after the operation reached the macro
  always_ff @(posedge clk) begin
    read_delayed <= (op_q == BIST_READ);
    read_compare <= read_delayed;
    data_delayed <= data_q;
    data_compare <= data_delayed;
    geom_delayed <= geom_q;
    geom_compare <= geom_delayed;
    for (int memory = 0; memory < GROUP_MEMS; memory++) begin
      rdata_captured[memory] <= rdata[memory] ^ {63'd0, fault[memory]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      bist_pass <= '1;
    end else if (read_compare) begin
      for (int memory = 0; memory < GROUP_MEMS; memory++) begin
        if (((memory >= STRIPS) == geom_compare) && (rdata_captured[memory] != expected[memory])) begin
          bist_pass[memory] <= 1'b0;
        end
      end
    end
  end

endmodule

module group_bist
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bist_en,
  input  logic bist_geom,
  input  logic bist_port,
  input  logic [1:0] bist_op,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_clear,
  output logic [GROUP_MEMS-1:0] bist_pass,

  output logic [STRIPS-1:0] tpl_enable,
  output logic [STRIPS-1:0] tpl_write,
  output logic [STRIPS-1:0][5:0] tpl_addr,
  output logic [STRIPS-1:0][63:0] tpl_wdata,
  input  logic [STRIPS-1:0][63:0] tpl_rdata,

  output logic [RINGS-1:0] ring_enable,
  output logic [RINGS-1:0] ring_port,
  output logic [RINGS-1:0] ring_write,
  output logic [RINGS-1:0][7:0] ring_addr,
  output logic [RINGS-1:0][31:0] ring_wdata,
  input  logic [RINGS-1:0][31:0] ring_rdata
);

  logic geom;
  logic port;
  logic [1:0] op;
  logic [7:0] addr;
  logic data;
  logic clear;

  logic [2:0] read_tpl;
  logic [2:0] read_ring;
  logic [2:0] expect_data;
  logic [GROUP_MEMS-1:0] mismatch;
  logic [GROUP_MEMS-1:0] mismatch_q;
  logic access;

  // broadcast operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom <= 1'b0;
      port <= 1'b0;
      op <= BIST_IDLE;
      addr <= '0;
      data <= 1'b0;
      clear <= 1'b0;
    end else begin
      geom <= bist_geom;
      port <= bist_port;
      op <= bist_op;
      addr <= bist_addr;
      data <= bist_data;
      clear <= bist_clear;
    end
  end

  assign access = bist_en && (op == BIST_WRITE || op == BIST_READ);

  // Each memory takes the operation from flops of its own, placed at its
  // pins, because one flop could not reach the BIST pins of every macro in
  // the column within a cycle.
  for (genvar s = 0; s < STRIPS; s++) begin : template_memory
    logic enable;
    logic write;
    logic [5:0] address;
    logic background;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        address <= '0;
        background <= 1'b0;
      end else begin
        enable <= access && !geom;
        write <= op == BIST_WRITE;
        address <= addr[5:0];
        background <= data;
      end
    end

    assign tpl_enable[s] = enable;
    assign tpl_write[s] = write;
    assign tpl_addr[s] = address;
    assign tpl_wdata[s] = {64{background}};
  end

  for (genvar r = 0; r < RINGS; r++) begin : ring_memory
    logic enable;
    logic port_b;
    logic write;
    logic [7:0] address;
    logic background;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        port_b <= 1'b0;
        write <= 1'b0;
        address <= '0;
        background <= 1'b0;
      end else begin
        enable <= access && geom;
        port_b <= port;
        write <= op == BIST_WRITE;
        address <= addr;
        background <= data;
      end
    end

    assign ring_enable[r] = enable;
    assign ring_port[r] = port_b;
    assign ring_write[r] = write;
    assign ring_addr[r] = address;
    assign ring_wdata[r] = {32{background}};
  end

  // A read reaches the read-data flops three cycles after the registered
  // operation: the memory's own flops, the macro, then its output flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tpl <= '0;
      read_ring <= '0;
      expect_data <= '0;
    end else begin
      read_tpl <= {read_tpl[1:0], access && !geom && op == BIST_READ};
      read_ring <= {read_ring[1:0], access && geom && op == BIST_READ};
      expect_data <= {expect_data[1:0], data};
    end
  end

  // compare against the background, registered beside each memory
  for (genvar s = 0; s < STRIPS; s++) begin : g_tpl_check
    assign mismatch[s] = read_tpl[2] && (expect_data[2] ? !(&tpl_rdata[s]) : |tpl_rdata[s]);
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ring_check
    assign mismatch[STRIPS + r] = read_ring[2] && (expect_data[2] ? !(&ring_rdata[r]) : |ring_rdata[r]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= mismatch;
    end
  end

  // sticky pass flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pass <= '0;
    end else if (clear) begin
      bist_pass <= '1;
    end else begin
      bist_pass <= bist_pass & ~mismatch_q;
    end
  end

endmodule

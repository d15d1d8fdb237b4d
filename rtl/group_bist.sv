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

  output logic tpl_enable,
  output logic tpl_write,
  output logic [5:0] tpl_addr,
  output logic [63:0] tpl_wdata,
  input  logic [STRIPS-1:0][63:0] tpl_rdata,

  output logic ring_enable,
  output logic ring_port,
  output logic ring_write,
  output logic [7:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic [RINGS-1:0][31:0] ring_rdata
);

  logic geom;
  logic port;
  logic [1:0] op;
  logic [7:0] addr;
  logic data;
  logic clear;

  logic [1:0] read_tpl;
  logic [1:0] read_ring;
  logic [1:0] expect_data;
  logic [GROUP_MEMS-1:0] mismatch;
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

  assign tpl_enable = access && !geom;
  assign tpl_write = op == BIST_WRITE;
  assign tpl_addr = addr[5:0];
  assign tpl_wdata = {64{data}};

  assign ring_enable = access && geom;
  assign ring_port = port;
  assign ring_write = op == BIST_WRITE;
  assign ring_addr = addr;
  assign ring_wdata = {32{data}};

  // Read data reaches the pin flops two cycles after the registered
  // operation, so the expected background trails it by two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tpl <= '0;
      read_ring <= '0;
      expect_data <= '0;
    end else begin
      read_tpl <= {read_tpl[0], tpl_enable && op == BIST_READ};
      read_ring <= {read_ring[0], ring_enable && op == BIST_READ};
      expect_data <= {expect_data[0], data};
    end
  end

  // compare against the background
  for (genvar s = 0; s < STRIPS; s++) begin : g_tpl_check
    assign mismatch[s] = read_tpl[1] && (expect_data[1] ? !(&tpl_rdata[s]) : |tpl_rdata[s]);
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ring_check
    assign mismatch[STRIPS + r] = read_ring[1] && (expect_data[1] ? !(&ring_rdata[r]) : |ring_rdata[r]);
  end

  // sticky pass flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pass <= '0;
    end else if (clear) begin
      bist_pass <= '1;
    end else begin
      bist_pass <= bist_pass & ~mismatch;
    end
  end

endmodule

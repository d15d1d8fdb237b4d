module fex_strip
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [TIME_BITS-1:0] sample_time,
  input  strip_cfg_t cfg,

  input  logic tpl_req,
  input  logic [5:0] tpl_addr,
  input  logic [63:0] tpl_data,
  output logic tpl_ack,

  output logic hit_valid,
  output strip_hit_t hit,

  output logic [SAMPLE_BITS-1:0] raw_sample,
  output raw_flags_t raw_flags,
  output logic [TIME_BITS-1:0] raw_time,

  input  logic bist_en,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  raw_flags_t flags;
  logic [63:0] template_data;

  assign flags.enabled = cfg.enable;
  assign flags.over_threshold = sample > cfg.peak_threshold;
  assign flags.saturated = sample == '1;

  // raw outputs one cycle after the sample, as the strip gives them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_sample <= '0;
      raw_time <= '0;
      raw_flags <= '0;
    end else begin
      raw_sample <= sample;
      raw_time <= sample_time;
      raw_flags <= flags;
    end
  end

  // a sample with bit 11 set stands for a pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit <= '0;
    end else begin
      hit_valid <= cfg.enable && sample[11];
      hit <= '0;
      hit.time_coarse <= sample_time;
      hit.amplitude <= sample;
    end
  end

  // template memory, written in the first cycle of a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_ack <= 1'b0;
    end else begin
      tpl_ack <= tpl_req;
    end
  end

  sram_1p_64x64 u_template (
    .clk(clk),
    .enable(tpl_req),
    .write(1'b1),
    .addr(tpl_addr),
    .wdata(tpl_data),
    .rdata(template_data),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  always_ff @(posedge clk) begin
    bist_rdata <= template_data;
  end

endmodule

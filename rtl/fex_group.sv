module fex_group
  import noatak_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  input  logic [SAMPLE_BITS*STRIPS-1:0] adc_data,
  input  logic [TIME_BITS-1:0] ts_time,

  input  logic [STRIP_CFG_BITS*STRIPS-1:0] cfg_strip,

  input  logic tpl_req,
  input  logic [1:0] tpl_strip,
  input  logic [5:0] tpl_addr,
  input  logic [63:0] tpl_data,
  output logic tpl_ack,

  input  logic raw_req_valid,
  input  logic raw_req_ring,
  input  logic [TIME_BITS-1:0] raw_req_time,
  input  logic [4:0] raw_req_len,
  output logic raw_req_ready,
  output logic raw_word_valid,
  output logic [29:0] raw_word_data,
  output logic raw_word_ok,
  output logic raw_word_last,

  output logic hit_valid,
  output logic [GROUP_HIT_BITS-1:0] hit_data,
  output logic hit_lost,

  input  logic bist_en,
  input  logic bist_geom,
  input  logic bist_port,
  input  logic [1:0] bist_op,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_clear,
  output logic [GROUP_MEMS-1:0] bist_pass,

  input  logic test_mode,
  input  logic test_scan_en,
  input  logic [SCAN_GROUP-1:0] test_scan_in,
  output logic [SCAN_GROUP-1:0] test_scan_out
);

  logic [STRIPS-1:0][SAMPLE_BITS-1:0] sample;
  logic [TIME_BITS-1:0] sample_time;
  strip_cfg_t [STRIPS-1:0] cfg;

  logic bist_mode;

  logic tpl_req_q;
  logic [1:0] tpl_strip_q;
  logic [5:0] tpl_addr_q;
  logic [63:0] tpl_data_q;
  logic tpl_done;
  logic [STRIPS-1:0] strip_tpl_req;
  logic [STRIPS-1:0] strip_tpl_ack;

  logic [STRIPS-1:0] strip_hit_valid;
  strip_hit_t [STRIPS-1:0] strip_hit;
  logic [STRIPS-1:0][SAMPLE_BITS-1:0] raw_sample;
  raw_flags_t [STRIPS-1:0] raw_flags;
  // Every strip gives the same raw_time. Only strip 0's is used.
  // verilator lint_off UNUSEDSIGNAL
  logic [STRIPS-1:0][TIME_BITS-1:0] raw_time;
  // verilator lint_on UNUSEDSIGNAL

  logic [RINGS-1:0] ring_read_enable;
  logic [7:0] ring_read_addr;
  logic [RINGS-1:0][29:0] ring_word;
  logic [RINGS-1:0][31:0] ring_bist_rdata;

  logic [STRIPS-1:0] tpl_bist_enable;
  logic [STRIPS-1:0] tpl_bist_write;
  logic [STRIPS-1:0][5:0] tpl_bist_addr;
  logic [STRIPS-1:0][63:0] tpl_bist_wdata;
  logic [STRIPS-1:0][63:0] tpl_bist_rdata;
  logic [RINGS-1:0] ring_bist_enable;
  logic [RINGS-1:0] ring_bist_port;
  logic [RINGS-1:0] ring_bist_write;
  logic [RINGS-1:0][7:0] ring_bist_addr;
  logic [RINGS-1:0][31:0] ring_bist_wdata;

  // input registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_time <= '0;
    end else begin
      sample <= adc_data;
      sample_time <= ts_time;
    end
  end

  assign cfg = cfg_strip;

  // BIST mode, registered at the pin like the other broadcast inputs. This
  // one flop selects the BIST port of every macro and tells each functional
  // reader that its memory is taken.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= bist_en;
    end
  end

  // template writes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tpl_req_q <= 1'b0;
      tpl_strip_q <= '0;
      tpl_addr_q <= '0;
      tpl_done <= 1'b0;
      tpl_ack <= 1'b0;
    end else begin
      tpl_req_q <= tpl_req;
      tpl_strip_q <= tpl_strip;
      tpl_addr_q <= tpl_addr;
      tpl_done <= tpl_req_q && (tpl_done || strip_tpl_ack != '0);
      tpl_ack <= strip_tpl_ack != '0;
    end
  end

  always_ff @(posedge clk_core) begin
    tpl_data_q <= tpl_data;
  end

  // The top holds tpl_req until it sees tpl_ack, two cycles after the
  // strip's acknowledge. The request is taken from the strip in the cycle of
  // that acknowledge and kept away until tpl_req falls.
  for (genvar s = 0; s < STRIPS; s++) begin : g_tpl_req
    assign strip_tpl_req[s] = tpl_req_q && tpl_strip_q == 2'(s) && !tpl_done && !strip_tpl_ack[s];
  end

  // strips
  for (genvar s = 0; s < STRIPS; s++) begin : strip
    fex_strip u_strip (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .sample(sample[s]),
      .sample_time(sample_time),
      .cfg(cfg[s]),
      .tpl_req(strip_tpl_req[s]),
      .tpl_addr(tpl_addr_q),
      .tpl_data(tpl_data_q),
      .tpl_ack(strip_tpl_ack[s]),
      .hit_valid(strip_hit_valid[s]),
      .hit(strip_hit[s]),
      .raw_sample(raw_sample[s]),
      .raw_flags(raw_flags[s]),
      .raw_time(raw_time[s]),
      .bist_en(bist_mode),
      .bist_enable(tpl_bist_enable[s]),
      .bist_write(tpl_bist_write[s]),
      .bist_addr(tpl_bist_addr[s]),
      .bist_wdata(tpl_bist_wdata[s]),
      .bist_rdata(tpl_bist_rdata[s])
    );
  end

  // ring buffers, one per strip pair, all addressed by the time of strip 0
  for (genvar r = 0; r < RINGS; r++) begin : ring
    localparam int EVEN = 2 * r;
    localparam int ODD = 2 * r + 1;

    logic [14:0] odd_half;

    // with an odd strip count the last ring has no odd strip and stores zeros
    if (ODD < STRIPS) begin : pair
      assign odd_half = {raw_flags[ODD], raw_sample[ODD]};
    end else begin : single
      assign odd_half = '0;
    end

    ring_buffer u_ring (
      .clk(clk_core),
      .write_addr(raw_time[0][7:0]),
      .write_word({raw_flags[EVEN], raw_sample[EVEN], odd_half}),
      .read_enable(ring_read_enable[r]),
      .read_addr(ring_read_addr),
      .read_word(ring_word[r]),
      .bist_en(bist_mode),
      .bist_port(ring_bist_port[r]),
      .bist_enable(ring_bist_enable[r]),
      .bist_write(ring_bist_write[r]),
      .bist_addr(ring_bist_addr[r]),
      .bist_wdata(ring_bist_wdata[r]),
      .bist_rdata(ring_bist_rdata[r])
    );
  end

  group_raw_port u_raw_port (
    .clk(clk_core),
    .rst_n(rst_n),
    .bist_en(bist_mode),
    .test_mode(test_mode),
    .write_time(raw_time[0]),
    .req_valid(raw_req_valid),
    .req_ring(raw_req_ring),
    .req_time(raw_req_time),
    .req_len(raw_req_len),
    .req_ready(raw_req_ready),
    .read_enable(ring_read_enable),
    .read_addr(ring_read_addr),
    .read_data(ring_word),
    .word_valid(raw_word_valid),
    .word_data(raw_word_data),
    .word_ok(raw_word_ok),
    .word_last(raw_word_last)
  );

  group_hit_merge u_hit_merge (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .strip_valid(strip_hit_valid),
    .strip_hit(strip_hit),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_lost(hit_lost)
  );

  group_bist u_bist (
    .clk(clk_core),
    .rst_n(rst_n),
    .bist_en(bist_mode),
    .bist_geom(bist_geom),
    .bist_port(bist_port),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_pass(bist_pass),
    .tpl_enable(tpl_bist_enable),
    .tpl_write(tpl_bist_write),
    .tpl_addr(tpl_bist_addr),
    .tpl_wdata(tpl_bist_wdata),
    .tpl_rdata(tpl_bist_rdata),
    .ring_enable(ring_bist_enable),
    .ring_port(ring_bist_port),
    .ring_write(ring_bist_write),
    .ring_addr(ring_bist_addr),
    .ring_wdata(ring_bist_wdata),
    .ring_rdata(ring_bist_rdata)
  );

  // scan chains are stitched during layout
  assign test_scan_out = '0;

endmodule

module fex_strip
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // registered sample and its time
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [TIME_BITS-1:0] sample_time,
  input  strip_cfg_t cfg,

  // template writes
  input  logic tpl_req,
  input  logic [5:0] tpl_addr,
  input  logic [63:0] tpl_data,
  output logic tpl_ack,

  // hit records, one-cycle strobes
  output logic hit_valid,
  output strip_hit_t hit,

  // samples and flags for the ring buffer, with their time
  output logic [SAMPLE_BITS-1:0] raw_sample,
  output raw_flags_t raw_flags,
  output logic [TIME_BITS-1:0] raw_time,

  // template memory bist
  input  logic bist_en,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  localparam int LINE_SLOTS = 18;
  localparam logic [6:0] DRAIN_CYCLES = 7'd127;

  logic strip_rst_n;

  // The group's rst_n loads only this synchronizer. The strip's own reset
  // tree then has a full cycle for release, which comes two cycles later.
  reset_sync u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(strip_rst_n)
  );

  // sample stage
  logic [SAMPLE_BITS-1:0] sample_held;
  logic [TIME_BITS-1:0] time_held;
  logic enable_held;
  logic valid_held;
  logic saturated_held;
  logic over_held;

  // corrected stage
  logic signed [12:0] corrected;
  logic corrected_running;
  logic corrected_saturated;

  // pulse path clock
  logic [6:0] drain;
  logic pulse_clock_enable;
  logic pulse_clk;

  logic signed [14:0] deconvolved;
  logic deconvolved_running;
  logic deconvolved_saturated;
  logic signed [2:0][15:0] window_residual;
  logic [2:0] window_running;
  logic signed [8:0][15:0] edge_residual;
  logic [8:1] edge_running;
  logic tail_saturated;
  logic [2:0] slot_active;
  logic [2:0][6:0] slot_age;
  logic [2:0][11:0] slot_amplitude;
  logic decision_valid;
  logic decision_subtract;
  logic [1:0] decision_slot;
  logic [11:0] decision_amplitude;
  logic [1:0] decision_phase;
  logic [6:0] decision_distance;
  logic own_valid;
  logic [1:0] own_slot;
  logic signed [15:0] own_value;
  logic [3:0] pre;
  logic [5:0] post;

  // The configuration is static while the strip runs. It is registered here
  // so that no path from the partition's input pins reaches the datapath.
  logic [11:0] pedestal;
  logic [2:0] baseline_shift;
  logic [11:0] baseline_threshold;
  logic [5:0] holdoff;
  logic [9:0] freeze_limit;
  logic [7:0] pz_k;
  logic [11:0] peak_threshold;
  logic [3:0] cf_fraction;
  logic config_changed;
  logic config_clk;

  // The copies keep loading cfg, and their gate opens only when cfg differs
  // from them, so they hold exactly the values they held on the free clock.
  assign config_changed = {cfg.pedestal, cfg.baseline_shift, cfg.baseline_threshold, cfg.holdoff, cfg.freeze_limit}
    != {pedestal, baseline_shift, baseline_threshold, holdoff, freeze_limit};

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_changed || !strip_rst_n),
    .test_enable(test_mode),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      pedestal <= '0;
      baseline_shift <= '0;
      baseline_threshold <= '0;
      holdoff <= '0;
      freeze_limit <= '0;
    end else begin
      pedestal <= cfg.pedestal;
      baseline_shift <= cfg.baseline_shift;
      baseline_threshold <= cfg.baseline_threshold;
      holdoff <= cfg.holdoff;
      freeze_limit <= cfg.freeze_limit;
    end
  end

  // the first sample after the gate opens has run' = 0, so a stale value here is never used
  always_ff @(posedge pulse_clk or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      pz_k <= '0;
      peak_threshold <= '0;
      cf_fraction <= '0;
      pre <= '0;
      post <= '0;
    end else begin
      pz_k <= cfg.pz_k;
      peak_threshold <= cfg.peak_threshold;
      cf_fraction <= cfg.cf_fraction;
      pre <= cfg.charge_pre > 4'd8 ? 4'd8 : cfg.charge_pre;
      post <= cfg.charge_post > 6'd55 ? 6'd55 : cfg.charge_post;
    end
  end

  always_ff @(posedge clk or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      sample_held <= '0;
      time_held <= '0;
      enable_held <= 1'b0;
      valid_held <= 1'b0;
      saturated_held <= 1'b0;
      corrected_running <= 1'b0;
      corrected_saturated <= 1'b0;
    end else begin
      sample_held <= sample;
      time_held <= sample_time;
      enable_held <= cfg.enable;
      valid_held <= cfg.template_valid;
      saturated_held <= sample == 12'hFFF;
      corrected_running <= enable_held && valid_held;
      corrected_saturated <= saturated_held;
    end
  end

  assign raw_sample = sample_held;
  assign raw_time = time_held;
  assign raw_flags.enabled = enable_held && valid_held;
  assign raw_flags.over_threshold = over_held;
  assign raw_flags.saturated = saturated_held;

  baseline_tracker u_baseline (
    .clk(clk),
    .rst_n(strip_rst_n),
    .test_mode(test_mode),
    .sample(sample),
    .sample_held(sample_held),
    .enable_held(enable_held),
    .pedestal(pedestal),
    .baseline_shift(baseline_shift),
    .baseline_threshold(baseline_threshold),
    .holdoff(holdoff),
    .freeze_limit(freeze_limit),
    .over_held(over_held),
    .corrected(corrected)
  );

  // The pulse path stops while no running sample is in it. The drain covers
  // the longest record and template after the last running sample. BIST
  // keeps it running for the read-data flops at the template memory. The
  // gate also opens in reset, because a reset that starts low in simulation
  // never falls and would otherwise leave the pulse path at its random start.
  always_ff @(posedge clk or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      drain <= '0;
    end else if (corrected_running) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 7'd0) begin
      drain <= drain - 7'd1;
    end
  end

  assign pulse_clock_enable = corrected_running || drain != 7'd0 || bist_en || !strip_rst_n;

  clock_gate u_pulse_gate (
    .clk(clk),
    .enable(pulse_clock_enable),
    .test_enable(test_mode),
    .gated_clk(pulse_clk)
  );

  pole_zero_filter u_pole_zero (
    .clk(pulse_clk),
    .rst_n(strip_rst_n),
    .corrected(corrected),
    .corrected_running(corrected_running),
    .corrected_saturated(corrected_saturated),
    .pz_k(pz_k),
    .deconvolved(deconvolved),
    .deconvolved_running(deconvolved_running),
    .deconvolved_saturated(deconvolved_saturated)
  );

  pulse_splitter #(
    .SLOTS(LINE_SLOTS)
  ) u_splitter (
    .clk(pulse_clk),
    .clk_free(clk),
    .rst_n(strip_rst_n),
    .test_mode(test_mode),
    .deconvolved(deconvolved),
    .deconvolved_running(deconvolved_running),
    .deconvolved_saturated(deconvolved_saturated),
    .decision_valid(decision_valid),
    .decision_subtract(decision_subtract),
    .decision_slot(decision_slot),
    .decision_amplitude(decision_amplitude),
    .decision_phase(decision_phase),
    .slot_active(slot_active),
    .slot_age(slot_age),
    .slot_amplitude(slot_amplitude),
    .post(post),
    .window_residual(window_residual),
    .window_running(window_running),
    .edge_residual(edge_residual),
    .edge_running(edge_running),
    .tail_saturated(tail_saturated),
    .own_valid(own_valid),
    .own_slot(own_slot),
    .own_value(own_value),
    .tpl_req(tpl_req),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(tpl_ack),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  peak_finder u_peak_finder (
    .clk(pulse_clk),
    .rst_n(strip_rst_n),
    .left(window_residual[2]),
    .centre(window_residual[1]),
    .right(window_residual[0]),
    .running(window_running),
    .peak_threshold(peak_threshold),
    .slot_active(slot_active),
    .decision_valid(decision_valid),
    .decision_subtract(decision_subtract),
    .decision_slot(decision_slot),
    .decision_amplitude(decision_amplitude),
    .decision_phase(decision_phase),
    .decision_distance(decision_distance)
  );

  feature_unit u_feature (
    .clk(pulse_clk),
    .rst_n(strip_rst_n),
    .decision_valid(decision_valid),
    .decision_subtract(decision_subtract),
    .decision_slot(decision_slot),
    .decision_amplitude(decision_amplitude),
    .decision_distance(decision_distance),
    .time_now(time_held),
    .slot_age(slot_age),
    .slot_amplitude(slot_amplitude),
    .pre(pre),
    .post(post),
    .cf_fraction(cf_fraction),
    .edge_residual(edge_residual),
    .edge_running(edge_running),
    .tail_saturated(tail_saturated),
    .valid_now(valid_held),
    .own_valid(own_valid),
    .own_slot(own_slot),
    .own_value(own_value),
    .hit_valid(hit_valid),
    .hit(hit)
  );

endmodule

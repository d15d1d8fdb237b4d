module cfg_regs
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic access_valid,
  input  logic access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  input  logic groups_up,
  input  logic group_reset,
  input  logic bist_mode,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [GROUPS*GROUP_MEMS+TOP_MEMS-1:0] bist_pass,

  output logic run,
  output logic [8:0] trig_pre,
  output logic [9:0] trig_post,
  output logic [7:0] raw_pre,
  output logic [4:0] raw_len,
  output logic [RING_BUFFERS-1:0] raw_mask,

  output logic [CHANNELS*STRIP_CFG_BITS-1:0] cfg_strip,
  output logic [GROUPS-1:0] tpl_req,
  output logic [1:0] tpl_strip,
  output logic [5:0] tpl_addr,
  output logic [63:0] tpl_data,
  input  logic [GROUPS-1:0] tpl_ack,

  input  logic [3:0] lost_count,
  input  logic trigger_dropped,
  input  logic hit_written,
  input  logic trigger_accepted
);

  localparam logic [31:0] ID_VALUE = 32'h4E464558;

  // TPL_ADDR keeps the word in 5:0, the strip from bit 6 and the group in 9:8
  localparam int STRIP_FIELD = STRIPS > 2 ? 2 : 1;
  localparam logic [9:0] TPL_ADDR_KEPT = 10'h33F | 10'(((1 << STRIP_FIELD) - 1) << 6);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_TRIG_WINDOW = 12'h003;
  localparam logic [11:0] ADDR_RAW_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_TPL_ADDR = 12'h005;
  localparam logic [11:0] ADDR_TPL_DATA_LOW = 12'h006;
  localparam logic [11:0] ADDR_TPL_DATA_HIGH = 12'h007;
  localparam logic [11:0] ADDR_TPL_VALID = 12'h008;
  localparam logic [11:0] ADDR_LOST_HITS = 12'h009;
  localparam logic [11:0] ADDR_DROPPED_TRIGGERS = 12'h00A;
  localparam logic [11:0] ADDR_HITS_WRITTEN = 12'h00B;
  localparam logic [11:0] ADDR_TRIGGERS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_PASS = 12'h00D;

  logic waiting;
  logic settling;
  logic relaying;
  logic requested;
  logic blocked;
  logic perform;
  logic write_enable;
  logic read_enable;
  logic tpl_select;
  logic tpl_busy;
  logic tpl_start;
  logic tpl_cancel;
  logic clear_counters;
  logic misc_write;
  logic misc_clk;
  logic [9:0] tpl_address;
  logic [31:0] tpl_data_low;
  logic [31:0] tpl_data_high;
  logic [CHANNELS-1:0] tpl_valid;
  logic [31:0] lost_hits;
  logic [31:0] dropped_triggers;
  logic [31:0] hits_written;
  logic [31:0] triggers;
  logic [31:0] misc_rdata;
  logic [31:0] misc_read;
  logic bank_read_enable;
  logic bank_write_enable;
  logic [CHANNELS-1:0] channel_hit;
  logic [GROUPS-1:0][31:0] bank_read;
  logic [31:0] bank_rdata;

  function automatic logic [31:0] saturating_add(logic [31:0] value, logic [3:0] amount);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, amount};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // access sequencing: template registers wait while a template write is pending
  assign tpl_select = (access_addr == ADDR_TPL_ADDR) || (access_addr == ADDR_TPL_DATA_LOW) || (access_addr == ADDR_TPL_DATA_HIGH);
  assign tpl_busy = |tpl_req;
  assign requested = access_valid | waiting;
  assign blocked = access_write && tpl_select && tpl_busy;
  assign perform = requested && !blocked;
  assign write_enable = perform && access_write;
  assign read_enable = perform && !access_write;

  // Banks take an access one cycle late and register their read word in the
  // next, and the access is done one cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      settling <= 1'b0;
      relaying <= 1'b0;
      access_done <= 1'b0;
    end else begin
      waiting <= requested && blocked;
      settling <= perform;
      relaying <= settling;
      access_done <= relaying;
    end
  end

  // General configuration on a gated clock. The gate also opens in reset,
  // because a reset that starts low in simulation never falls and would
  // otherwise leave these flops at their random start.
  assign misc_write = write_enable && ((access_addr == ADDR_CTRL) || (access_addr == ADDR_TRIG_WINDOW) || (access_addr == ADDR_RAW_CONFIG) || tpl_select);

  clock_gate u_misc_gate (
    .clk(clk),
    .enable(misc_write || !rst_n),
    .test_enable(test_mode),
    .gated_clk(misc_clk)
  );

  always_ff @(posedge misc_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      trig_pre <= 9'd0;
      trig_post <= 10'd0;
      raw_pre <= 8'd0;
      raw_len <= 5'd0;
      raw_mask <= '0;
      tpl_address <= 10'd0;
      tpl_data_low <= 32'd0;
      tpl_data_high <= 32'd0;
    end else if (misc_write) begin
      case (access_addr)
        ADDR_CTRL: begin
          run <= access_wdata[0];
        end
        ADDR_TRIG_WINDOW: begin
          trig_pre <= access_wdata[8:0];
          trig_post <= access_wdata[25:16];
        end
        ADDR_RAW_CONFIG: begin
          raw_pre <= access_wdata[7:0];
          raw_len <= access_wdata[12:8];
          raw_mask <= access_wdata[16 +: RING_BUFFERS];
        end
        ADDR_TPL_ADDR: begin
          tpl_address <= access_wdata[9:0] & TPL_ADDR_KEPT;
        end
        ADDR_TPL_DATA_LOW: begin
          tpl_data_low <= access_wdata;
        end
        default: begin
          tpl_data_high <= access_wdata;
        end
      endcase
    end
  end

  assign tpl_strip = tpl_address[7:6];
  assign tpl_addr = tpl_address[5:0];
  assign tpl_data = {tpl_data_high, tpl_data_low};

  // template write requests
  assign tpl_start = write_enable && (access_addr == ADDR_TPL_DATA_HIGH) && int'(tpl_strip) < STRIPS;
  assign tpl_cancel = group_reset || bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_req <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        if (tpl_cancel) begin
          tpl_req[group] <= 1'b0;
        end else if (tpl_start && (tpl_address[9:8] == group[1:0])) begin
          tpl_req[group] <= 1'b1;
        end else if (tpl_ack[group]) begin
          tpl_req[group] <= 1'b0;
        end
      end
    end
  end

  // the hardware clear wins over a write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_valid <= '0;
    end else if (group_reset || bist_mode) begin
      tpl_valid <= '0;
    end else if (write_enable && (access_addr == ADDR_TPL_VALID)) begin
      tpl_valid <= access_wdata[CHANNELS-1:0];
    end
  end

  // counters, the clear wins over an increment in the same cycle
  assign clear_counters = write_enable && (access_addr == ADDR_CTRL) && access_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_hits <= 32'd0;
      dropped_triggers <= 32'd0;
      hits_written <= 32'd0;
      triggers <= 32'd0;
    end else if (clear_counters) begin
      lost_hits <= 32'd0;
      dropped_triggers <= 32'd0;
      hits_written <= 32'd0;
      triggers <= 32'd0;
    end else begin
      lost_hits <= saturating_add(lost_hits, lost_count);
      dropped_triggers <= saturating_add(dropped_triggers, {3'd0, trigger_dropped});
      hits_written <= saturating_add(hits_written, {3'd0, hit_written});
      triggers <= saturating_add(triggers, {3'd0, trigger_accepted});
    end
  end

  // general read data
  always_comb begin
    case (access_addr)
      ADDR_ID: misc_rdata = ID_VALUE;
      ADDR_CTRL: misc_rdata = {31'd0, run};
      ADDR_STATUS: misc_rdata = {28'd0, bist_fail, bist_done, tpl_busy, groups_up};
      ADDR_TRIG_WINDOW: misc_rdata = {6'd0, trig_post, 7'd0, trig_pre};
      ADDR_RAW_CONFIG: misc_rdata = {8'd0, 8'(raw_mask), 3'd0, raw_len, raw_pre};
      ADDR_TPL_ADDR: misc_rdata = {22'd0, tpl_address};
      ADDR_TPL_DATA_LOW: misc_rdata = tpl_data_low;
      ADDR_TPL_DATA_HIGH: misc_rdata = tpl_data_high;
      ADDR_TPL_VALID: misc_rdata = {{(32-CHANNELS){1'b0}}, tpl_valid};
      ADDR_LOST_HITS: misc_rdata = lost_hits;
      ADDR_DROPPED_TRIGGERS: misc_rdata = dropped_triggers;
      ADDR_HITS_WRITTEN: misc_rdata = hits_written;
      ADDR_TRIGGERS: misc_rdata = triggers;
      ADDR_BIST_PASS: misc_rdata = {{(32-GROUPS*GROUP_MEMS-TOP_MEMS){1'b0}}, bist_pass};
      default: misc_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      misc_read <= misc_rdata;
    end
  end

  // Bank addresses are never held back by a template write, so the bank
  // strobes come from access_valid directly and keep logic off the wires to
  // the banks.
  assign bank_write_enable = access_valid && access_write;
  assign bank_read_enable = access_valid && !access_write;

  for (genvar index = 0; index < CHANNELS; index++) begin : g_channel_hit
    assign channel_hit[index] = (access_addr[11:8] == 4'h1) && (access_addr[7:2] == 6'(index));
  end

  // One configuration bank per group, above its group. The strobe, channel
  // and word are registered in the bank and its read data leaves from a
  // register there, since the far banks are over 4 mm from the register port.
  // Write data comes straight from the port, which holds it for the whole
  // access.
  for (genvar group = 0; group < GROUPS; group++) begin : bank
    logic write_q;
    logic read_q;
    logic [STRIPS-1:0] select_q;
    logic [1:0] word_q;
    logic bank_clk;
    logic [STRIPS-1:0][31:0] channel_rdata;
    logic [31:0] bank_rdata_next;
    logic [31:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= 1'b0;
        read_q <= 1'b0;
        select_q <= '0;
        word_q <= '0;
      end else begin
        write_q <= bank_write_enable && |channel_hit[group*STRIPS +: STRIPS];
        read_q <= bank_read_enable;
        select_q <= channel_hit[group*STRIPS +: STRIPS];
        word_q <= access_addr[1:0];
      end
    end

    for (genvar strip = 0; strip < STRIPS; strip++) begin : channel
      localparam int INDEX = group * STRIPS + strip;

      logic [11:0] pedestal;
      logic [2:0] baseline_shift;
      logic [11:0] baseline_threshold;
      logic [5:0] holdoff;
      logic [9:0] freeze_limit;
      logic enable;
      logic enable_gated;
      logic template_valid;
      logic [11:0] peak_threshold;
      logic [7:0] pz_k;
      logic [3:0] charge_pre;
      logic [5:0] charge_post;
      logic [3:0] cf_fraction;
      strip_cfg_t settings;

      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          pedestal <= 12'd0;
          baseline_shift <= 3'd0;
          baseline_threshold <= 12'd0;
          holdoff <= 6'd0;
          freeze_limit <= 10'd0;
          enable <= 1'b0;
          peak_threshold <= 12'd0;
          pz_k <= 8'd0;
          charge_pre <= 4'd0;
          charge_post <= 6'd0;
          cf_fraction <= 4'd0;
        end else if (write_q && select_q[strip]) begin
          case (word_q)
            2'd0: begin
              pedestal <= access_wdata[11:0];
              baseline_shift <= access_wdata[14:12];
              baseline_threshold <= access_wdata[27:16];
            end
            2'd1: begin
              holdoff <= access_wdata[5:0];
              freeze_limit <= access_wdata[25:16];
              enable <= access_wdata[31];
            end
            2'd2: begin
              peak_threshold <= access_wdata[11:0];
              pz_k <= access_wdata[23:16];
            end
            default: begin
              charge_pre <= access_wdata[3:0];
              charge_post <= access_wdata[13:8];
              cf_fraction <= access_wdata[19:16];
            end
          endcase
        end
      end

      // channels run only while the groups are up; the valid flag is
      // copied here from TPL_VALID, one cycle behind it
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_gated <= 1'b0;
          template_valid <= 1'b0;
        end else begin
          enable_gated <= enable && groups_up;
          template_valid <= tpl_valid[INDEX];
        end
      end

      always_comb begin
        case (word_q)
          2'd0: channel_rdata[strip] = {4'd0, baseline_threshold, 1'b0, baseline_shift, pedestal};
          2'd1: channel_rdata[strip] = {enable, 5'd0, freeze_limit, 10'd0, holdoff};
          2'd2: channel_rdata[strip] = {8'd0, pz_k, 4'd0, peak_threshold};
          default: channel_rdata[strip] = {12'd0, cf_fraction, 2'd0, charge_post, 4'd0, charge_pre};
        endcase
      end

      assign settings.enable = enable_gated;
      assign settings.template_valid = template_valid;
      assign settings.pedestal = pedestal;
      assign settings.baseline_shift = baseline_shift;
      assign settings.baseline_threshold = baseline_threshold;
      assign settings.holdoff = holdoff;
      assign settings.freeze_limit = freeze_limit;
      assign settings.pz_k = pz_k;
      assign settings.peak_threshold = peak_threshold;
      assign settings.charge_pre = charge_pre;
      assign settings.charge_post = charge_post;
      assign settings.cf_fraction = cf_fraction;
      assign cfg_strip[INDEX*STRIP_CFG_BITS +: STRIP_CFG_BITS] = settings;
    end

    // open in reset as well, as for the general configuration
    clock_gate u_bank_gate (
      .clk(clk),
      .enable(write_q || !rst_n),
      .test_enable(test_mode),
      .gated_clk(bank_clk)
    );

    // unselected channels read as zero, so the banks are ORed
    always_comb begin
      bank_rdata_next = 32'd0;
      for (int strip = 0; strip < STRIPS; strip++) begin
        if (select_q[strip]) begin
          bank_rdata_next = bank_rdata_next | channel_rdata[strip];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_q) begin
        read_data <= bank_rdata_next;
      end
    end

    assign bank_read[group] = read_data;
  end

  always_comb begin
    bank_rdata = 32'd0;
    for (int group = 0; group < GROUPS; group++) begin
      bank_rdata = bank_rdata | bank_read[group];
    end
  end

  assign access_rdata = misc_read | bank_rdata;

endmodule

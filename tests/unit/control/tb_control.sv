`timescale 1ps/1ps

module tb_control;
  import noatak_pkg::*;

  localparam int CORE_PERIOD = 6250;
  localparam int HK_PERIOD = 50000;
  localparam int BIST_FLAGS = GROUPS * GROUP_MEMS + TOP_MEMS;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_MIN = 2 * HK_PERIOD;
  localparam int HK_RESET_MIN = HK_PERIOD;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] TRIG_WINDOW = 12'h003;
  localparam logic [11:0] RAW_CONFIG = 12'h004;
  localparam logic [11:0] TPL_ADDR = 12'h005;
  localparam logic [11:0] TPL_DATA_LOW = 12'h006;
  localparam logic [11:0] TPL_DATA_HIGH = 12'h007;
  localparam logic [11:0] TPL_VALID = 12'h008;
  localparam logic [11:0] LOST_HITS = 12'h009;
  localparam logic [11:0] TRIGGERS = 12'h00C;
  localparam logic [11:0] BIST_PASS = 12'h00D;
  localparam logic [11:0] PWR_CTRL = 12'hF00;
  localparam logic [11:0] PWR_RAMP = 12'hF01;
  localparam logic [11:0] PWR_STATUS = 12'hF02;

  logic clk_core = 1'b0;
  logic clk_hk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hk_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_mbist = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic pwr_sw_en;

  logic core_rst_n;
  logic hk_rst_n;
  logic power_rst_n;
  logic group_rst_n;
  logic group_reset;
  logic group_up;
  logic clamp_n;
  logic groups_up;
  logic group_reset_sync;

  logic power_ctrl_write;
  logic power_ramp_write;
  logic [15:0] power_wdata;
  logic power_request;
  logic [15:0] power_ramp;
  logic [5:0] power_status;
  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  logic run;
  logic [8:0] trig_pre;
  logic [9:0] trig_post;
  logic [7:0] raw_pre;
  logic [4:0] raw_len;
  logic [7:0] raw_mask;
  logic [CHANNELS*STRIP_CFG_BITS-1:0] cfg_strip;
  logic [GROUPS-1:0] tpl_req;
  logic [1:0] tpl_strip;
  logic [5:0] tpl_addr;
  logic [63:0] tpl_data;
  logic [3:0] lost_count = 4'd0;
  logic trigger_accepted = 1'b0;

  logic bist_mode;
  logic clamps_released;
  logic clamps_released_sync;
  logic bist_geom;
  logic bist_port;
  logic [1:0] bist_op;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic top_bist_enable;
  logic top_bist_write;
  logic [TOP_MEMS-1:0] top_bist_mismatch;
  logic bist_done;
  logic bist_fail;
  logic [BIST_FLAGS-1:0] bist_pass;

  logic [GROUPS-1:0] tpl_ack_raw = '0;
  logic [GROUPS-1:0] tpl_ack_q;
  logic [GROUPS*GROUP_MEMS-1:0] group_pass_raw;
  logic [GROUPS*GROUP_MEMS-1:0] group_pass_q;
  logic [GROUPS*GROUP_MEMS-1:0] fault = '0;

  int errors = 0;
  int tpl_delay = 3;
  int tpl_writes = 0;
  string test;

  // clocks, clk_hk at a random phase
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #($urandom_range(HK_PERIOD - 1, 0));
    forever #(HK_PERIOD / 2) clk_hk = !clk_hk;
  end

  // the top's control side
  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  reset_sync u_hk_reset (.clk(clk_hk), .rst_in_n(rst_hk_n), .test_mode(test_mode), .rst_out_n(hk_rst_n));
  reset_sync u_power_reset (.clk(clk_hk), .rst_in_n(rst_hk_n | rst_core_n), .test_mode(test_mode), .rst_out_n(power_rst_n));
  reset_sync u_group_reset (.clk(clk_core), .rst_in_n(rst_core_n & !group_reset), .test_mode(test_mode), .rst_out_n(group_rst_n));
  sync_2ff u_up_sync (.clk(clk_core), .rst_n(core_rst_n), .d(group_up), .q(groups_up));
  sync_2ff u_group_reset_sync (.clk(clk_core), .rst_n(core_rst_n), .d(group_reset), .q(group_reset_sync));
  sync_2ff u_clamp_sync (.clk(clk_core), .rst_n(core_rst_n), .d(clamps_released), .q(clamps_released_sync));

  reg_port u_reg_port (
    .clk_hk(clk_hk),
    .rst_hk_n(hk_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .power_ctrl_write(power_ctrl_write),
    .power_ramp_write(power_ramp_write),
    .power_wdata(power_wdata),
    .power_request(power_request),
    .power_ramp(power_ramp),
    .power_status(power_status),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  power_seq u_power_seq (
    .clk(clk_hk),
    .rst_n(power_rst_n),
    .test_mode(test_mode),
    .ctrl_write(power_ctrl_write),
    .ramp_write(power_ramp_write),
    .wdata(power_wdata),
    .power_request(power_request),
    .ramp(power_ramp),
    .status(power_status),
    .pwr_sw_en(pwr_sw_en),
    .clamp_n(clamp_n),
    .clamps_released(clamps_released),
    .group_reset(group_reset),
    .group_up(group_up)
  );

  cfg_regs u_cfg_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .groups_up(groups_up),
    .group_reset(group_reset_sync),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_pass(bist_pass),
    .run(run),
    .trig_pre(trig_pre),
    .trig_post(trig_post),
    .raw_pre(raw_pre),
    .raw_len(raw_len),
    .raw_mask(raw_mask),
    .cfg_strip(cfg_strip),
    .tpl_req(tpl_req),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(tpl_ack_q),
    .lost_count(lost_count),
    .trigger_dropped(1'b0),
    .hit_written(1'b0),
    .trigger_accepted(trigger_accepted)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mbist(test_mbist),
    .bist_mode(bist_mode),
    .bist_geom(bist_geom),
    .bist_port(bist_port),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .group_pass(group_pass_q),
    .top_enable(top_bist_enable),
    .top_write(top_bist_write),
    .top_mismatch(top_bist_mismatch),
    .done(bist_done),
    .fail(bist_fail),
    .pass(bist_pass)
  );

  // hit-buffer memories with the hit buffer's flops beside them: the
  // operation in, the read data at the pins and its compare
  logic bist_port_q;
  logic bist_enable_q;
  logic bist_write_q;
  logic [7:0] bist_addr_q;
  logic bist_data_q;
  logic [1:0] bist_data_delayed;

  always_ff @(posedge clk_core) begin
    bist_port_q <= bist_port;
    bist_enable_q <= top_bist_enable;
    bist_write_q <= top_bist_write;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_data_delayed <= {bist_data_delayed[0], bist_data_q};
  end

  for (genvar memory = 0; memory < TOP_MEMS; memory++) begin : hit_memory
    logic [31:0] unused_rdata;
    logic [31:0] pin_rdata;
    logic [31:0] read_data;

    sram_2p_256x32 u_memory (
      .clk(clk_core),
      .write_enable(1'b0),
      .write_addr(8'd0),
      .wdata(32'd0),
      .read_enable(1'b0),
      .read_addr(8'd0),
      .rdata(unused_rdata),
      .bist_en(bist_mode),
      .bist_port(bist_port_q),
      .bist_enable(bist_enable_q),
      .bist_write(bist_write_q),
      .bist_addr(bist_addr_q),
      .bist_wdata({32{bist_data_q}}),
      .bist_rdata(pin_rdata)
    );

    always_ff @(posedge clk_core) begin
      read_data <= pin_rdata;
      top_bist_mismatch[memory] <= read_data != {32{bist_data_delayed[1]}};
    end
  end

  // group stand-ins behind their clamps
  for (genvar group = 0; group < GROUPS; group++) begin : group_standin
    logic tpl_ack_clamped;
    logic [GROUP_MEMS-1:0] pass_clamped;
    logic [29:0] unused_word;
    logic [GROUP_HIT_BITS-1:0] unused_hit;
    logic [SCAN_GROUP-1:0] unused_scan;
    logic unused_ready;
    logic unused_valid;
    logic unused_ok;
    logic unused_last;
    logic unused_hit_valid;
    logic unused_lost;
    int count;
    logic answered;
    logic tpl_req_reg;
    logic bist_en_reg;
    logic bist_geom_reg;
    logic bist_port_reg;
    logic [1:0] bist_op_reg;
    logic [7:0] bist_addr_reg;
    logic bist_data_reg;
    logic bist_clear_reg;

    // the top's flops above the group
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tpl_req_reg <= 1'b0;
        bist_en_reg <= 1'b0;
        bist_geom_reg <= 1'b0;
        bist_port_reg <= 1'b0;
        bist_op_reg <= BIST_IDLE;
        bist_addr_reg <= '0;
        bist_data_reg <= 1'b0;
        bist_clear_reg <= 1'b0;
      end else begin
        tpl_req_reg <= tpl_req[group] && clamps_released_sync;
        bist_en_reg <= bist_mode;
        bist_geom_reg <= bist_geom;
        bist_port_reg <= bist_port;
        bist_op_reg <= bist_op;
        bist_addr_reg <= bist_addr;
        bist_data_reg <= bist_data;
        bist_clear_reg <= bist_clear;
      end
    end

    bist_standin u_bist (
      .clk(clk_core),
      .bist_en(bist_en_reg),
      .bist_geom(bist_geom_reg),
      .bist_port(bist_port_reg),
      .bist_op(bist_op_reg),
      .bist_addr(bist_addr_reg),
      .bist_data(bist_data_reg),
      .bist_clear(bist_clear_reg),
      .fault(fault[group*GROUP_MEMS +: GROUP_MEMS]),
      .bist_pass(group_pass_raw[group*GROUP_MEMS +: GROUP_MEMS])
    );

    iso_clamp u_iso_clamp (
      .clamp_n(clamp_n),
      .tpl_ack(tpl_ack_raw[group]),
      .raw_req_ready(1'b0),
      .raw_word_valid(1'b0),
      .raw_word_data(30'd0),
      .raw_word_ok(1'b0),
      .raw_word_last(1'b0),
      .hit_valid(1'b0),
      .hit_data('0),
      .hit_lost(1'b0),
      .bist_pass(group_pass_raw[group*GROUP_MEMS +: GROUP_MEMS]),
      .scan_out('0),
      .tpl_ack_clamped(tpl_ack_clamped),
      .raw_req_ready_clamped(unused_ready),
      .raw_word_valid_clamped(unused_valid),
      .raw_word_data_clamped(unused_word),
      .raw_word_ok_clamped(unused_ok),
      .raw_word_last_clamped(unused_last),
      .hit_valid_clamped(unused_hit_valid),
      .hit_data_clamped(unused_hit),
      .hit_lost_clamped(unused_lost),
      .bist_pass_clamped(pass_clamped),
      .scan_out_clamped(unused_scan)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tpl_ack_q[group] <= 1'b0;
        group_pass_q[group*GROUP_MEMS +: GROUP_MEMS] <= '0;
      end else begin
        tpl_ack_q[group] <= tpl_ack_clamped;
        group_pass_q[group*GROUP_MEMS +: GROUP_MEMS] <= pass_clamped;
      end
    end

    // template port: one acknowledge per request, after tpl_delay cycles
    always @(posedge clk_core or negedge group_rst_n) begin
      if (!group_rst_n) begin
        count = 0;
        answered = 1'b0;
        tpl_ack_raw[group] <= 1'b0;
      end else begin
        tpl_ack_raw[group] <= 1'b0;
        if (!tpl_req_reg) begin
          count = 0;
          answered = 1'b0;
        end else if (!answered) begin
          count++;
          if (count >= tpl_delay) begin
            tpl_ack_raw[group] <= 1'b1;
            answered = 1'b1;
            tpl_writes++;
          end
        end
      end
    end
  end

  // event times
  time sw_on_time;
  time sw_off_time;
  time reset_on_time;
  time reset_off_time;
  time group_release_time;
  time clamp_on_time;
  time clamp_off_time;
  time up_rise_time;
  time up_fall_time;
  time core_up_rise_time;
  time core_up_fall_time;
  time enable_rise_time;
  time enable_fall_time;

  always @(posedge pwr_sw_en) sw_on_time = $time;
  always @(negedge pwr_sw_en) sw_off_time = $time;
  always @(posedge group_reset) reset_on_time = $time;
  always @(negedge group_reset) reset_off_time = $time;
  always @(posedge group_rst_n) group_release_time = $time;
  always @(negedge clamp_n) clamp_on_time = $time;
  always @(posedge clamp_n) clamp_off_time = $time;
  always @(posedge group_up) up_rise_time = $time;
  always @(negedge group_up) up_fall_time = $time;
  always @(posedge groups_up) core_up_rise_time = $time;
  always @(negedge groups_up) core_up_fall_time = $time;
  always @(posedge cfg_strip[STRIP_CFG_BITS-1]) enable_rise_time = $time;
  always @(negedge cfg_strip[STRIP_CFG_BITS-1]) enable_fall_time = $time;

  // every broadcast operation against march c- on the reference order
  initial begin
    forever begin
      @(posedge clk_core);
      if (bist_clear) begin
        logic first;
        first = 1'b1;
        // the clear lasts until the reads of a run that was left have drained
        #1;
        while (bist_clear) begin
          @(posedge clk_core);
          #1;
        end
        for (int phase = 0; phase < 3; phase++) begin
          int last;
          last = (phase == 0) ? 63 : 255;
          // one idle cycle on port a before port b starts
          if (phase == 2) begin
            @(posedge clk_core);
            #1;
            if ((bist_op !== BIST_IDLE) || (bist_port !== 1'b0)) begin
              $error("march: no idle cycle on port a before port b, op %0d port %0d", bist_op, bist_port);
              errors++;
            end
          end
          for (int element = 0; element < 6; element++) begin
            for (int step = 0; step <= last; step++) begin
              int address;
              address = ((element == 3) || (element == 4)) ? last - step : step;
              for (int operation = 0; operation < (((element == 0) || (element == 5)) ? 1 : 2); operation++) begin
                logic write;
                logic data;
                write = (element == 0) || (operation == 1);
                data = (element == 0) ? 1'b0 : (element == 5) ? 1'b0 : (((element % 2) == 1) == (operation == 1));
                if (!first) begin
                  @(posedge clk_core);
                end
                first = 1'b0;
                #1;
                if ((bist_op !== (write ? BIST_WRITE : BIST_READ)) || (bist_addr !== 8'(address)) || (bist_data !== data)
                    || (bist_geom !== (phase != 0)) || (bist_port !== (phase == 2))) begin
                  $error("march step %0d.%0d.%0d.%0d: op %0d address %0d data %0d", phase, element, address, operation, bist_op, bist_addr, bist_data);
                  errors++;
                end
              end
            end
          end
        end
      end
    end
  end

  // no acknowledge for an access that started while clk_core was held in reset
  logic started_in_core_reset = 1'b0;

  always @(posedge reg_req) started_in_core_reset = !core_rst_n && (reg_addr[11:8] != 4'hF);

  always @(posedge reg_ack) begin
    if (started_in_core_reset && !core_rst_n) begin
      $error("acknowledge while clk_core is in reset");
      errors++;
    end
  end

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // four-phase master, inputs change 10 ns after the clk_hk edge
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output int cycles, output logic aborted);
    aborted = 1'b0;
    cycles = 0;
    rdata = 32'd0;
    @(posedge clk_hk);
    #(HK_PERIOD / 5);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    forever begin
      @(posedge clk_hk or negedge rst_hk_n);
      if (!rst_hk_n) begin
        aborted = 1'b1;
        break;
      end
      cycles++;
      #1;
      if (reg_ack) begin
        break;
      end
      if (cycles > 4000) begin
        fail($sformatf("no acknowledge for address %03h", addr));
        aborted = 1'b1;
        break;
      end
    end
    rdata = reg_rdata;
    if (!aborted) begin
      @(posedge clk_hk);
      #(HK_PERIOD / 5);
    end
    reg_req = 1'b0;
    if (!aborted) begin
      while (reg_ack) begin
        @(posedge clk_hk);
        #1;
      end
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int cycles;
    logic aborted;
    access(1'b1, addr, wdata, rdata, cycles, aborted);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    int cycles;
    logic aborted;
    access(1'b0, addr, 32'd0, rdata, cycles, aborted);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  task automatic hk_cycles(input int count);
    repeat (count) @(posedge clk_hk);
  endtask

  task automatic reset_both(input int length);
    rst_core_n = 1'b0;
    rst_hk_n = 1'b0;
    #(length);
    #($urandom_range(CORE_PERIOD, 0));
    rst_core_n = 1'b1;
    #($urandom_range(HK_PERIOD, 0));
    rst_hk_n = 1'b1;
    hk_cycles(4);
  endtask

  task automatic power(input logic on);
    logic [31:0] status;
    int polls;
    write_register(PWR_CTRL, {31'd0, on});
    polls = 0;
    do begin
      read_register(PWR_STATUS, status);
      polls++;
    end while ((status[2:0] != (on ? 3'd4 : 3'd0)) && (polls < 1000));
    if (polls >= 1000) begin
      fail("sequencer did not settle");
    end
    repeat (4) @(posedge clk_core);
  endtask

  // register port against both resets
  task automatic test_handshake();
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [5:0] status_before;
    int cycles;
    logic aborted;
    logic [31:0] value;
    strip_cfg_t settings;

    reset_both(CORE_RESET_MIN);

    // latency from the clk_hk edge that first samples reg_req to the one that raises reg_ack
    for (int kind = 0; kind < 2; kind++) begin
      int shortest;
      int longest;
      shortest = 1000;
      longest = 0;
      for (int trial = 0; trial < 40; trial++) begin
        hk_cycles(4);
        #($urandom_range(HK_PERIOD, 0));
        if (kind == 0) begin
          access(1'b0, ID, 32'd0, rdata, cycles, aborted);
          if (rdata !== 32'h4E464558) fail("ID");
        end else begin
          access(1'b0, PWR_RAMP, 32'd0, rdata, cycles, aborted);
          if (rdata !== 32'd200) fail("PWR_RAMP reset value");
        end
        shortest = (cycles < shortest) ? cycles : shortest;
        longest = (cycles > longest) ? cycles : longest;
      end
      $display("%s read acknowledged after %0d to %0d clk_hk cycles", (kind == 0) ? "core" : "hk", shortest, longest);
    end

    // register map
    write_register(CTRL, 32'h3);
    expect_register(CTRL, 32'h1);
    write_register(TRIG_WINDOW, 32'hFFFF_FFFF);
    expect_register(TRIG_WINDOW, 32'h03FF_01FF);
    write_register(RAW_CONFIG, 32'hFFFF_FFFF);
    expect_register(RAW_CONFIG, {8'd0, 8'((1 << RING_BUFFERS) - 1), 16'h1FFF});
    write_register(TPL_ADDR, 32'hFFFF_FFFF);
    expect_register(TPL_ADDR, 32'h0000_033F | 32'((STRIPS > 2 ? 3 : 1) << 6));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_register(12'h100 + 12'(4 * channel), 32'hFFFF_FFFF);
      write_register(12'h101 + 12'(4 * channel), 32'hFFFF_FFFF);
      write_register(12'h102 + 12'(4 * channel), 32'hFFFF_FFFF);
      write_register(12'h103 + 12'(4 * channel), 32'hFFFF_FFFF);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_register(12'h100 + 12'(4 * channel), 32'h0FFF_7FFF);
      expect_register(12'h101 + 12'(4 * channel), 32'h83FF_003F);
      expect_register(12'h102 + 12'(4 * channel), 32'h00FF_0FFF);
      expect_register(12'h103 + 12'(4 * channel), 32'h000F_3F0F);
    end
    write_register(12'h104, 32'h0000_0ABC);
    expect_register(12'h104, 32'h0000_0ABC);
    expect_register(12'h101, 32'h83FF_003F);
    expect_register(12'h100 + 12'(4 * CHANNELS), 32'd0);
    expect_register(12'h0FF, 32'd0);
    expect_register(12'hF05, 32'd0);
    write_register(12'hF03, 32'hFFFF_FFFF);
    expect_register(PWR_CTRL, 32'd0);
    settings = cfg_strip[STRIP_CFG_BITS +: STRIP_CFG_BITS];
    if (settings.pedestal !== 12'hABC) fail("channel 1 pedestal on the bus");
    if (cfg_strip[STRIP_CFG_BITS-1] !== 1'b0) fail("channel enabled with the groups off");

    // power the groups up so that a reset that touched the power state would show
    write_register(PWR_RAMP, 32'd4);
    power(1'b1);

    // rst_hk_n alone in every clk_hk cycle of a core write
    for (int offset = 0; offset < 16; offset++) begin
      status_before = power_status;
      read_register(TRIG_WINDOW, previous);
      value = {6'd0, 10'(offset + 100), 7'd0, 9'(offset + 7)};
      fork
        access(1'b1, TRIG_WINDOW, value, rdata, cycles, aborted);
        begin
          #(HK_PERIOD / 5 + offset * HK_PERIOD / 2 + $urandom_range(HK_PERIOD / 2, 0));
          rst_hk_n = 1'b0;
          #(HK_RESET_MIN);
          rst_hk_n = 1'b1;
        end
      join
      read_register(TRIG_WINDOW, rdata);
      if ((rdata !== previous) && (rdata !== value)) fail($sformatf("rst_hk_n at offset %0d left TRIG_WINDOW %08h", offset, rdata));
      write_register(TRIG_WINDOW, 32'h0055_0033);
      expect_register(TRIG_WINDOW, 32'h0055_0033);
      if (power_status !== status_before) fail("rst_hk_n alone changed the power state");
    end

    // rst_core_n alone in every clk_hk cycle of a core read
    for (int offset = 0; offset < 16; offset++) begin
      write_register(TRIG_WINDOW, 32'h0123_0045);
      status_before = power_status;
      fork
        access(1'b0, TRIG_WINDOW, 32'd0, rdata, cycles, aborted);
        begin
          #(HK_PERIOD / 5 + offset * HK_PERIOD / 2 + $urandom_range(HK_PERIOD / 2, 0));
          rst_core_n = 1'b0;
          #(CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join
      if (aborted) fail("read lost across rst_core_n");
      if ((rdata !== 32'h0123_0045) && (rdata !== 32'd0)) fail($sformatf("rst_core_n at offset %0d gave read data %08h", offset, rdata));
      if (power_status !== status_before) fail("rst_core_n alone changed the power state");
      if (!pwr_sw_en) fail("rst_core_n alone dropped pwr_sw_en");
      while (!groups_up) @(posedge clk_core);
    end

    // access in the first cycle after each reset ends
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN);
    fork
      begin
        @(posedge clk_hk);
        rst_core_n = 1'b1;
      end
      access(1'b0, ID, 32'd0, rdata, cycles, aborted);
    join
    if (rdata !== 32'h4E464558) fail("read started in rst_core_n");
    rst_hk_n = 1'b0;
    #(HK_RESET_MIN);
    rst_hk_n = 1'b1;
    access(1'b0, ID, 32'd0, rdata, cycles, aborted);
    if (rdata !== 32'h4E464558) fail("read right after rst_hk_n");
    $display("first read after rst_hk_n acknowledged after %0d clk_hk cycles", cycles);

    // both together return the power state to off
    reset_both(CORE_RESET_MIN);
    if (pwr_sw_en || clamp_n || !group_reset) fail("both resets did not switch the groups off");
    expect_register(PWR_STATUS, 32'h0000_0030);
    expect_register(TRIG_WINDOW, 32'd0);
  endtask

  // power sequence, template writes, hardware clears
  task automatic test_power();
    logic [31:0] rdata;
    int cycles;
    logic aborted;

    reset_both(CORE_RESET_MIN);
    write_register(PWR_RAMP, 32'd12);
    write_register(12'h101, 32'h8000_0000);
    write_register(TPL_VALID, 32'hFFFF);
    expect_register(TPL_VALID, 32'd0);

    // power-up
    power(1'b1);
    if ((reset_off_time - sw_on_time) != 12 * HK_PERIOD) fail($sformatf("ramp %0d ps", reset_off_time - sw_on_time));
    if ((clamp_off_time - reset_off_time) != 4 * HK_PERIOD) fail("clamp release");
    if ((up_rise_time - clamp_off_time) != 4 * HK_PERIOD) fail("up flag");
    if (group_release_time >= clamp_off_time) fail("group still in reset at clamp release");
    if (core_up_rise_time <= clamp_off_time) fail("clk_core saw the groups up before the clamps released");
    if (enable_rise_time <= core_up_rise_time) fail("channel enabled before the groups were up");
    $display("power-up: reset release %0d, clamp release %0d, up %0d clk_hk cycles after the switch; clk_core sees up %0d ns after clamp release",
             (reset_off_time - sw_on_time) / HK_PERIOD, (clamp_off_time - sw_on_time) / HK_PERIOD,
             (up_rise_time - sw_on_time) / HK_PERIOD, (core_up_rise_time - clamp_off_time) / 1000);
    expect_register(STATUS, 32'h1);

    // template writes
    write_register(TPL_VALID, 32'hA5A5);
    expect_register(TPL_VALID, 32'hA5A5 & 32'((1 << CHANNELS) - 1));
    write_register(TPL_ADDR, 32'h0000_0247);
    write_register(TPL_DATA_LOW, 32'h1111_2222);
    tpl_writes = 0;
    write_register(TPL_DATA_HIGH, 32'h3333_4444);
    while (tpl_req != '0) @(posedge clk_core);
    if (tpl_writes != 1) fail("template write count");
    if ((tpl_data !== 64'h3333_4444_1111_2222) || (tpl_strip !== 2'd1) || (tpl_addr !== 6'd7)) fail("template write fields");
    tpl_delay = 400;
    write_register(TPL_DATA_HIGH, 32'h5555_6666);
    if (tpl_req !== 4'b0100) fail("template request to group 2");
    expect_register(STATUS, 32'h3);
    access(1'b1, TPL_DATA_HIGH, 32'h7777_8888, rdata, cycles, aborted);
    if (tpl_writes != 2) fail("second write to TPL_DATA_HIGH went ahead of the pending one");
    $display("write to TPL_DATA_HIGH while busy acknowledged after %0d clk_hk cycles", cycles);
    while (tpl_req != '0) @(posedge clk_core);
    if (tpl_writes != 3) fail("held template write lost");

    // rst_hk_n while a held write waits in clk_core: the next read gets its own data
    write_register(TPL_DATA_HIGH, 32'h5555_6666);
    read_register(STATUS, rdata);
    fork
      access(1'b1, TPL_DATA_HIGH, 32'h7777_8888, rdata, cycles, aborted);
      begin
        hk_cycles(10);
        rst_hk_n = 1'b0;
        #(HK_RESET_MIN);
        rst_hk_n = 1'b1;
      end
    join
    expect_register(ID, 32'h4E464558);
    while (tpl_req != '0) @(posedge clk_core);
    tpl_delay = 3;

    // power-down with a template write pending
    tpl_delay = 100000;
    write_register(TPL_DATA_HIGH, 32'h9999_AAAA);
    power(1'b0);
    if ((clamp_on_time - up_fall_time) != 4 * HK_PERIOD) fail("clamp after stop");
    if ((reset_on_time - clamp_on_time) != HK_PERIOD) fail("reset after clamp");
    if ((sw_off_time - reset_on_time) != HK_PERIOD) fail("switch after reset");
    if (core_up_fall_time >= clamp_on_time) fail("clk_core saw the groups up after the clamps engaged");
    if (enable_fall_time >= clamp_on_time) fail("channel enabled after the clamps engaged");
    $display("power-down: clamps %0d, reset %0d, switch off %0d clk_hk cycles after up falls; clk_core sees it %0d ns before the clamps",
             (clamp_on_time - up_fall_time) / HK_PERIOD, (reset_on_time - up_fall_time) / HK_PERIOD,
             (sw_off_time - up_fall_time) / HK_PERIOD, (clamp_on_time - core_up_fall_time) / 1000);
    if (tpl_req !== '0) fail("template request kept across group reset");
    expect_register(TPL_VALID, 32'd0);
    expect_register(STATUS, 32'h0);
    tpl_delay = 3;

    // each reset alone leaves the power state
    power(1'b1);
    rst_hk_n = 1'b0;
    #(HK_RESET_MIN);
    rst_hk_n = 1'b1;
    hk_cycles(8);
    if (!pwr_sw_en || !clamp_n || group_reset || !group_up) fail("rst_hk_n alone changed the power state");
    rst_core_n = 1'b0;
    #1;
    if (group_rst_n) fail("rst_core_n did not reset the groups");
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    hk_cycles(2);
    if (!pwr_sw_en || !clamp_n || group_reset || !group_up || !group_rst_n) fail("rst_core_n alone changed the power state");
    expect_register(PWR_STATUS, 32'h0000_000C);
    reset_both(CORE_RESET_MIN);
    expect_register(PWR_STATUS, 32'h0000_0030);

    // test mode holds the switch and lets group reset follow rst_core_n
    test_mode = 1'b1;
    #1;
    if (!pwr_sw_en || !clamp_n || !group_rst_n) fail("test_mode did not hold the switch, clamps and group reset");
    rst_core_n = 1'b0;
    #1;
    if (group_rst_n) fail("group reset does not follow rst_core_n in test_mode");
    rst_core_n = 1'b1;
    #1;
    if (!group_rst_n) fail("group reset held by the sequencer in test_mode");
    test_mode = 1'b0;
    hk_cycles(2);
    if (pwr_sw_en || clamp_n) fail("power state after test_mode");
  endtask

  // counters: increments, clear against increment
  task automatic test_counters();
    logic [31:0] rdata;

    reset_both(CORE_RESET_MIN);
    @(posedge clk_core);
    lost_count <= 4'd3;
    trigger_accepted <= 1'b1;
    repeat (10) @(posedge clk_core);
    lost_count <= 4'd0;
    trigger_accepted <= 1'b0;
    expect_register(LOST_HITS, 32'd30);
    expect_register(TRIGGERS, 32'd10);
    write_register(LOST_HITS, 32'd5);
    expect_register(LOST_HITS, 32'd30);
    @(posedge clk_core);
    lost_count <= 4'd1;
    write_register(CTRL, 32'h2);
    lost_count <= 4'd0;
    read_register(LOST_HITS, rdata);
    if (rdata > 32'd40) fail($sformatf("LOST_HITS %0d after clear", rdata));
  endtask

  // memory BIST over the stand-ins
  task automatic run_bist(output int cycles);
    cycles = 0;
    test_mbist = 1'b1;
    while (!bist_clear) @(posedge clk_core);
    @(posedge clk_core);
    cycles = 4;
    while (!bist_done && (cycles < 20000)) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!bist_done) fail("BIST did not finish");
  endtask

  task automatic test_bist();
    int cycles;
    logic [BIST_FLAGS-1:0] all;

    all = '1;
    reset_both(CORE_RESET_MIN);
    write_register(PWR_RAMP, 32'd4);
    power(1'b1);
    write_register(TPL_VALID, 32'hFFFF);

    run_bist(cycles);
    $display("BIST takes %0d clk_core cycles from entry", cycles);
    if (bist_fail || (bist_pass !== all)) fail("BIST failed on good memories");
    expect_register(TPL_VALID, 32'd0);
    expect_register(STATUS, {28'd0, 4'b0101});
    expect_register(BIST_PASS, 32'(all));
    write_register(TPL_VALID, 32'hFFFF);
    expect_register(TPL_VALID, 32'd0);
    test_mbist = 1'b0;
    repeat (4) @(posedge clk_core);
    if (!bist_done) fail("BIST result lost at exit");
    expect_register(TPL_VALID, 32'd0);

    // a failing bit in ring buffer 0 of group 2 and in the second hit-buffer memory
    fault[2 * GROUP_MEMS + STRIPS] = 1'b1;
    force hit_memory[1].read_data[8] = 1'b1;
    run_bist(cycles);
    if (!bist_fail) fail("BIST passed a failing memory");
    if (bist_pass !== (all & ~(BIST_FLAGS'(1) << (2 * GROUP_MEMS + STRIPS)) & ~(BIST_FLAGS'(1) << (BIST_FLAGS - 1)))) fail($sformatf("BIST_PASS %07h", bist_pass));
    test_mbist = 1'b0;
    release hit_memory[1].read_data[8];
    fault = '0;
    repeat (4) @(posedge clk_core);

    // groups off: their clamped flags read failing
    power(1'b0);
    run_bist(cycles);
    if (!bist_fail) fail("BIST passed unpowered groups");
    expect_register(BIST_PASS, 32'(all) & ~32'((1 << (GROUPS * GROUP_MEMS)) - 1));
    test_mbist = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ((test == "handshake") || (test == "all")) begin
      test_handshake();
      test_counters();
    end
    if ((test == "power") || (test == "all")) begin
      test_power();
    end
    if ((test == "bist") || (test == "all")) begin
      test_bist();
    end
    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(50_000_000_000);
    $fatal(1, "time limit");
  end

endmodule

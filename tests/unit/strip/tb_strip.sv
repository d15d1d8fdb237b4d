`timescale 1ns/1ps

module tb_strip;
  import noatak_pkg::*;

  localparam int WRITE_WAIT_MAX = 11;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_HITS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [SAMPLE_BITS-1:0] sample = '0;
  logic [TIME_BITS-1:0] sample_time = '0;
  strip_cfg_t cfg;
  logic tpl_req = 1'b0;
  logic [5:0] tpl_addr = '0;
  logic [63:0] tpl_data = '0;
  logic tpl_ack;
  logic hit_valid;
  strip_hit_t hit;
  logic [SAMPLE_BITS-1:0] raw_sample;
  raw_flags_t raw_flags;
  logic [TIME_BITS-1:0] raw_time;
  logic bist_en = 1'b0;
  logic bist_enable = 1'b0;
  logic bist_write = 1'b0;
  logic [5:0] bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata;

  always #3.125 clk = ~clk;

  fex_strip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sample(sample),
    .sample_time(sample_time),
    .cfg(cfg),
    .tpl_req(tpl_req),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(tpl_ack),
    .hit_valid(hit_valid),
    .hit(hit),
    .raw_sample(raw_sample),
    .raw_flags(raw_flags),
    .raw_time(raw_time),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  // reference strip for the +bist run, with the same samples and templates and no BIST
  logic reference_hit_valid;
  strip_hit_t reference_hit;

  fex_strip reference (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sample(sample),
    .sample_time(sample_time),
    .cfg(cfg),
    .tpl_req(tpl_req),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(),
    .hit_valid(reference_hit_valid),
    .hit(reference_hit),
    .raw_sample(),
    .raw_flags(),
    .raw_time(),
    .bist_en(1'b0),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_addr(6'd0),
    .bist_wdata(64'd0),
    .bist_rdata()
  );

  // template macro pins of both strips
  logic macro_read;
  logic [5:0] macro_addr;
  logic macro_bist;
  logic reference_read;
  logic [5:0] reference_addr;

  assign macro_read = dut.u_splitter.u_memory.u_macro.A_MEN && !dut.u_splitter.u_memory.u_macro.A_WEN;
  assign macro_addr = dut.u_splitter.u_memory.u_macro.A_ADDR;
  assign macro_bist = dut.u_splitter.u_memory.u_macro.A_BIST_EN;
  assign reference_read = reference.u_splitter.u_memory.u_macro.A_MEN && !reference.u_splitter.u_memory.u_macro.A_WEN;
  assign reference_addr = reference.u_splitter.u_memory.u_macro.A_ADDR;

  // vectors
  logic [STRIP_CFG_BITS-1:0] config_word;
  int cycles;
  int hit_count;
  logic [TIME_BITS-1:0] first_time;
  logic [63:0] template_word [64];
  logic [13:0] stimulus [MAX_CYCLES];
  logic [2:0] raw_expected [MAX_CYCLES];
  int hit_cycle [MAX_HITS];
  logic [STRIP_HIT_BITS-1:0] hit_expected [MAX_HITS];

  int errors = 0;
  int hits_seen = 0;
  int write_wait_worst = 0;
  bit rewrite = 1'b0;
  bit bist_reads = 1'b0;
  bit streaming = 1'b0;

  // bist_en windows, cycles from the read of word 0 and their lengths
  localparam int BIST_OFFSETS [16] = '{0, 1, 2, 3, 4, 6, 8, 11, 15, 20, 26, 33, 40, 46, 51, 55};
  localparam int BIST_LENGTHS [5] = '{1, 2, 3, 5, 8};

  int windows = 0;
  int window_start = -1;
  int window_end = -1;
  int reads_dropped = 0;
  logic read_dropped = 1'b0;
  bit reference_zeroed = 1'b0;

  task automatic load(input string path);
    int fd;
    string line;
    int index;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    index = 0;
    while (!$feof(fd) && index < 1 + 64 + MAX_CYCLES + MAX_HITS) begin
      if ($fgets(line, fd) == 0) begin
        break;
      end
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (index == 0) begin
        void'($sscanf(line, "%h %h %h %h", config_word, cycles, hit_count, first_time));
      end else if (index <= 64) begin
        void'($sscanf(line, "%h", template_word[index-1]));
      end else if (index <= 64 + cycles) begin
        void'($sscanf(line, "%h %h", stimulus[index-65], raw_expected[index-65]));
      end else begin
        void'($sscanf(line, "%h %h", hit_cycle[index-65-cycles], hit_expected[index-65-cycles]));
      end
      index++;
    end
    $fclose(fd);
    if (index != 1 + 64 + cycles + hit_count || cycles > MAX_CYCLES || hit_count > MAX_HITS) begin
      $display("vector file %s is incomplete", path);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic write_word(input int address);
    int wait_cycles;
    tpl_addr = 6'(address);
    tpl_data = template_word[address];
    tpl_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!tpl_ack);
    tpl_req = 1'b0;
    if (wait_cycles > write_wait_worst) begin
      write_wait_worst = wait_cycles;
    end
    if (wait_cycles > WRITE_WAIT_MAX) begin
      $display("template write waited %0d cycles", wait_cycles);
      errors++;
    end
  endtask

  function automatic logic [63:0] bist_pattern(input int address);
    return {4{10'(address), 6'(~address)}};
  endfunction

  // Reads go back to back with different words, so data that comes a cycle
  // early or late is seen.
  task automatic bist_check();
    bist_en = 1'b1;
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      bist_enable = 1'b1;
      bist_write = 1'b1;
      bist_addr = 6'(address);
      bist_wdata = bist_pattern(address);
    end
    for (int step = 0; step < 66; step++) begin
      @(negedge clk);
      bist_enable = step < 64;
      bist_write = 1'b0;
      bist_addr = 6'(step);
      if (step >= 2 && bist_rdata !== bist_pattern(step - 2)) begin
        if (errors < 20) begin
          $display("bist read of word %0d: %016h, expected %016h", step - 2, bist_rdata, bist_pattern(step - 2));
        end
        errors++;
      end
    end
    bist_enable = 1'b0;
    bist_en = 1'b0;
  endtask

  // a read that met bist_en at the macro's last clock edge
  always @(posedge clk) begin
    read_dropped <= macro_read && macro_bist;
  end

  // One cycle of the +bist run, at the falling edge. A read that met bist_en
  // must land nothing. The reference strip reads the same word at the same
  // edge, and its macro output is held at zero taps until its read-data flops
  // have taken it, so its records are those of a strip that subtracts none of
  // the word.
  task automatic bist_step(input int n);
    if (reference_zeroed) begin
      release reference.u_splitter.u_memory.u_macro.A_DOUT;
      reference_zeroed = 1'b0;
    end
    if (read_dropped) begin
      force reference.u_splitter.u_memory.u_macro.A_DOUT = '0;
      reference_zeroed = 1'b1;
      reads_dropped++;
    end

    if (hit_valid !== reference_hit_valid || (hit_valid && hit !== reference_hit)) begin
      if (errors < 20) begin
        $display("cycle %0d: hit %b %016h, reference %b %016h", n, hit_valid, hit, reference_hit_valid, reference_hit);
      end
      errors++;
    end
    if (hit_valid) begin
      hits_seen++;
    end

    if (macro_read !== reference_read || (macro_read && macro_addr !== reference_addr)) begin
      if (errors < 20) begin
        $display("cycle %0d: template read %b at %02h, reference %b at %02h", n, macro_read, macro_addr, reference_read,
                 reference_addr);
      end
      errors++;
    end

    // windows start at an offset from a read of word 0
    if (window_start < 0 && macro_read && macro_addr[3:0] == 4'd0) begin
      window_start = n + BIST_OFFSETS[windows % 16];
      window_end = window_start + BIST_LENGTHS[windows % 5];
      windows++;
    end
    bist_en = window_start >= 0 && n >= window_start && n < window_end;
    if (window_start >= 0 && n + 1 >= window_end) begin
      window_start = -1;
    end
  endtask

  // time runs on while the templates are written
  always @(negedge clk) begin
    if (!streaming) begin
      sample_time <= sample_time + 16'd1;
    end
  end

  // same words again while pulses are read, to load the port
  initial begin
    wait (streaming);
    if (rewrite) begin
      for (int address = 0; streaming; address = (address + 1) % 64) begin
        write_word(address);
        @(negedge clk);
      end
    end
  end

  initial begin
    string path;
    int n;
    int next_hit;
    logic [13:0] stimulus_now;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors=FILE");
      $display("BENCH FAIL");
      $finish;
    end
    rewrite = $test$plusargs("rewrite");
    bist_reads = $test$plusargs("bist");
    test_mode = $test$plusargs("test_mode");
    load(path);
    cfg = config_word;
    cfg.enable = 1'b0;
    cfg.template_valid = 1'b0;
    sample_time = first_time - 16'd400;

    // a falling edge, so that flops without a clock are reset too
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // memory bist, then the templates, while the strip is disabled
    bist_check();
    for (int address = 0; address < 64; address++) begin
      write_word(address);
    end
    repeat (8) @(negedge clk);

    // stream, cycle n starts at the posedge that takes sample n
    next_hit = 0;
    streaming = 1'b1;
    for (n = 0; n <= cycles; n++) begin
      @(negedge clk);
      sample_time = first_time + 16'(n);
      if (n < cycles) begin
        stimulus_now = stimulus[n];
        sample = stimulus_now[11:0];
        cfg.enable = stimulus_now[12];
        cfg.template_valid = stimulus_now[13];
      end
      if (n > 0 && n <= cycles) begin
        if (raw_sample != stimulus[n-1][11:0] || raw_flags != raw_expected[n-1] || raw_time != first_time + 16'(n - 1)) begin
          if (errors < 20) begin
            $display("cycle %0d: raw %03h %b %04h, expected %03h %b %04h", n, raw_sample, raw_flags, raw_time,
                     stimulus[n-1][11:0], raw_expected[n-1], first_time + 16'(n - 1));
          end
          errors++;
        end
      end
      if (bist_reads) begin
        bist_step(n);
      end else if (hit_valid) begin
        if (next_hit >= hit_count || hit_cycle[next_hit] != n || hit != hit_expected[next_hit]) begin
          if (errors < 20) begin
            $display("cycle %0d: hit %016h", n, hit);
            if (next_hit < hit_count) begin
              $display("  expected in cycle %0d: %016h", hit_cycle[next_hit], hit_expected[next_hit]);
            end
          end
          errors++;
        end
        next_hit++;
        hits_seen++;
      end else if (next_hit < hit_count && hit_cycle[next_hit] == n) begin
        if (errors < 20) begin
          $display("cycle %0d: missing hit %016h", n, hit_expected[next_hit]);
        end
        errors++;
        next_hit++;
      end
    end
    streaming = 1'b0;
    bist_en = 1'b0;

    if (bist_reads) begin
      $display("%0d cycles, %0d hits against the reference, %0d errors, bist_en in %0d windows, %0d template reads dropped",
               cycles, hits_seen, errors, windows, reads_dropped);
    end else begin
      $display("%0d cycles, %0d of %0d hits, %0d errors, worst template write wait %0d cycles", cycles, hits_seen,
               hit_count, errors, write_wait_worst);
    end
    if (errors == 0 && (bist_reads ? reads_dropped > 0 : next_hit == hit_count)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

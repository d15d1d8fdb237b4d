module group_raw_port
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic test_mode,

  // time of the word the rings write this cycle
  input  logic [TIME_BITS-1:0] write_time,

  input  logic req_valid,
  input  logic req_ring,
  input  logic [TIME_BITS-1:0] req_time,
  input  logic [4:0] req_len,
  output logic req_ready,

  output logic [RINGS-1:0] read_enable,
  output logic [7:0] read_addr,
  input  logic [RINGS-1:0][29:0] read_data,

  output logic word_valid,
  output logic [29:0] word_data,
  output logic word_ok,
  output logic word_last
);

  // A word is taken only while its age is under this limit. The two cycles
  // below 256 keep the address from being written at the clock edge that
  // reads it and at the edge after, while its data is still being captured.
  localparam logic [7:0] AGE_LIMIT = 8'd254;

  logic [TIME_BITS-1:0] newest_time;
  logic [7:0] run_count;

  logic active;
  logic ring;
  logic [TIME_BITS-1:0] word_time;
  logic [4:0] remaining;
  logic failed;

  logic [TIME_BITS-1:0] age;
  logic good;
  logic accept;
  logic ring_requested;
  logic request_clk;

  logic read_valid;
  logic read_ok;
  logic read_last;
  logic read_ring;
  logic data_valid;
  logic data_ok;
  logic data_last;
  logic data_ring;
  logic [29:0] ring_data;

  // newest word and unbroken run length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_time <= '0;
      run_count <= '0;
    end else begin
      newest_time <= write_time;
      if (bist_en || write_time != newest_time + 1'b1) begin
        run_count <= '0;
      end else if (run_count != AGE_LIMIT) begin
        run_count <= run_count + 1'b1;
      end
    end
  end

  // age check of the word at the macro
  assign age = newest_time - word_time;
  // The macro ignores a functional read while bist_en is high and keeps its
  // previous word, so the word fails in that cycle.
  assign good = !bist_en && !failed && age[15:8] == '0 && age[7:0] < run_count;

  assign read_addr = word_time[7:0];
  for (genvar r = 0; r < RINGS; r++) begin : g_enable
    assign read_enable[r] = active && good && ring == 1'(r);
  end

  // request state, the ring select is ignored in a group with one ring
  assign accept = req_valid && req_ready && req_len != '0;
  assign ring_requested = RINGS > 1 ? req_ring : 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else if (accept) begin
      req_ready <= 1'b0;
    end else if (active) begin
      req_ready <= remaining == 5'd1;
    end else begin
      req_ready <= 1'b1;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(accept || active || !rst_n),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ring <= 1'b0;
      word_time <= '0;
      remaining <= '0;
      failed <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
      ring <= ring_requested;
      word_time <= req_time;
      remaining <= req_len[4] ? 5'd16 : req_len;
      failed <= 1'b0;
    end else if (active) begin
      active <= remaining != 5'd1;
      word_time <= word_time + 1'b1;
      remaining <= remaining - 1'b1;
      failed <= !good;
    end
  end

  // read and capture stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ok <= 1'b0;
      read_last <= 1'b0;
      read_ring <= 1'b0;
      data_valid <= 1'b0;
      data_ok <= 1'b0;
      data_last <= 1'b0;
      data_ring <= 1'b0;
    end else begin
      read_valid <= active;
      read_ok <= active && good;
      read_last <= active && remaining == 5'd1;
      read_ring <= ring;
      data_valid <= read_valid;
      data_ok <= read_ok;
      data_last <= read_last;
      data_ring <= read_ring;
    end
  end

  always_comb begin
    ring_data = read_data[0];
    for (int r = 1; r < RINGS; r++) begin
      if (data_ring == 1'(r)) begin
        ring_data = read_data[r];
      end
    end
  end

  // output word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_ok <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= data_valid;
      word_data <= data_ok ? ring_data : '0;
      word_ok <= data_ok;
      word_last <= data_last;
    end
  end

endmodule

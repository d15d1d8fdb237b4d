module pulse_splitter
  import noatak_pkg::*;
#(
  parameter int SLOTS = 18,
  parameter int TOP_SLOT = 6,
  parameter int TEMPLATE_HOLD = 67
) (
  input  logic clk,
  input  logic clk_free,
  input  logic rst_n,
  input  logic test_mode,

  input  logic signed [14:0] deconvolved,
  input  logic deconvolved_running,
  input  logic deconvolved_saturated,

  input  logic decision_valid,
  input  logic decision_subtract,
  input  logic [1:0] decision_slot,
  input  logic [11:0] decision_amplitude,
  input  logic [1:0] decision_phase,
  output logic [2:0] slot_active,
  output logic [2:0][6:0] slot_age,
  output logic [2:0][11:0] slot_amplitude,

  input  logic [5:0] post,

  output logic signed [2:0][15:0] window_residual,
  output logic [2:0] window_running,
  output logic signed [8:0][15:0] edge_residual,
  output logic [8:1] edge_running,
  output logic tail_saturated,

  output logic own_valid,
  output logic [1:0] own_slot,
  output logic signed [15:0] own_value,

  input  logic tpl_req,
  input  logic [5:0] tpl_addr,
  input  logic [63:0] tpl_data,
  output logic tpl_ack,

  input  logic bist_en,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  // template slots
  logic [2:0] allocated;
  logic [2:0][6:0] age;
  logic [2:0][11:0] amplitude;
  logic [2:0][1:0] phase;
  logic [2:0][4:0] word;
  logic [2:0][2:0] due;

  // read port
  logic first_read;
  logic [2:0] eligible;
  logic trailing_read;
  logic trailing_go;
  logic [1:0] trailing_slot;
  logic read_valid;
  logic [1:0] read_slot;
  logic [3:0] read_word;
  logic [1:0] read_phase;
  logic signed [2:0] read_base;
  logic write_go;
  logic memory_enable;
  logic memory_write;
  logic [5:0] memory_addr;
  logic [63:0] memory_wdata;
  logic wdata_clk;
  logic [63:0] memory_rdata;

  // read pipeline tags
  logic request_valid;
  logic [1:0] request_slot;
  logic [3:0] request_word;
  logic signed [2:0] request_base;
  logic fetch_valid;
  logic [1:0] fetch_slot;
  logic [3:0] fetch_word;
  logic [11:0] fetch_amplitude;
  logic signed [2:0] fetch_base;
  logic [63:0] read_data;
  logic data_valid;
  logic [1:0] data_slot;
  logic [3:0] data_word;
  logic [11:0] data_amplitude;
  logic signed [2:0] data_base;
  logic signed [28:0] product [4];
  logic land_valid;
  logic [1:0] land_slot;
  logic [4:0] land_base;
  logic [3:0] land_own;
  logic [4:0] base_decoded;
  logic [3:0] own_lanes;
  logic signed [13:0] correction [4];

  // line
  logic signed [SLOTS-1:0][15:0] residual;
  logic [SLOTS-1:0] residual_running;
  logic [SLOTS-1:0] residual_saturated;
  logic signed [SLOTS-1:0][15:0] landing;
  logic signed [15:0] own_sum;

  for (genvar i = 0; i < 3; i++) begin : g_active
    assign slot_active[i] = allocated[i] && age[i] < 7'(TEMPLATE_HOLD);
    assign slot_age[i] = age[i];
    assign slot_amplitude[i] = amplitude[i];
  end

  // read choice
  assign first_read = decision_valid && decision_subtract;

  for (genvar i = 0; i < 3; i++) begin : g_eligible
    assign eligible[i] = allocated[i] && word[i] != 5'd0 && word[i] != 5'd16 && due[i] <= 3'd3;
  end

  always_comb begin
    trailing_slot = 2'd0;
    trailing_read = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      if (eligible[i] && (!trailing_read || due[i] <= due[trailing_slot])) begin
        trailing_slot = 2'(i);
        trailing_read = 1'b1;
      end
    end
  end

  assign trailing_go = trailing_read && !first_read;

  always_comb begin
    read_valid = first_read || trailing_read;
    if (first_read) begin
      read_slot = decision_slot;
      read_word = 4'd0;
      read_phase = decision_phase;
      read_base = -3'sd2;
    end else begin
      read_slot = trailing_slot;
      read_word = word[trailing_slot][3:0];
      read_phase = phase[trailing_slot];
      read_base = $signed({1'b0, due[trailing_slot][1:0]});
    end
  end

  // template writes take cycles without a read
  assign write_go = tpl_req && !read_valid && !tpl_ack;

  // The macro is clocked 0.8 ns ahead of these flops, so its inputs come
  // straight from them. They run on the free clock, which the macro shares,
  // so a template write is taken while the pulse clock is stopped.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tpl_ack <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_addr <= '0;
    end else begin
      tpl_ack <= write_go;
      memory_enable <= read_valid || write_go;
      memory_write <= write_go;
      memory_addr <= read_valid ? {read_phase, read_word} : tpl_addr;
    end
  end

  // write data, loaded only by a template write
  clock_gate u_wdata_gate (
    .clk(clk_free),
    .enable(write_go || !rst_n),
    .test_enable(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_wdata <= '0;
    end else if (write_go) begin
      memory_wdata <= tpl_data;
    end
  end

  sram_1p_64x64 u_memory (
    .clk(clk_free),
    .enable(memory_enable),
    .write(memory_write),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      age <= '0;
      amplitude <= '0;
      phase <= '0;
      word <= '0;
      due <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (first_read && decision_slot == 2'(i)) begin
          allocated[i] <= 1'b1;
          age[i] <= 7'd2;
          amplitude[i] <= decision_amplitude;
          phase[i] <= decision_phase;
          word[i] <= 5'd1;
          due[i] <= 3'd1;
        end else if (allocated[i]) begin
          if (age[i] == 7'(TEMPLATE_HOLD)) begin
            allocated[i] <= 1'b0;
          end else begin
            age[i] <= age[i] + 7'd1;
          end
          if (trailing_go && trailing_slot == 2'(i)) begin
            word[i] <= word[i] + 5'd1;
            due[i] <= due[i] + 3'd3;
          end else if (due[i] != 3'd0) begin
            due[i] <= due[i] - 3'd1;
          end
        end
      end
    end
  end

  // The slot holds its amplitude from the first read to the last, so the
  // amplitude is picked up behind the read instead of travelling with it.
  always_comb begin
    fetch_amplitude = amplitude[0];
    for (int i = 1; i < 3; i++) begin
      if (fetch_slot == 2'(i)) begin
        fetch_amplitude = amplitude[i];
      end
    end
  end

  // Read data straight into flops at the macro pins. The macro takes its read
  // at the edge that loads fetch_valid, and ignores it while bist_en is high,
  // so such a read is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_slot <= '0;
      request_word <= '0;
      request_base <= '0;
      fetch_valid <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_base <= '0;
      data_valid <= 1'b0;
      data_slot <= '0;
      data_word <= '0;
      data_amplitude <= '0;
      data_base <= '0;
    end else begin
      request_valid <= read_valid;
      request_slot <= read_slot;
      request_word <= read_word;
      request_base <= read_base;
      fetch_valid <= request_valid && !bist_en;
      fetch_slot <= request_slot;
      fetch_word <= request_word;
      fetch_base <= request_base;
      data_valid <= fetch_valid;
      data_slot <= fetch_slot;
      data_word <= fetch_word;
      data_amplitude <= fetch_amplitude;
      data_base <= fetch_base;
    end
  end

  // These flops stand at the macro pins and take no reset, which keeps the
  // reset tree out of the memory channel. data_valid qualifies them.
  always_ff @(posedge clk) begin
    read_data <= memory_rdata;
  end

  // The pulse clock runs throughout BIST, so these flops take every BIST read.
  assign bist_rdata = read_data;

  // landing slots decoded beside the multiply: bit 0 for the first word in
  // slots -2 to 1, bit 1 + j for a word read j cycles early
  always_comb begin
    base_decoded = '0;
    if (data_base == -3'sd2) begin
      base_decoded[0] = 1'b1;
    end else begin
      base_decoded[1 + int'(data_base[1:0])] = 1'b1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      own_lanes[lane] = 7'({data_word, 2'(lane)}) + 7'd5 <= 7'(post);
    end
  end

  // Amplitude times four taps, rounded in the same stage. Adding 2^13 before
  // taking bits 27 to 14 gives exactly (p[27:13] + 1) >>> 1.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] = $signed({1'b0, data_amplitude}) * $signed(read_data[16*lane +: 16]) + 29'sd8192;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_slot <= '0;
      land_base <= '0;
      land_own <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        correction[lane] <= '0;
      end
    end else begin
      land_valid <= data_valid;
      land_slot <= data_slot;
      land_base <= data_valid ? base_decoded : 5'd0;
      land_own <= data_valid ? own_lanes : 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        correction[lane] <= product[lane][27:14];
      end
    end
  end

  // subtraction into the line
  always_comb begin
    landing = '0;
    for (int index = 0; index <= TOP_SLOT + 2; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (land_base[0] && TOP_SLOT - index == lane - 2) begin
          landing[index] = landing[index] | 16'(correction[lane]);
        end
        for (int early = 0; early < 4; early++) begin
          if (land_base[1 + early] && TOP_SLOT - index == lane + early) begin
            landing[index] = landing[index] | 16'(correction[lane]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      residual_running <= '0;
      residual_saturated <= '0;
    end else begin
      residual[0] <= 16'(deconvolved) - landing[0];
      residual_running[0] <= deconvolved_running;
      residual_saturated[0] <= deconvolved_saturated;
      for (int index = 1; index < SLOTS; index++) begin
        residual[index] <= residual[index-1] - landing[index];
        residual_running[index] <= residual_running[index-1];
        residual_saturated[index] <= residual_saturated[index-1];
      end
    end
  end

  // decision window in slots -2 to 0, leading edge and measured sums from slot -3 down
  assign window_residual = residual[TOP_SLOT+2:TOP_SLOT];
  assign window_running = residual_running[TOP_SLOT+2:TOP_SLOT];
  assign edge_residual = residual[SLOTS-1:TOP_SLOT+3];
  assign edge_running = residual_running[SLOTS-1:TOP_SLOT+4];
  assign tail_saturated = residual_saturated[SLOTS-1];

  // own corrections inside the charge window
  always_comb begin
    own_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (land_own[lane]) begin
        own_sum = own_sum + 16'(correction[lane]);
      end
    end
  end

  // The sum is registered before it leaves for the record adder, because the
  // last lane's flops stand beside the memory, far from the feature unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_slot <= '0;
      own_value <= '0;
    end else begin
      own_valid <= land_valid;
      own_slot <= land_slot;
      own_value <= own_sum;
    end
  end

`ifndef SYNTHESIS
  // The slots start at random, so nothing is judged until reset has acted
  // once. rst_n itself may start high before the group reset reaches it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a trailing word may never pass its deadline
  for (genvar i = 0; i < 3; i++) begin : g_deadline
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      allocated[i] && word[i] != 5'd0 && word[i] != 5'd16 && due[i] == 3'd0 |-> trailing_go && trailing_slot == 2'(i))
      else $error("template slot %0d missed the deadline of word %0d", i, word[i]);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    first_read |-> !(allocated[decision_slot] && age[decision_slot] < 7'(TEMPLATE_HOLD)))
    else $error("template slot %0d allocated while active", decision_slot);
`endif

endmodule

module mbist_ctrl
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mbist,

  output logic bist_mode,

  output logic bist_geom,
  output logic bist_port,
  output logic [1:0] bist_op,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic bist_clear,
  input  logic [GROUPS*GROUP_MEMS-1:0] group_pass,

  output logic top_enable,
  output logic top_write,
  input  logic [TOP_MEMS-1:0] top_mismatch,

  output logic done,
  output logic fail,
  output logic [GROUPS*GROUP_MEMS+TOP_MEMS-1:0] pass
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    RUN,
    GAP,
    DRAIN,
    FINISHED
  } state_t;

  // 64x64 templates, then port a and port b of every 256x32
  localparam logic [1:0] LAST_PHASE = 2'd2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;
  // A run that is left may still have reads in flight. A read issued in the
  // last RUN cycle reaches top_pass 5 cycles later, and the group flags as a
  // clear sent 4 cycles after that RUN cycle would. CLEAR follows RUN through
  // IDLE, 2 cycles later at the earliest, so it lasts 4 cycles and holds the
  // flags clear until the reads of the run that was left have drained.
  localparam logic [4:0] CLEAR_CYCLES = 5'd4;

  state_t state;
  logic mode_delayed;
  logic [1:0] phase;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic [4:0] drain;

  logic [7:0] last_address;
  logic descending;
  logic two_ops;
  logic address_end;
  logic write_now;
  logic data_now;

  logic [3:0] read_delayed;
  logic [TOP_MEMS-1:0] top_pass;
  logic [GROUPS*GROUP_MEMS-1:0] group_pass_held;

  sync_2ff u_mode_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(test_mbist),
    .q(bist_mode)
  );

  // march c-: (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)
  assign last_address = (phase == 2'd0) ? 8'd63 : 8'd255;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign address_end = descending ? (address == 8'd0) : (address == last_address);

  always_comb begin
    write_now = 1'b0;
    data_now = 1'b0;
    case (element)
      3'd0: begin
        write_now = 1'b1;
      end
      3'd1, 3'd3: begin
        write_now = second;
        data_now = second;
      end
      3'd2, 3'd4: begin
        write_now = second;
        data_now = !second;
      end
      default: begin
        write_now = 1'b0;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mode_delayed <= 1'b0;
      phase <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain <= 5'd0;
    end else begin
      mode_delayed <= bist_mode;
      if (!bist_mode) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (!mode_delayed) begin
              drain <= CLEAR_CYCLES;
              state <= CLEAR;
            end
          end
          CLEAR: begin
            phase <= 2'd0;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
            drain <= drain - 5'd1;
            if (drain == 5'd1) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (two_ops && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!address_end) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
              end else if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) || (element == 3'd3)) ? last_address : 8'd0;
              end else if (phase == 2'd1) begin
                state <= GAP;
              end else if (phase != LAST_PHASE) begin
                phase <= phase + 2'd1;
                element <= 3'd0;
                address <= 8'd0;
              end else begin
                drain <= DRAIN_CYCLES;
                state <= DRAIN;
              end
            end
          end
          // The two-port wrapper selects its BIST read data by bist_port, so
          // port a is kept for one idle cycle after its last read until that
          // read's data is captured.
          GAP: begin
            phase <= LAST_PHASE;
            element <= 3'd0;
            address <= 8'd0;
            state <= RUN;
          end
          DRAIN: begin
            drain <= drain - 5'd1;
            if (drain == 5'd1) begin
              state <= FINISHED;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // broadcast from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_geom <= 1'b0;
      bist_port <= 1'b0;
      bist_op <= BIST_IDLE;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      top_enable <= 1'b0;
      top_write <= 1'b0;
    end else begin
      bist_geom <= (phase != 2'd0);
      bist_port <= (phase == 2'd2);
      bist_addr <= address;
      bist_data <= data_now;
      bist_clear <= (state == CLEAR);
      if (state == RUN) begin
        bist_op <= write_now ? BIST_WRITE : BIST_READ;
      end else begin
        bist_op <= BIST_IDLE;
      end
      top_enable <= (state == RUN) && (phase != 2'd0);
      top_write <= write_now;
    end
  end

  // The hit buffer registers the operation beside its macros and the
  // compare of the read data there, so a read's result arrives 4 cycles
  // after the operation leaves these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= '0;
    end else begin
      read_delayed <= {read_delayed[2:0], top_enable && !top_write};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_pass <= '0;
    end else if (state == CLEAR) begin
      top_pass <= '1;
    end else if (read_delayed[3]) begin
      top_pass <= top_pass & ~top_mismatch;
    end
  end

  // The group flags come from flops above each group, up to 4.5 mm away, so
  // they are registered here before the result logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pass_held <= '0;
    end else begin
      group_pass_held <= group_pass;
    end
  end

  // results stay until the next bist entry or reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      pass <= '0;
    end else if (state == CLEAR) begin
      done <= 1'b0;
      fail <= 1'b0;
      pass <= '0;
    end else if ((state == DRAIN) && (drain == 5'd1)) begin
      done <= 1'b1;
      fail <= !(&{top_pass, group_pass_held});
      pass <= {top_pass, group_pass_held};
    end
  end

endmodule

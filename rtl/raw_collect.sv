module raw_collect
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] raw_pre,
  input  logic [4:0] raw_len,
  input  logic [RING_BUFFERS-1:0] raw_mask,
  input  logic [TIME_BITS-1:0] now,
  input  logic [GROUPS-1:0] group_up,

  input  logic trigger_valid,
  input  logic [TIME_BITS-1:0] trigger_time,
  input  logic [7:0] trigger_number,
  output logic trigger_take,

  output logic [GROUPS-1:0] raw_req_valid,
  output logic [GROUPS-1:0] raw_req_ring,
  output logic [GROUPS*TIME_BITS-1:0] raw_req_time,
  output logic [GROUPS*5-1:0] raw_req_len,
  input  logic [GROUPS-1:0] raw_req_ready,
  input  logic [GROUPS-1:0] raw_word_valid,
  input  logic [GROUPS*30-1:0] raw_word_data,
  input  logic [GROUPS-1:0] raw_word_ok,
  input  logic [GROUPS-1:0] raw_word_last,

  output logic block_valid,
  output logic [31:0] block_data,
  output logic block_last,
  input  logic block_ready
);

  localparam int WORD_DEPTH = 16;
  localparam int BLOCK_DEPTH = 2;

  typedef struct packed {
    logic [7:0] number;
    logic [2:0] ring;
    logic cut;
    logic [TIME_BITS-1:0] first_time;
    logic [4:0] words;
  } block_t;

  // ring buffer r is ring r mod RINGS of group r / RINGS
  function automatic logic [1:0] ring_group(logic [2:0] number);
    return 2'(int'(number) / RINGS);
  endfunction

  function automatic logic ring_select(logic [2:0] number);
    return 1'(int'(number) % RINGS);
  endfunction

  // configuration
  logic [4:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
    end else begin
      length <= raw_len > 5'd16 ? 5'd16 : raw_len;
    end
  end

  // group outputs arrive from the top's registers behind the clamps
  logic [GROUPS-1:0] ready_in;
  logic [GROUPS-1:0] word_in;
  logic [GROUPS-1:0] ok_in;
  logic [GROUPS-1:0] last_in;
  logic [29:0] data_in [GROUPS];

  assign ready_in = raw_req_ready;
  assign word_in = raw_word_valid;
  assign ok_in = raw_word_ok;
  assign last_in = raw_word_last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_input
    assign data_in[g] = raw_word_data[g*30 +: 30];
  end

  // word and block fifos
  logic [29:0] word_fifo [WORD_DEPTH];
  logic [4:0] word_write;
  logic [4:0] word_read;
  logic word_room;
  logic word_push;
  logic word_pop;
  logic word_rewind;
  logic [4:0] block_base;

  block_t block_fifo [BLOCK_DEPTH];
  logic [1:0] block_write;
  logic [1:0] block_read;
  logic block_push;
  logic block_pop;
  block_t block_new;
  block_t block_head;
  logic block_space;

  assign word_room = (word_write - word_read) != 5'(WORD_DEPTH);
  assign block_space = (block_write - block_read) != 2'(BLOCK_DEPTH);
  assign block_head = block_fifo[block_read[0]];

  // collection
  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_WAIT,
    COLLECT_NEXT,
    COLLECT_WORDS
  } collect_state_t;

  collect_state_t state;
  logic [TIME_BITS-1:0] first_time;
  logic [7:0] number;
  logic [RING_BUFFERS-1:0] pending;
  logic [2:0] ring;
  logic [1:0] group;
  logic [1:0] next_group;
  logic [4:0] collected;
  logic cut;
  logic [TIME_BITS-1:0] window_age;
  logic written;
  logic [2:0] next_ring;

  // the group writes sample t into its ring at the end of cycle t + 2, so a
  // request set up when now = S + W reaches the group in cycle S + W + 2,
  // the first cycle with the whole window in the ring
  assign written = window_age >= TIME_BITS'(length) || window_age[TIME_BITS-1];
  assign group = ring_group(ring);
  assign next_group = ring_group(next_ring);
  assign trigger_take = state == COLLECT_IDLE && trigger_valid;

  always_comb begin
    next_ring = 3'd0;
    for (int r = RING_BUFFERS - 1; r >= 0; r--) begin
      if (pending[r]) begin
        next_ring = 3'(r);
      end
    end
  end

  always_comb begin
    word_push = 1'b0;
    word_rewind = 1'b0;
    block_push = 1'b0;
    block_new = '{number: number, ring: ring, cut: 1'b1, first_time: first_time, words: 5'd0};
    case (state)
      COLLECT_NEXT: begin
        if (pending != '0 && !group_up[next_group] && block_space) begin
          block_push = 1'b1;
          block_new.ring = next_ring;
        end
      end

      COLLECT_WORDS: begin
        if (!group_up[group]) begin
          word_rewind = 1'b1;
          block_push = 1'b1;
        end else if (word_in[group]) begin
          word_push = ok_in[group] && !cut && word_room;
          if (last_in[group]) begin
            block_push = 1'b1;
            block_new.cut = cut || !ok_in[group] || !word_room;
            block_new.words = collected + {4'd0, word_push};
          end
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT_IDLE;
      pending <= '0;
      ring <= '0;
      collected <= '0;
      cut <= 1'b0;
      raw_req_valid <= '0;
    end else begin
      raw_req_valid <= '0;
      case (state)
        COLLECT_IDLE: begin
          if (trigger_valid && length != 5'd0 && raw_mask != '0) begin
            pending <= raw_mask;
            state <= COLLECT_WAIT;
          end
        end

        COLLECT_WAIT: begin
          if (written) begin
            state <= COLLECT_NEXT;
          end
        end

        COLLECT_NEXT: begin
          if (pending == '0) begin
            state <= COLLECT_IDLE;
          end else if (!group_up[next_group]) begin
            if (block_space) begin
              pending <= pending & ~(RING_BUFFERS'(1) << next_ring);
            end
          end else if (ready_in[next_group] && block_space) begin
            raw_req_valid[next_group] <= 1'b1;
            ring <= next_ring;
            collected <= '0;
            cut <= 1'b0;
            state <= COLLECT_WORDS;
          end
        end

        COLLECT_WORDS: begin
          if (word_push) begin
            collected <= collected + 1'b1;
          end
          if (word_in[group] && (!ok_in[group] || !word_room)) begin
            cut <= 1'b1;
          end
          if (block_push) begin
            pending <= pending & ~(RING_BUFFERS'(1) << ring);
            state <= COLLECT_NEXT;
          end
        end

        default: begin
          state <= COLLECT_IDLE;
        end
      endcase
    end
  end

  // now - S is counted in a register to keep the subtraction off the
  // state path
  always_ff @(posedge clk) begin
    if (trigger_take) begin
      first_time <= trigger_time - {8'd0, raw_pre};
      window_age <= now + 1'b1 + {8'd0, raw_pre} - trigger_time;
      number <= trigger_number;
    end else begin
      window_age <= window_age + 1'b1;
    end
    if (state == COLLECT_NEXT) begin
      block_base <= word_write;
    end
  end

  // request registers, one set beside each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    always_ff @(posedge clk) begin
      if (state == COLLECT_NEXT && next_group == 2'(g)) begin
        raw_req_ring[g] <= ring_select(next_ring);
        raw_req_time[g*TIME_BITS +: TIME_BITS] <= first_time;
        raw_req_len[g*5 +: 5] <= length;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      block_write <= '0;
      block_read <= '0;
    end else begin
      if (word_rewind) begin
        word_write <= block_base;
      end else if (word_push) begin
        word_write <= word_write + 1'b1;
      end
      if (word_pop) begin
        word_read <= word_read + 1'b1;
      end
      if (block_push) begin
        block_write <= block_write + 1'b1;
      end
      if (block_pop) begin
        block_read <= block_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      word_fifo[word_write[3:0]] <= data_in[group];
    end
    if (block_push) begin
      block_fifo[block_write[0]] <= block_new;
    end
  end

  // block output: header, then its words
  logic sending_words;
  logic [4:0] words_left;

  assign block_valid = block_read != block_write;
  assign block_last = sending_words ? words_left == 5'd1 : block_head.words == 5'd0;
  assign word_pop = block_valid && block_ready && sending_words;
  assign block_pop = block_valid && block_ready && block_last;

  always_comb begin
    if (sending_words) begin
      block_data = {WORD_RAW, word_fifo[word_read[3:0]]};
    end else begin
      block_data = {WORD_CONTROL, CTRL_RAW_HEADER, block_head.number, block_head.ring, block_head.cut,
                    block_head.first_time};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_words <= 1'b0;
      words_left <= '0;
    end else if (block_valid && block_ready) begin
      if (!sending_words) begin
        sending_words <= block_head.words != 5'd0;
        words_left <= block_head.words;
      end else begin
        words_left <= words_left - 1'b1;
        if (words_left == 5'd1) begin
          sending_words <= 1'b0;
        end
      end
    end
  end

endmodule

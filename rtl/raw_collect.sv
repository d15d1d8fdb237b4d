module raw_collect
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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
  output logic raw_req_ring,
  output logic [TIME_BITS-1:0] raw_req_time,
  output logic [4:0] raw_req_len,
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

  // Words come from the top's registers above each group, over up to
  // 2.5 mm, so the collected group's word is registered here before use.
  logic word_valid;
  logic word_ok;
  logic word_last;
  logic [29:0] word_data;
  logic [1:0] group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_ok <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= raw_word_valid[group];
      word_ok <= raw_word_ok[group];
      word_last <= raw_word_last[group];
    end
  end

  always_ff @(posedge clk) begin
    word_data <= raw_word_data[group*30 +: 30];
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
  logic word_fifo_clk;

  block_t block_fifo [BLOCK_DEPTH];
  logic [1:0] block_write;
  logic [1:0] block_read;
  logic [1:0] block_used;
  logic block_push;
  logic block_pop;
  block_t block_new;
  block_t block_head;
  logic block_fifo_clk;

  assign word_room = (word_write - word_read) != 5'(WORD_DEPTH);
  assign block_used = block_write - block_read;
  assign block_head = block_fifo[block_read[0]];

  // A trigger is busy from its take until its last block is closed. Pending
  // ring buffers have not been requested yet. The block being collected
  // takes the returning words, and one more block may be requested before
  // it closes.
  logic busy;
  logic [RING_BUFFERS-1:0] pending;
  logic collecting;
  logic [2:0] ring;
  logic queued;
  logic [2:0] queued_ring;
  logic [4:0] collected;
  logic cut;
  logic [4:0] spacing;
  logic [2:0] request_ring;
  logic [TIME_BITS-1:0] first_time;
  logic [7:0] number;
  logic [TIME_BITS-1:0] window_age;
  logic written;
  logic [2:0] next_ring;
  logic [1:0] next_group;
  logic request_due;
  logic request;
  logic skip;
  logic close;
  logic start;
  logic [RING_BUFFERS-1:0] pending_next;
  logic collecting_next;
  logic queued_next;
  logic trigger_clk;

  // The group writes sample t into its ring at the end of cycle t + 2. A
  // request decided when now = S + W passes the flops here and above the
  // group and stands on its ports in cycle S + W + 2, the first cycle with
  // the whole window in the ring.
  assign written = window_age >= TIME_BITS'(length) || window_age[TIME_BITS-1];
  assign group = ring_group(ring);
  assign next_group = ring_group(next_ring);
  assign trigger_take = !busy && trigger_valid;

  always_comb begin
    next_ring = 3'd0;
    for (int r = RING_BUFFERS - 1; r >= 0; r--) begin
      if (pending[r]) begin
        next_ring = 3'(r);
      end
    end
  end

  // The group returns word i of a request 6 + i cycles after the request
  // was decided here, every word in turn. The next request is decided
  // W + 6 cycles after the previous, one cycle before the last word of the
  // previous block is taken, so it needs a free header for both blocks.
  assign request_due = busy && written && pending != '0 && !queued && spacing == 5'd0;
  assign request = request_due && group_up[next_group] && raw_req_ready[next_group]
                   && block_used + 2'(collecting) < 2'(BLOCK_DEPTH);
  assign skip = request_due && !group_up[next_group] && !collecting && block_used != 2'(BLOCK_DEPTH);

  always_comb begin
    word_push = 1'b0;
    word_rewind = 1'b0;
    block_push = 1'b0;
    close = 1'b0;
    block_new = '{number: number, ring: ring, cut: 1'b1, first_time: first_time, words: 5'd0};
    if (skip) begin
      block_push = 1'b1;
      block_new.ring = next_ring;
    end else if (collecting) begin
      if (!group_up[group]) begin
        word_rewind = 1'b1;
        block_push = 1'b1;
        close = 1'b1;
      end else if (word_valid) begin
        word_push = word_ok && !cut && word_room;
        if (word_last) begin
          block_push = 1'b1;
          close = 1'b1;
          block_new.cut = cut || !word_ok || !word_room;
          block_new.words = collected + {4'd0, word_push};
        end
      end
    end
  end

  // a new block starts collecting at once unless another is still open
  assign start = request && (!collecting || close);
  assign pending_next = request || skip ? pending & ~(RING_BUFFERS'(1) << next_ring) : pending;
  assign collecting_next = start || (collecting && (!close || queued));
  assign queued_next = request && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= '0;
      collecting <= 1'b0;
      queued <= 1'b0;
      ring <= '0;
      queued_ring <= '0;
      collected <= '0;
      cut <= 1'b0;
      spacing <= '0;
      request_ring <= '0;
      raw_req_valid <= '0;
    end else begin
      raw_req_valid <= '0;
      if (spacing != 5'd0) begin
        spacing <= spacing - 1'b1;
      end

      if (trigger_take) begin
        busy <= length != 5'd0 && raw_mask != '0;
        pending <= length != 5'd0 ? raw_mask : '0;
      end else begin
        busy <= pending_next != '0 || collecting_next || queued_next;
        pending <= pending_next;
      end
      collecting <= collecting_next;
      queued <= queued_next;

      if (request) begin
        raw_req_valid[next_group] <= 1'b1;
        request_ring <= next_ring;
        spacing <= length + 5'd5;
        queued_ring <= next_ring;
      end

      if (start) begin
        ring <= next_ring;
      end else if (close && queued) begin
        ring <= queued_ring;
      end

      if (start || close) begin
        collected <= '0;
        cut <= 1'b0;
      end else begin
        if (word_push) begin
          collected <= collected + 1'b1;
        end
        if (collecting && word_valid && (!word_ok || !word_room)) begin
          cut <= 1'b1;
        end
      end
    end
  end

  // start and number of the taken trigger
  clock_gate u_trigger_gate (
    .clk(clk),
    .enable(trigger_take),
    .test_enable(test_mode),
    .gated_clk(trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    if (trigger_take) begin
      first_time <= trigger_time - {8'd0, raw_pre};
      number <= trigger_number;
    end
  end

  // now - S is counted in a register to keep the subtraction off the
  // request path
  always_ff @(posedge clk) begin
    if (trigger_take) begin
      window_age <= now + 1'b1 + {8'd0, raw_pre} - trigger_time;
    end else begin
      window_age <= window_age + 1'b1;
    end
    if (start || close) begin
      block_base <= word_rewind ? block_base : word_write + {4'd0, word_push};
    end
  end

  // one request word for every group, loaded above the group with its valid
  assign raw_req_ring = ring_select(request_ring);
  assign raw_req_time = first_time;
  assign raw_req_len = length;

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

  clock_gate u_word_fifo_gate (
    .clk(clk),
    .enable(word_push),
    .test_enable(test_mode),
    .gated_clk(word_fifo_clk)
  );

  always_ff @(posedge word_fifo_clk) begin
    if (word_push) begin
      word_fifo[word_write[3:0]] <= word_data;
    end
  end

  clock_gate u_block_fifo_gate (
    .clk(clk),
    .enable(block_push),
    .test_enable(test_mode),
    .gated_clk(block_fifo_clk)
  );

  always_ff @(posedge block_fifo_clk) begin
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

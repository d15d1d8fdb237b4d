module trigger_matcher
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [TIME_BITS-1:0] now,
  input  logic run,
  input  logic [8:0] trig_pre,
  input  logic [9:0] trig_post,

  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,
  output logic trigger_accepted,
  output logic trigger_dropped,

  output logic raw_trigger_valid,
  output logic [TIME_BITS-1:0] raw_trigger_time,
  output logic [7:0] raw_trigger_number,
  input  logic raw_trigger_take,

  output logic read_request,
  output logic [11:0] read_entry,
  input  logic read_grant,
  input  logic read_miss,
  input  logic read_data_valid,
  input  logic [HIT_RECORD_BITS-1:0] read_data,
  input  logic [11:0] head_count,
  input  logic [11:0] tail_count,
  input  logic loss_valid,
  input  logic [TIME_BITS-1:0] loss_time,

  output logic item_valid,
  output logic [1:0] item_kind,
  output logic [HIT_RECORD_BITS-1:0] item_data,
  input  logic item_ready
);

  localparam logic [1:0] ITEM_HEADER = 2'd0;
  localparam logic [1:0] ITEM_RECORD = 2'd1;
  localparam logic [1:0] ITEM_TRAILER = 2'd2;
  localparam int ITEM_DEPTH = 4;
  localparam int ITEM_BITS = $clog2(ITEM_DEPTH) + 1;
  localparam int SETTLE_CYCLES = 8;
  localparam int SNAPSHOT_SHIFT = 6;
  localparam int SNAPSHOT_SLOTS = 1024 >> SNAPSHOT_SHIFT;

  // window, with pre + post above 512 cut back to post = 512 - pre
  logic [9:0] pre_value;
  logic [10:0] window_sum;
  logic [9:0] width;
  logic [TIME_BITS-1:0] start_delay;
  logic [TIME_BITS-1:0] close_offset;
  logic [TIME_BITS-1:0] split_offset;

  assign window_sum = {2'b00, trig_pre} + {1'b0, trig_post};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_value <= '0;
      width <= '0;
      start_delay <= '0;
      close_offset <= '0;
      split_offset <= '0;
    end else begin
      close_offset <= start_delay + TIME_BITS'((1 << SNAPSHOT_SHIFT) - 1);
      split_offset <= start_delay - TIME_BITS'(HIT_LATENCY) + TIME_BITS'((1 << SNAPSHOT_SHIFT) - 1);
      pre_value <= {1'b0, trig_pre};
      if (window_sum > 11'd512) begin
        width <= 10'd512;
        start_delay <= TIME_BITS'(HIT_LATENCY) + TIME_BITS'(10'd512 - {1'b0, trig_pre});
      end else begin
        width <= window_sum[9:0];
        start_delay <= TIME_BITS'(HIT_LATENCY) + TIME_BITS'(trig_post);
      end
    end
  end

  // trigger input registers
  logic trigger_in;
  logic [TIME_BITS-1:0] trigger_in_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_in <= 1'b0;
    end else begin
      trigger_in <= trig_valid;
    end
  end

  always_ff @(posedge clk) begin
    trigger_in_time <= trig_time;
  end

  // trigger fifo, read by the search and by raw collection
  logic [TIME_BITS-1:0] trigger_fifo [8];
  logic [3:0] fifo_write;
  logic [3:0] search_read;
  logic [3:0] raw_read;
  logic [7:0] raw_number;
  logic fifo_full;
  logic accept;
  logic search_take;
  logic trigger_fifo_clk;

  assign fifo_full = (fifo_write - search_read) == 4'd8 || (fifo_write - raw_read) == 4'd8;
  assign accept = trigger_in && run && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      search_read <= '0;
      raw_read <= '0;
      raw_number <= '0;
      trigger_accepted <= 1'b0;
      trigger_dropped <= 1'b0;
    end else begin
      if (accept) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (search_take) begin
        search_read <= search_read + 1'b1;
      end
      if (raw_trigger_take && raw_trigger_valid) begin
        raw_read <= raw_read + 1'b1;
        raw_number <= raw_number + 1'b1;
      end
      trigger_accepted <= accept;
      trigger_dropped <= trigger_in && !accept;
    end
  end

  clock_gate u_trigger_fifo_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clk(trigger_fifo_clk)
  );

  always_ff @(posedge trigger_fifo_clk) begin
    if (accept) begin
      trigger_fifo[fifo_write[2:0]] <= trigger_in_time;
    end
  end

  // The entries at both read pointers are kept in registers, loaded from the
  // fifo or from the trigger being written, so that no fifo read mux lies in
  // front of the time arithmetic behind them.
  logic [3:0] raw_next;
  logic [3:0] search_next;
  logic [TIME_BITS-1:0] raw_head;
  logic [TIME_BITS-1:0] search_head;

  assign raw_next = raw_read + 4'(raw_trigger_take && raw_trigger_valid);
  assign search_next = search_read + 4'(search_take);

  always_ff @(posedge clk) begin
    raw_head <= raw_next == fifo_write ? trigger_in_time : trigger_fifo[raw_next[2:0]];
    search_head <= search_next == fifo_write ? trigger_in_time : trigger_fifo[search_next[2:0]];
  end

  assign raw_trigger_valid = raw_read != fifo_write;
  assign raw_trigger_time = raw_head;
  assign raw_trigger_number = raw_number;

  // head snapshots at every boundary over the last 1024 cycles
  logic [11:0] snapshot_entry [SNAPSHOT_SLOTS];
  logic [SNAPSHOT_SLOTS-1:0] snapshot_valid;
  logic snapshot_due;
  logic snapshot_clk;

  assign snapshot_due = now[SNAPSHOT_SHIFT-1:0] == '0;

  // open in reset too, since a reset that starts low has no falling edge in simulation
  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_due || !rst_n),
    .test_enable(test_mode),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= '0;
    end else if (now[SNAPSHOT_SHIFT-1:0] == '0) begin
      snapshot_valid[now[9:SNAPSHOT_SHIFT]] <= 1'b1;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    if (now[SNAPSHOT_SHIFT-1:0] == '0) begin
      snapshot_entry[now[9:SNAPSHOT_SHIFT]] <= head_count;
    end
  end

  // item fifo towards the framer
  logic [HIT_RECORD_BITS+1:0] item_fifo [ITEM_DEPTH];
  logic [ITEM_BITS-1:0] item_write;
  logic [ITEM_BITS-1:0] item_read;
  logic [ITEM_BITS-1:0] item_used;
  logic [ITEM_BITS-1:0] item_free;
  logic item_push;
  logic [1:0] push_kind;
  logic [HIT_RECORD_BITS-1:0] push_data;
  logic item_fifo_clk;

  assign item_used = item_write - item_read;
  assign item_free = ITEM_BITS'(ITEM_DEPTH) - item_used;
  assign item_valid = item_used != '0;
  assign {item_kind, item_data} = item_fifo[item_read[ITEM_BITS-2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_write <= '0;
      item_read <= '0;
    end else begin
      if (item_push) begin
        item_write <= item_write + 1'b1;
      end
      if (item_valid && item_ready) begin
        item_read <= item_read + 1'b1;
      end
    end
  end

  clock_gate u_item_fifo_gate (
    .clk(clk),
    .enable(item_push),
    .test_enable(test_mode),
    .gated_clk(item_fifo_clk)
  );

  always_ff @(posedge item_fifo_clk) begin
    if (item_push) begin
      item_fifo[item_write[ITEM_BITS-2:0]] <= {push_kind, push_data};
    end
  end

  // search
  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_LOOKUP,
    SEARCH_WAIT,
    SEARCH_READ,
    SEARCH_SETTLE,
    SEARCH_CLOSE
  } search_state_t;

  search_state_t state;
  logic [TIME_BITS-1:0] trigger_time;
  logic [TIME_BITS-1:0] window_start;
  logic [7:0] search_number;
  logic [11:0] pointer;
  logic [11:0] split;
  logic [11:0] late_pointer;
  logic [11:0] search_end;
  logic [11:0] main_left;
  logic [11:0] late_left;
  logic reload;
  logic [3:0] settle;
  logic [8:0] record_count;
  logic [TIME_BITS-1:0] trigger_age;
  logic due;
  logic snapshot_hit;
  logic [11:0] snapshot_start;
  logic [TIME_BITS-1:SNAPSHOT_SHIFT] window_close;
  logic [TIME_BITS-1:SNAPSHOT_SHIFT] window_split;
  logic close_hit;
  logic [11:0] snapshot_close;
  logic close_before_head;
  logic split_hit;
  logic [11:0] snapshot_split;
  logic first_read;
  logic miss_seen;
  logic [3:0] search_age;
  logic start_incomplete;
  logic stale;
  logic more;
  logic late_more;
  logic use_main;
  logic use_late;
  logic [TIME_BITS-1:0] mark_offset;
  logic incomplete;
  logic incomplete_q;
  logic search_clk;

  // the age is registered, so due and stale see the age of the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_age <= '0;
    end else begin
      trigger_age <= now - trigger_time;
    end
  end

  assign due = trigger_age >= start_delay;

  // The entries left in each part are counted in registers, so that no
  // subtraction lies in front of the request. A jump of either pointer
  // (search start, miss, rewind) recounts them in a cycle without a request.
  assign more = main_left != 12'd0 && !main_left[11];
  assign late_more = late_left != 12'd0 && !late_left[11];

  // reads in flight: three cycles of the buffer's read and the match stage
  logic [3:0] flight_valid;
  logic [3:0] flight_late;
  logic [11:0] flight_entry [4];
  logic in_flight;
  logic ours;
  logic [ITEM_BITS-1:0] main_reserved;

  assign in_flight = |flight_valid;
  assign ours = read_data_valid && flight_valid[2];

  always_comb begin
    main_reserved = '0;
    for (int stage = 0; stage < 4; stage++) begin
      main_reserved = main_reserved + ITEM_BITS'(flight_valid[stage] && !flight_late[stage]);
    end
  end

  // A read of the main part is issued only while the item fifo has room for
  // it and for every main read still in flight, since nearly all of them
  // match. Entries written after the window end hold only late hits and are
  // read in the other cycles, so that they cost no link time.
  assign use_main = more && item_free > main_reserved;
  assign use_late = !use_main && late_more;
  assign read_entry = use_main ? pointer : late_pointer;
  assign read_request = state == SEARCH_READ && !reload && (use_main || use_late);
  assign search_take = state == SEARCH_IDLE && search_read != fifo_write;
  assign mark_offset = loss_time - window_start;
  assign incomplete = loss_valid && !mark_offset[TIME_BITS-1];

  // the snapshot taken at the boundary at or before the window
  // start counts only entries written before that boundary, and each of
  // them holds a time below the window start, so none of them can match.
  // entries from the first boundary at or after T + post on were written
  // after the window end, and those from the first boundary at or after
  // T + post + HIT_LATENCY on hold times at or after the window end, so the
  // search splits and stops there. a slot is written at the end of its
  // boundary cycle, so it holds that boundary's snapshot from the next
  // cycle until it is written again 1024 cycles later.
  logic [TIME_BITS-1:0] start_slot_age;
  logic [TIME_BITS-1:0] split_slot_age;
  logic [TIME_BITS-1:0] close_slot_age;

  assign start_slot_age = now - {window_start[TIME_BITS-1:SNAPSHOT_SHIFT], SNAPSHOT_SHIFT'(0)};
  assign split_slot_age = now - {window_split, SNAPSHOT_SHIFT'(0)};
  assign close_slot_age = now - {window_close, SNAPSHOT_SHIFT'(0)};

  always_ff @(posedge clk) begin
    snapshot_hit <= snapshot_valid[window_start[9:SNAPSHOT_SHIFT]]
                    && start_slot_age != 16'd0 && start_slot_age < 16'd1024;
    snapshot_start <= snapshot_entry[window_start[9:SNAPSHOT_SHIFT]];
    split_hit <= snapshot_valid[window_split[9:SNAPSHOT_SHIFT]]
                 && split_slot_age != 16'd0 && split_slot_age < 16'd1024;
    snapshot_split <= snapshot_entry[window_split[9:SNAPSHOT_SHIFT]];
    close_hit <= snapshot_valid[window_close[9:SNAPSHOT_SHIFT]]
                 && close_slot_age != 16'd0 && close_slot_age < 16'd1024;
    snapshot_close <= snapshot_entry[window_close[9:SNAPSHOT_SHIFT]];
  end

  logic [11:0] search_limit;
  logic [11:0] start_entry;
  logic [11:0] split_entry;

  assign close_before_head = close_hit && head_count - snapshot_close < 12'h800;
  assign search_limit = close_before_head ? snapshot_close : head_count;
  assign start_entry = snapshot_hit ? snapshot_start : tail_count;
  assign split_entry = split_hit ? snapshot_split : search_limit;

  // match on the returned entry. a match that finds the item fifo full
  // rewinds the search to that entry and drops the reads behind it, so
  // that entries which do not match never wait for room in the fifo.
  logic [TIME_BITS-1:0] window_offset;
  logic match;
  logic rewind;
  logic main_back;
  logic late_back;
  logic [11:0] main_back_entry;
  logic [11:0] late_back_entry;
  logic [HIT_RECORD_BITS-1:0] match_record;

  assign window_offset = read_data[STRIP_HIT_BITS-1 -: TIME_BITS] - window_start;
  assign rewind = match && item_free == '0;

  // The compare stands beside the buffer's read flops at the west end of
  // the memories and the item fifo at their east end, so the match and its
  // record are registered before the wire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= ours && window_offset < {6'd0, width} && !rewind;
    end
  end

  always_ff @(posedge clk) begin
    match_record <= read_data;
  end

  // oldest dropped read of each part
  always_comb begin
    main_back = 1'b0;
    late_back = 1'b0;
    main_back_entry = pointer;
    late_back_entry = late_pointer;
    for (int stage = 0; stage < 4; stage++) begin
      if (flight_valid[stage] && !flight_late[stage]) begin
        main_back = 1'b1;
        main_back_entry = flight_entry[stage];
      end
      if (flight_valid[stage] && flight_late[stage]) begin
        late_back = 1'b1;
        late_back_entry = flight_entry[stage];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (rewind) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[2:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_entry[0] <= read_entry;
    flight_entry[1] <= flight_entry[0];
    flight_entry[2] <= flight_entry[1];
    flight_entry[3] <= flight_entry[2];
    flight_late <= {flight_late[2:0], use_late};
    incomplete_q <= incomplete;
  end

  always_comb begin
    item_push = 1'b0;
    push_kind = ITEM_RECORD;
    push_data = match_record;
    if (match) begin
      item_push = !rewind;
    end else if (state == SEARCH_WAIT && due && item_free != '0) begin
      item_push = 1'b1;
      push_kind = ITEM_HEADER;
      push_data = HIT_RECORD_BITS'({search_number, trigger_time});
    end else if (state == SEARCH_CLOSE && item_free != '0) begin
      item_push = 1'b1;
      push_kind = ITEM_TRAILER;
      push_data = HIT_RECORD_BITS'({search_number, stale || start_incomplete || (miss_seen && incomplete_q),
                                    record_count});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH_IDLE;
      search_number <= '0;
      pointer <= '0;
      split <= '0;
      late_pointer <= '0;
      search_end <= '0;
      main_left <= '0;
      late_left <= '0;
      reload <= 1'b0;
      settle <= '0;
      first_read <= 1'b0;
      miss_seen <= 1'b0;
      search_age <= '0;
      start_incomplete <= 1'b0;
      stale <= 1'b0;
      record_count <= '0;
    end else begin
      if (match && !rewind) begin
        record_count <= record_count + 1'b1;
      end
      if (read_grant || read_miss) begin
        first_read <= 1'b0;
      end
      if (read_miss && !first_read) begin
        miss_seen <= 1'b1;
      end
      if (search_age != 4'd15) begin
        search_age <= search_age + 1'b1;
      end
      if (search_age == 4'(SETTLE_CYCLES)) begin
        start_incomplete <= incomplete;
      end

      case (state)
        SEARCH_IDLE: begin
          if (search_take) begin
            state <= SEARCH_LOOKUP;
          end
        end

        SEARCH_LOOKUP: begin
          state <= SEARCH_WAIT;
        end

        SEARCH_WAIT: begin
          record_count <= '0;
          if (due && item_free != '0) begin
            pointer <= start_entry;
            split <= split_entry;
            late_pointer <= split_entry;
            search_end <= search_limit;
            reload <= 1'b1;
            first_read <= 1'b1;
            miss_seen <= 1'b0;
            stale <= trigger_age[TIME_BITS-1];
            search_age <= '0;
            state <= SEARCH_READ;
          end
        end

        SEARCH_READ: begin
          if (rewind) begin
            if (main_back) begin
              pointer <= main_back_entry;
            end
            if (late_back) begin
              late_pointer <= late_back_entry;
            end
            reload <= 1'b1;
          end else if (reload) begin
            main_left <= split - pointer;
            late_left <= search_end - late_pointer;
            reload <= 1'b0;
          end else if (read_miss && use_main) begin
            pointer <= tail_count;
            reload <= 1'b1;
          end else if (read_miss) begin
            late_pointer <= tail_count;
            reload <= 1'b1;
          end else if (read_grant && use_main) begin
            pointer <= pointer + 1'b1;
            main_left <= main_left - 1'b1;
          end else if (read_grant) begin
            late_pointer <= late_pointer + 1'b1;
            late_left <= late_left - 1'b1;
          end
          if (!more && !late_more && !in_flight && !reload) begin
            settle <= 4'(SETTLE_CYCLES);
            state <= SEARCH_SETTLE;
          end
        end

        SEARCH_SETTLE: begin
          settle <= settle - 1'b1;
          if (settle == 4'd1) begin
            state <= SEARCH_CLOSE;
          end
        end

        SEARCH_CLOSE: begin
          if (item_free != '0) begin
            search_number <= search_number + 1'b1;
            state <= SEARCH_IDLE;
          end
        end

        default: begin
          state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  clock_gate u_search_gate (
    .clk(clk),
    .enable(search_take),
    .test_enable(test_mode),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (search_take) begin
      trigger_time <= search_head;
      window_start <= search_head - {6'd0, pre_value};
      window_close <= (TIME_BITS - SNAPSHOT_SHIFT)'((search_head + close_offset) >> SNAPSHOT_SHIFT);
      window_split <= (TIME_BITS - SNAPSHOT_SHIFT)'((search_head + split_offset) >> SNAPSHOT_SHIFT);
    end
  end

endmodule

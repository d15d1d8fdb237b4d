module hit_buffer
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [TIME_BITS-1:0] now,
  input  logic bist_active,

  input  logic write_valid,
  input  logic [HIT_RECORD_BITS-1:0] write_record,

  input  logic merge_loss_valid,
  input  logic [TIME_BITS-1:0] merge_loss_time,

  input  logic read_request,
  input  logic [11:0] read_entry,
  output logic read_grant,
  output logic read_miss,
  output logic read_data_valid,
  output logic [HIT_RECORD_BITS-1:0] read_data,

  output logic [11:0] head_count,
  output logic [11:0] tail_count,
  output logic loss_valid,
  output logic [TIME_BITS-1:0] loss_time,

  input  logic bist_port,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [1:0] bist_mismatch
);

  localparam int AHEAD = 8;
  localparam int EPOCHS = 4;
  localparam int EPOCH_BITS = $clog2(EPOCHS) + 1;
  localparam int EPOCH_SHIFT = 8;

  typedef struct packed {
    logic valid;
    logic [TIME_BITS-1:0] time_value;
  } loss_t;

  function automatic loss_t later(loss_t a, loss_t b);
    logic [TIME_BITS-1:0] difference;
    difference = a.time_value - b.time_value;
    if (!a.valid) begin
      return b;
    end
    if (!b.valid) begin
      return a;
    end
    return difference[TIME_BITS-1] ? b : a;
  endfunction

  function automatic logic recent(logic [TIME_BITS-1:0] time_value, logic [TIME_BITS-1:0] reference);
    logic [TIME_BITS-1:0] age;
    age = reference - time_value;
    return age < 16'h7f00;
  endfunction

  // entry numbers run over 12 bits and the low 8 bits address the macros
  logic [11:0] head;
  logic [11:0] tail;
  logic [7:0] count;
  logic writing;
  logic full;

  assign head_count = head;
  assign tail_count = tail;
  assign writing = write_valid && !bist_active;
  assign full = count == 8'd255;

  // removal: overwrite when full, retirement by age
  logic overwrite;
  logic retire;
  logic remove;
  logic tail_aged;

  assign overwrite = writing && full;
  assign retire = !overwrite && tail_aged && !bist_active;
  assign remove = overwrite || retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (bist_active) begin
      tail <= head;
      count <= '0;
    end else begin
      head <= head + {11'd0, writing};
      tail <= tail + {11'd0, remove};
      count <= count + {7'd0, writing} - {7'd0, remove};
    end
  end

  // port b serves the search alone
  logic [11:0] offset;
  logic in_range;

  assign offset = read_entry - tail;
  assign in_range = offset < {4'b0000, count};
  assign read_miss = read_request && (!in_range || bist_active);
  assign read_grant = read_request && in_range && !bist_active;

  // Port a reads ahead the times of the entries at the tail in cycles
  // without a write, so that a removed entry's time is known when it leaves.
  // Slot e mod 8 holds entry e while e is within 8 entries of the tail.
  logic [TIME_BITS-1:0] ahead_time [AHEAD];
  logic [AHEAD-1:0] ahead_valid;
  logic [11:0] fetch;
  logic [11:0] fetch_offset;
  logic fetch_go;
  logic fetch_skip;

  assign fetch_offset = fetch - tail;
  assign fetch_go = !writing && !bist_active && fetch_offset < 12'(AHEAD) && fetch_offset < {4'b0000, count};
  assign fetch_skip = remove && fetch_offset == 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
    end else if (bist_active) begin
      fetch <= head;
    end else if (fetch_go || fetch_skip) begin
      fetch <= fetch + 1'b1;
    end
  end

  // macro inputs from flops
  logic write_enable_q;
  logic fetch_enable_q;
  logic [7:0] write_addr_q;
  logic [HIT_RECORD_BITS-1:0] write_data_q;
  logic read_enable_q;
  logic [7:0] read_addr_q;
  logic [2:0] search_stage;
  logic [2:0] fetch_stage;
  logic [4:0] fetch_entry [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      fetch_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      search_stage <= '0;
      fetch_stage <= '0;
    end else begin
      write_enable_q <= writing;
      fetch_enable_q <= fetch_go;
      read_enable_q <= read_grant;
      if (bist_active) begin
        search_stage <= '0;
        fetch_stage <= '0;
      end else begin
        search_stage <= {search_stage[1:0], read_grant};
        fetch_stage <= {fetch_stage[1:0], fetch_go};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= writing ? head[7:0] : fetch[7:0];
    write_data_q <= write_record;
    read_addr_q <= read_entry[7:0];
    // a fetched entry returns at most 3 below the tail or 7 above it, so 5
    // bits of its number tell where it lies
    fetch_entry[0] <= fetch[4:0];
    fetch_entry[1] <= fetch_entry[0];
    fetch_entry[2] <= fetch_entry[1];
  end

  logic [31:0] rdata_low;
  logic [31:0] rdata_high;
  logic [31:0] fetch_rdata_low;
  logic [31:0] fetch_rdata_high;

  // bist read data is taken from the port outputs below, after their flops
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] bist_mux_low;
  logic [31:0] bist_mux_high;
  // verilator lint_on UNUSEDSIGNAL

  // The BIST controller stands at the west end, so its operation is
  // registered here beside the macros and reaches their pins a cycle later.
  logic bist_port_q;
  logic bist_enable_q;
  logic bist_write_q;
  logic [7:0] bist_addr_q;
  logic bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_port_q <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_port_q <= bist_port;
      bist_enable_q <= bist_enable;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  sram_2p_256x32 u_low (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_addr(write_addr_q),
    .wdata(write_data_q[31:0]),
    .read_enable(read_enable_q),
    .read_addr(read_addr_q),
    .rdata(rdata_low),
    .write_port_read(fetch_enable_q),
    .write_port_rdata(fetch_rdata_low),
    .bist_en(bist_active),
    .bist_port(bist_port_q),
    .bist_enable(bist_enable_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_wdata({32{bist_data_q}}),
    .bist_rdata(bist_mux_low)
  );

  sram_2p_256x32 u_high (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_addr(write_addr_q),
    .wdata({4'b0000, write_data_q[HIT_RECORD_BITS-1:32]}),
    .read_enable(read_enable_q),
    .read_addr(read_addr_q),
    .rdata(rdata_high),
    .write_port_read(fetch_enable_q),
    .write_port_rdata(fetch_rdata_high),
    .bist_en(bist_active),
    .bist_port(bist_port_q),
    .bist_enable(bist_enable_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_wdata({32{bist_data_q}}),
    .bist_rdata(bist_mux_high)
  );

  // Read data of both ports goes straight into flops at the macro pins. The
  // bist port select follows the flops, because the wrapper's own select
  // left too little of the cycle after the macro's read delay.
  logic [63:0] port_b_data;
  logic [63:0] port_a_data;

  always_ff @(posedge clk) begin
    port_b_data <= {rdata_high, rdata_low};
    port_a_data <= {fetch_rdata_high, fetch_rdata_low};
  end

  // bist compare beside the macros, two cycles after the operation
  logic [1:0] bist_port_delayed;
  logic [1:0] bist_data_delayed;
  logic [63:0] bist_rdata;

  assign bist_rdata = bist_port_delayed[1] ? port_b_data : port_a_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_port_delayed <= '0;
      bist_data_delayed <= '0;
      bist_mismatch <= '0;
    end else begin
      bist_port_delayed <= {bist_port_delayed[0], bist_port_q};
      bist_data_delayed <= {bist_data_delayed[0], bist_data_q};
      bist_mismatch[0] <= bist_rdata[31:0] != {32{bist_data_delayed[1]}};
      bist_mismatch[1] <= bist_rdata[63:32] != {32{bist_data_delayed[1]}};
    end
  end
  assign read_data_valid = search_stage[2];
  assign read_data = port_b_data[HIT_RECORD_BITS-1:0];

  // look-ahead slots
  logic [TIME_BITS-1:0] fetched_time;
  logic [4:0] fetched_offset;
  logic fetched_keep;
  logic ahead_clk;

  assign fetched_time = port_a_data[STRIP_HIT_BITS-1 -: TIME_BITS];
  assign fetched_offset = fetch_entry[2] - tail[4:0];
  assign fetched_keep = fetch_stage[2] && fetched_offset < 5'(AHEAD) && !(remove && fetched_offset == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= '0;
    end else if (bist_active) begin
      ahead_valid <= '0;
    end else begin
      for (int slot = 0; slot < AHEAD; slot++) begin
        if (fetched_keep && fetch_entry[2][2:0] == 3'(slot)) begin
          ahead_valid[slot] <= 1'b1;
        end else if (remove && tail[2:0] == 3'(slot)) begin
          ahead_valid[slot] <= 1'b0;
        end
      end
    end
  end

  clock_gate u_ahead_gate (
    .clk(clk),
    .enable(fetched_keep),
    .test_enable(test_mode),
    .gated_clk(ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    if (fetched_keep) begin
      ahead_time[fetch_entry[2][2:0]] <= fetched_time;
    end
  end

  // Retirement takes the tail's time from its slot over two registered
  // steps, so it waits until the tail has stood still for two cycles.
  logic front_valid;
  logic [TIME_BITS-1:0] front_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      tail_aged <= 1'b0;
    end else begin
      front_valid <= ahead_valid[tail[2:0]] && !remove && !bist_active;
      tail_aged <= front_valid && !remove && !bist_active
                   && now - front_time >= TIME_BITS'(RETIRE_AGE - 1);
    end
  end

  always_ff @(posedge clk) begin
    front_time <= ahead_time[tail[2:0]];
  end

  // write epochs: the head at each 128-cycle boundary since which entries
  // were written. an entry below a boundary's head was written before that
  // boundary, so its hit time lies before it. a full list skips boundaries,
  // which only moves the bound later.
  logic [11:0] epoch_head [EPOCHS];
  logic [TIME_BITS-1:EPOCH_SHIFT] epoch_time [EPOCHS];
  logic [EPOCH_BITS-1:0] epoch_write;
  logic [EPOCH_BITS-1:0] epoch_read;
  logic [11:0] epoch_last;
  logic epoch_empty;
  logic epoch_push;
  logic epoch_pop;
  logic epoch_front_valid;
  logic [11:0] epoch_front_head;
  logic [TIME_BITS-1:EPOCH_SHIFT] epoch_front_time;
  logic [11:0] epoch_left;
  logic epoch_clk;

  assign epoch_empty = epoch_write == epoch_read;
  assign epoch_push = now[EPOCH_SHIFT-1:0] == '0 && head != epoch_last && (epoch_write - epoch_read) != EPOCH_BITS'(EPOCHS);
  assign epoch_left = epoch_front_head - tail;
  assign epoch_pop = epoch_front_valid && (epoch_left == 12'd0 || epoch_left[11]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_write <= '0;
      epoch_read <= '0;
      epoch_last <= '0;
      epoch_front_valid <= 1'b0;
    end else if (bist_active) begin
      epoch_read <= epoch_write;
      epoch_last <= head;
      epoch_front_valid <= 1'b0;
    end else begin
      if (epoch_push) begin
        epoch_write <= epoch_write + 1'b1;
        epoch_last <= head;
      end
      if (epoch_pop) begin
        epoch_read <= epoch_read + 1'b1;
      end
      epoch_front_valid <= !epoch_empty && !epoch_pop;
    end
  end

  clock_gate u_epoch_gate (
    .clk(clk),
    .enable(epoch_push),
    .test_enable(test_mode),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (epoch_push) begin
      epoch_head[epoch_write[EPOCH_BITS-2:0]] <= head;
      epoch_time[epoch_write[EPOCH_BITS-2:0]] <= now[TIME_BITS-1:EPOCH_SHIFT];
    end
  end

  always_ff @(posedge clk) begin
    epoch_front_head <= epoch_head[epoch_read[EPOCH_BITS-2:0]];
    epoch_front_time <= epoch_time[epoch_read[EPOCH_BITS-2:0]];
  end

  // Removed entry's time: its slot when the look-ahead holds it, else the
  // bound of the first epoch above it. When the epoch front still lags
  // behind the entry, now stands in, which is also a bound.
  logic removed_valid;
  logic removed_known;
  logic [11:0] removed_entry;
  logic [TIME_BITS-1:0] removed_slot_time;
  logic [11:0] bound_left;
  logic [TIME_BITS-1:0] bound_time;
  loss_t removed_choice;

  assign bound_left = epoch_front_head - removed_entry;
  assign bound_time = epoch_front_valid && bound_left != 12'd0 && !bound_left[11]
                      ? {epoch_front_time, EPOCH_SHIFT'(0)} - 1'b1 : now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed_valid <= 1'b0;
      removed_choice <= '0;
    end else if (bist_active) begin
      removed_valid <= 1'b0;
      removed_choice <= '0;
    end else begin
      removed_valid <= remove;
      removed_choice <= '{valid: removed_valid, time_value: removed_known ? removed_slot_time : bound_time};
    end
  end

  always_ff @(posedge clk) begin
    removed_known <= ahead_valid[tail[2:0]];
    removed_slot_time <= ahead_time[tail[2:0]];
    removed_entry <= tail;
  end

  // incomplete mark: latest time among removed entries and merge drops
  loss_t removed;
  loss_t merge_loss;
  loss_t candidate;
  loss_t mark;
  loss_t mark_kept;
  logic [TIME_BITS-1:0] mark_age;

  assign mark_age = now - mark.time_value;
  assign mark_kept = '{valid: mark.valid && !mark_age[TIME_BITS-1], time_value: mark.time_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed <= '0;
      merge_loss <= '0;
      candidate <= '0;
      mark <= '0;
    end else begin
      removed <= '{valid: removed_choice.valid && recent(removed_choice.time_value, now),
                   time_value: removed_choice.time_value};
      merge_loss <= '{valid: merge_loss_valid, time_value: merge_loss_time};
      candidate <= later(removed, merge_loss);
      if (bist_active) begin
        mark <= '{valid: 1'b1, time_value: now};
      end else begin
        mark <= later(mark_kept, candidate);
      end
    end
  end

  assign loss_valid = mark_kept.valid;
  assign loss_time = mark_kept.time_value;

endmodule

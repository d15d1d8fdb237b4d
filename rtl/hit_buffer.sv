module hit_buffer
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

  input  logic bist_en,
  input  logic bist_port,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  typedef struct packed {
    logic valid;
    logic [TIME_BITS-1:0] time_value;
  } loss_t;

  typedef enum logic [1:0] {
    READ_NONE = 2'd0,
    READ_SEARCH = 2'd1,
    READ_PROBE = 2'd2
  } read_kind_t;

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
  logic empty;

  assign head_count = head;
  assign tail_count = tail;
  assign writing = write_valid && !bist_active;
  assign full = count == 8'd255;
  assign empty = count == 8'd0;

  // time of the tail entry, read by a probe while the buffer is not full
  // or has been quiet for 64 cycles
  logic [TIME_BITS-1:0] tail_time;
  logic tail_aged;
  logic tail_settled;
  logic tail_known;
  logic probe_busy;
  logic probe_current;
  logic [5:0] quiet;

  // removal: overwrite when full, retirement by age
  logic overwrite;
  logic retire;
  logic remove;

  assign overwrite = writing && full;
  assign retire = !overwrite && tail_known && tail_settled && tail_aged;
  assign remove = overwrite || retire;

  // port b: search first, a probe waits at most eight cycles
  logic [11:0] offset;
  logic in_range;
  logic probe_wanted;
  logic probe_forced;
  logic probe_go;
  logic [2:0] probe_wait;

  assign offset = read_entry - tail;
  assign in_range = offset < {4'b0000, count};
  assign probe_wanted = !tail_known && !probe_busy && !empty && !remove && !bist_active
                     && (!full || quiet == 6'd63);
  assign probe_forced = probe_wanted && probe_wait == 3'd7;
  assign read_miss = read_request && (!in_range || bist_active);
  assign read_grant = read_request && in_range && !bist_active && !probe_forced;
  assign probe_go = probe_wanted && (!read_request || probe_forced);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_wait <= '0;
      quiet <= '0;
    end else begin
      if (probe_wanted && !probe_go) begin
        probe_wait <= probe_wait + 1'b1;
      end else begin
        probe_wait <= '0;
      end
      if (writing) begin
        quiet <= '0;
      end else if (quiet != 6'd63) begin
        quiet <= quiet + 1'b1;
      end
    end
  end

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

  // write epochs: the head at each 64-cycle boundary since which entries
  // were written. an entry below a boundary's head was written before that
  // boundary, so its hit time lies before it. a full list skips boundaries,
  // which only moves the bound later.
  logic [11:0] epoch_head [16];
  logic [TIME_BITS-1:6] epoch_time [16];
  logic [4:0] epoch_write;
  logic [4:0] epoch_read;
  logic [11:0] epoch_last;
  logic epoch_empty;
  logic epoch_push;
  logic epoch_pop;
  logic [11:0] epoch_left;
  logic [TIME_BITS-1:0] tail_bound;

  assign epoch_empty = epoch_write == epoch_read;
  assign epoch_push = now[5:0] == 6'd0 && head != epoch_last && (epoch_write - epoch_read) != 5'd16;
  assign epoch_left = epoch_head[epoch_read[3:0]] - tail;
  assign epoch_pop = !epoch_empty && (epoch_left == 12'd0 || epoch_left[11]);
  assign tail_bound = epoch_empty ? now : {epoch_time[epoch_read[3:0]], 6'd0} - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_write <= '0;
      epoch_read <= '0;
      epoch_last <= '0;
    end else if (bist_active) begin
      epoch_read <= epoch_write;
      epoch_last <= head;
    end else begin
      if (epoch_push) begin
        epoch_write <= epoch_write + 1'b1;
        epoch_last <= head;
      end
      if (epoch_pop) begin
        epoch_read <= epoch_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_push) begin
      epoch_head[epoch_write[3:0]] <= head;
      epoch_time[epoch_write[3:0]] <= now[TIME_BITS-1:6];
    end
  end

  // macro inputs from flops
  logic write_enable_q;
  logic [7:0] write_addr_q;
  logic [HIT_RECORD_BITS-1:0] write_data_q;
  logic read_enable_q;
  logic [7:0] read_addr_q;
  read_kind_t kind_issued;
  read_kind_t kind_macro;
  read_kind_t kind_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      kind_issued <= READ_NONE;
      kind_macro <= READ_NONE;
      kind_returned <= READ_NONE;
    end else begin
      write_enable_q <= writing;
      read_enable_q <= probe_go || read_grant;
      if (bist_active) begin
        kind_issued <= READ_NONE;
        kind_macro <= READ_NONE;
        kind_returned <= READ_NONE;
      end else begin
        if (probe_go) begin
          kind_issued <= READ_PROBE;
        end else if (read_grant) begin
          kind_issued <= READ_SEARCH;
        end else begin
          kind_issued <= READ_NONE;
        end
        kind_macro <= kind_issued;
        kind_returned <= kind_macro;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= head[7:0];
    write_data_q <= write_record;
    if (probe_go) begin
      read_addr_q <= tail[7:0];
    end else begin
      read_addr_q <= read_entry[7:0];
    end
  end

  logic [31:0] rdata_low;
  logic [31:0] rdata_high;
  logic [31:0] bist_rdata_low;
  logic [31:0] bist_rdata_high;

  sram_2p_256x32 u_low (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_addr(write_addr_q),
    .wdata(write_data_q[31:0]),
    .read_enable(read_enable_q),
    .read_addr(read_addr_q),
    .rdata(rdata_low),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata_low)
  );

  sram_2p_256x32 u_high (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_addr(write_addr_q),
    .wdata({4'b0000, write_data_q[HIT_RECORD_BITS-1:32]}),
    .read_enable(read_enable_q),
    .read_addr(read_addr_q),
    .rdata(rdata_high),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata_high)
  );

  // read data straight into flops at the macro pins
  logic [HIT_RECORD_BITS-1:0] returned;
  logic [TIME_BITS-1:0] returned_time;

  always_ff @(posedge clk) begin
    returned <= {rdata_high[HIT_RECORD_BITS-33:0], rdata_low};
    bist_rdata <= {bist_rdata_high, bist_rdata_low};
  end

  assign returned_time = returned[STRIP_HIT_BITS-1 -: TIME_BITS];
  assign read_data_valid = kind_returned == READ_SEARCH;
  assign read_data = returned;

  // probe bookkeeping
  logic probe_back;

  assign probe_back = kind_returned == READ_PROBE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_known <= 1'b0;
      probe_busy <= 1'b0;
      probe_current <= 1'b0;
    end else if (bist_active) begin
      tail_known <= 1'b0;
      probe_busy <= 1'b0;
      probe_current <= 1'b0;
    end else begin
      if (probe_go) begin
        probe_busy <= 1'b1;
        probe_current <= 1'b1;
      end else if (probe_back) begin
        probe_busy <= 1'b0;
        probe_current <= 1'b0;
      end else if (remove) begin
        probe_current <= 1'b0;
      end

      if (remove) begin
        tail_known <= 1'b0;
      end else if (probe_back && probe_current) begin
        tail_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_back && probe_current && !remove) begin
      tail_time <= returned_time;
    end
  end

  // The age compare is registered one cycle early, so it is ignored in the
  // cycle after a new tail time is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_aged <= 1'b0;
      tail_settled <= 1'b0;
    end else begin
      tail_aged <= now - tail_time >= TIME_BITS'(RETIRE_AGE - 1);
      tail_settled <= !(probe_back && probe_current && !remove);
    end
  end

  // incomplete mark: latest time among removed entries and merge drops,
  // with the write-epoch bound for an entry whose time was not read
  loss_t removed;
  loss_t merge_loss;
  loss_t candidate;
  loss_t mark;
  loss_t mark_kept;
  logic [TIME_BITS-1:0] removed_time;
  logic [TIME_BITS-1:0] mark_age;

  assign removed_time = tail_known ? tail_time : tail_bound;
  assign mark_age = now - mark.time_value;
  assign mark_kept = '{valid: mark.valid && !mark_age[TIME_BITS-1], time_value: mark.time_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed <= '0;
      merge_loss <= '0;
      candidate <= '0;
      mark <= '0;
    end else begin
      removed <= '{valid: remove && recent(removed_time, now), time_value: removed_time};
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

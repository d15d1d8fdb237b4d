module hub_bench;
  import noatak_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic [GROUPS-1:0] group_hit_valid;
  logic [GROUPS*GROUP_HIT_BITS-1:0] group_hit_data;
  logic [GROUPS-1:0] group_hit_lost;
  logic [GROUPS-1:0] group_up;
  logic trig_valid;
  logic [TIME_BITS-1:0] trig_time;
  logic ro_ready;
  logic run;
  logic bist_active;
  logic [8:0] trig_pre;
  logic [9:0] trig_post;
  logic [7:0] raw_pre;
  logic [4:0] raw_len;
  logic [RING_BUFFERS-1:0] raw_mask;

  // top registers behind the clamps, left open so that the hub sees what
  // a group sends while its up flag is low
  logic [GROUPS-1:0] hit_valid_q;
  logic [GROUPS*GROUP_HIT_BITS-1:0] hit_data_q;
  logic [GROUPS-1:0] hit_lost_q;
  logic [GROUPS-1:0] raw_req_ready;
  logic [GROUPS-1:0] raw_word_valid;
  logic [GROUPS*30-1:0] raw_word_data;
  logic [GROUPS-1:0] raw_word_ok;
  logic [GROUPS-1:0] raw_word_last;
  logic [GROUPS-1:0] raw_req_ready_q;
  logic [GROUPS-1:0] raw_word_valid_q;
  logic [GROUPS*30-1:0] raw_word_data_q;
  logic [GROUPS-1:0] raw_word_ok_q;
  logic [GROUPS-1:0] raw_word_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q <= '0;
      hit_lost_q <= '0;
      raw_req_ready_q <= '0;
      raw_word_valid_q <= '0;
      raw_word_ok_q <= '0;
      raw_word_last_q <= '0;
    end else begin
      hit_valid_q <= group_hit_valid;
      hit_lost_q <= group_hit_lost;
      raw_req_ready_q <= raw_req_ready;
      raw_word_valid_q <= raw_word_valid;
      raw_word_ok_q <= raw_word_ok;
      raw_word_last_q <= raw_word_last;
    end
  end

  always_ff @(posedge clk) begin
    hit_data_q <= group_hit_data;
    raw_word_data_q <= raw_word_data;
  end

  // hub
  logic [TIME_BITS-1:0] now;
  logic write_valid;
  logic [HIT_RECORD_BITS-1:0] write_record;
  logic merge_loss_valid;
  logic [TIME_BITS-1:0] merge_loss_time;
  logic [3:0] lost_count;
  logic hit_written;
  logic read_request;
  logic [11:0] read_entry;
  logic read_grant;
  logic read_miss;
  logic read_data_valid;
  logic [HIT_RECORD_BITS-1:0] read_data;
  logic [11:0] head_count;
  logic [11:0] tail_count;
  logic loss_valid;
  logic [TIME_BITS-1:0] loss_time;
  logic [1:0] bist_mismatch;
  logic trigger_accepted;
  logic trigger_dropped;
  logic raw_trigger_valid;
  logic [TIME_BITS-1:0] raw_trigger_time;
  logic [7:0] raw_trigger_number;
  logic raw_trigger_take;
  logic item_valid;
  logic [1:0] item_kind;
  logic [HIT_RECORD_BITS-1:0] item_data;
  logic item_ready;
  logic [GROUPS-1:0] raw_req_valid;
  logic raw_req_ring;
  logic [TIME_BITS-1:0] raw_req_time;
  logic [4:0] raw_req_len;
  logic block_valid;
  logic [31:0] block_data;
  logic block_last;
  logic block_ready;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_last;

  timestamp u_timestamp (
    .clk(clk),
    .rst_n(rst_n),
    .now(now)
  );

  hit_merge u_hit_merge (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .now(now),
    .run(run),
    .group_up(group_up),
    .group_hit_valid(hit_valid_q),
    .group_hit_data(hit_data_q),
    .group_hit_lost(hit_lost_q),
    .write_valid(write_valid),
    .write_record(write_record),
    .loss_valid(merge_loss_valid),
    .loss_time(merge_loss_time),
    .lost_count(lost_count),
    .hit_written(hit_written)
  );

  hit_buffer u_hit_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .now(now),
    .bist_active(bist_active),
    .write_valid(write_valid),
    .write_record(write_record),
    .merge_loss_valid(merge_loss_valid),
    .merge_loss_time(merge_loss_time),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_grant(read_grant),
    .read_miss(read_miss),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .head_count(head_count),
    .tail_count(tail_count),
    .loss_valid(loss_valid),
    .loss_time(loss_time),
    .bist_port(1'b0),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_mismatch(bist_mismatch)
  );

  trigger_matcher u_trigger_matcher (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .now(now),
    .run(run),
    .trig_pre(trig_pre),
    .trig_post(trig_post),
    .trig_valid(trig_valid),
    .trig_time(trig_time),
    .trigger_accepted(trigger_accepted),
    .trigger_dropped(trigger_dropped),
    .raw_trigger_valid(raw_trigger_valid),
    .raw_trigger_time(raw_trigger_time),
    .raw_trigger_number(raw_trigger_number),
    .raw_trigger_take(raw_trigger_take),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_grant(read_grant),
    .read_miss(read_miss),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .head_count(head_count),
    .tail_count(tail_count),
    .loss_valid(loss_valid),
    .loss_time(loss_time),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_data(item_data),
    .item_ready(item_ready)
  );

  raw_collect u_raw_collect (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .raw_pre(raw_pre),
    .raw_len(raw_len),
    .raw_mask(raw_mask),
    .now(now),
    .group_up(group_up),
    .trigger_valid(raw_trigger_valid),
    .trigger_time(raw_trigger_time),
    .trigger_number(raw_trigger_number),
    .trigger_take(raw_trigger_take),
    .raw_req_valid(raw_req_valid),
    .raw_req_ring(raw_req_ring),
    .raw_req_time(raw_req_time),
    .raw_req_len(raw_req_len),
    .raw_req_ready(raw_req_ready_q),
    .raw_word_valid(raw_word_valid_q),
    .raw_word_data(raw_word_data_q),
    .raw_word_ok(raw_word_ok_q),
    .raw_word_last(raw_word_last_q),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_last(block_last),
    .block_ready(block_ready)
  );

  readout_framer u_readout_framer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_data(item_data),
    .item_ready(item_ready),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_last(block_last),
    .block_ready(block_ready),
    .trigger_dropped(trigger_dropped),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready)
  );

  // the top's request flops above each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_stub
    logic req_valid;
    logic req_ring;
    logic [TIME_BITS-1:0] req_time;
    logic [4:0] req_len;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_valid <= 1'b0;
      end else begin
        req_valid <= raw_req_valid[g];
      end
    end

    always_ff @(posedge clk) begin
      if (raw_req_valid[g]) begin
        req_ring <= raw_req_ring;
        req_time <= raw_req_time;
        req_len <= raw_req_len;
      end
    end

    raw_port_stub #(.GROUP(g)) u_stub (
      .clk(clk),
      .rst_n(rst_n),
      .now(now),
      .req_valid(req_valid),
      .req_ring(req_ring),
      .req_time(req_time),
      .req_len(req_len),
      .req_ready(raw_req_ready[g]),
      .word_valid(raw_word_valid[g]),
      .word_data(raw_word_data[g*30 +: 30]),
      .word_ok(raw_word_ok[g]),
      .word_last(raw_word_last[g])
    );
  end

  // the two-port macro gives mixed bits when one address is read and
  // written on the same edge
  always @(posedge clk) begin
    if (rst_n && u_hit_buffer.write_enable_q && u_hit_buffer.read_enable_q
        && u_hit_buffer.write_addr_q == u_hit_buffer.read_addr_q) begin
      $error("hit buffer address %0d read and written on one edge", u_hit_buffer.write_addr_q);
    end
  end

  // Every lost hit is reported with its own time: merge drops, entries
  // removed from the hit buffer (their times kept here by entry number) and
  // BIST, which loses the whole buffer.
  logic [TIME_BITS-1:0] entry_time [4096];
  logic [11:0] tail_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (write_valid && !bist_active) begin
        entry_time[head_count] = write_record[STRIP_HIT_BITS-1 -: TIME_BITS];
      end
      if (bist_active) begin
        $fwrite(output_file, "X %0d %0d\n", now, cycle);
      end else if (tail_count != tail_seen) begin
        $fwrite(output_file, "X %0d %0d\n", entry_time[tail_seen], cycle);
        if (!u_hit_buffer.removed_known) begin
          $fwrite(output_file, "F %0d\n", cycle);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (u_hit_merge.drop_full[g]) begin
          $fwrite(output_file, "X %0d %0d\n", u_hit_merge.in_data[g].hit.time_coarse, cycle);
        end
        if (u_hit_merge.drop_down[g] || u_hit_merge.in_lost[g]) begin
          $fwrite(output_file, "X %0d %0d\n", now, cycle);
        end
      end
      if (u_hit_merge.drop_late || u_hit_merge.drop_stopped) begin
        $fwrite(output_file, "X %0d %0d\n", u_hit_merge.popped_time, cycle);
      end
    end
    tail_seen = tail_count;
  end

  // event file
  int stimulus;
  int output_file;
  int cycle;
  int event_cycle;
  int end_cycle;
  string kind;
  logic [63:0] first;
  logic [63:0] second;
  logic have_event;
  string stimulus_name;
  string output_name;

  task automatic next_event();
    int got;
    got = $fscanf(stimulus, "%d %s %h %h\n", event_cycle, kind, first, second);
    have_event = got == 4;
  endtask

  task automatic apply_event();
    case (kind)
      "H": begin
        group_hit_valid[first[1:0]] = 1'b1;
        group_hit_data[first[1:0]*GROUP_HIT_BITS +: GROUP_HIT_BITS] = second[GROUP_HIT_BITS-1:0];
      end
      "L": group_hit_lost[first[1:0]] = 1'b1;
      "T": begin
        trig_valid = 1'b1;
        trig_time = first[15:0];
      end
      "R": ro_ready = first[0];
      "U": group_up = first[GROUPS-1:0];
      "N": run = first[0];
      "B": bist_active = first[0];
      "C": begin
        case (first[2:0])
          3'd0: trig_pre = second[8:0];
          3'd1: trig_post = second[9:0];
          3'd2: raw_pre = second[7:0];
          3'd3: raw_len = second[4:0];
          default: raw_mask = second[RING_BUFFERS-1:0];
        endcase
      end
      "E": end_cycle = event_cycle;
      default: $error("unknown event %s", kind);
    endcase
  endtask

  // search performance
  int search_start;
  int search_reads;
  int lost_total;
  int dropped_total;
  int accepted_total;
  int written_total;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_trigger_matcher.state == u_trigger_matcher.SEARCH_WAIT
          && u_trigger_matcher.due && u_trigger_matcher.item_free != 0) begin
        search_start = cycle;
        search_reads = 0;
      end
      if (read_grant) begin
        search_reads++;
      end
      if (u_trigger_matcher.state == u_trigger_matcher.SEARCH_CLOSE && u_trigger_matcher.item_free != 0) begin
        $fwrite(output_file, "S %0d %0d %0d %0d %0d\n", u_trigger_matcher.search_number, cycle - search_start,
                search_reads, search_start, cycle);
      end
      lost_total += int'(lost_count);
      dropped_total += int'(trigger_dropped);
      accepted_total += int'(trigger_accepted);
      written_total += int'(hit_written);
      if (ro_valid && ro_ready) begin
        $fwrite(output_file, "W %08x %0d %0d\n", ro_data, ro_last, cycle);
      end
    end
  end

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name) || !$value$plusargs("out=%s", output_name)) begin
      $fatal(1, "need +stim= and +out=");
    end
    stimulus = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus == 0 || output_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_name, output_name);
    end
    group_hit_valid = '0;
    group_hit_data = '0;
    group_hit_lost = '0;
    group_up = '1;
    trig_valid = 1'b0;
    trig_time = '0;
    ro_ready = 1'b1;
    run = 1'b1;
    bist_active = 1'b0;
    trig_pre = 9'd128;
    trig_post = 10'd128;
    raw_pre = '0;
    raw_len = '0;
    raw_mask = '0;
    end_cycle = -1;
    lost_total = 0;
    dropped_total = 0;
    accepted_total = 0;
    written_total = 0;
    cycle = 0;
    next_event();

    // events dated 0 are set up while reset holds
    while (have_event && event_cycle == 0) begin
      apply_event();
      next_event();
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (end_cycle < 0 || cycle < end_cycle) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      group_hit_valid = '0;
      group_hit_lost = '0;
      trig_valid = 1'b0;
      while (have_event && event_cycle == cycle) begin
        apply_event();
        next_event();
      end
      if (have_event && event_cycle < cycle) begin
        $fatal(1, "events out of order at cycle %0d", event_cycle);
      end
    end

    $fwrite(output_file, "C lost %0d\n", lost_total);
    $fwrite(output_file, "C dropped %0d\n", dropped_total);
    $fwrite(output_file, "C accepted %0d\n", accepted_total);
    $fwrite(output_file, "C written %0d\n", written_total);
    $fclose(output_file);
    $display("hub bench: %0d cycles", cycle);
    $finish;
  end

endmodule

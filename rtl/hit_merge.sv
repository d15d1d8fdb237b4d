module hit_merge
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [TIME_BITS-1:0] now,
  input  logic run,
  input  logic [GROUPS-1:0] group_up,

  input  logic [GROUPS-1:0] group_hit_valid,
  input  logic [GROUPS*GROUP_HIT_BITS-1:0] group_hit_data,
  input  logic [GROUPS-1:0] group_hit_lost,

  output logic write_valid,
  output logic [HIT_RECORD_BITS-1:0] write_record,

  output logic loss_valid,
  output logic [TIME_BITS-1:0] loss_time,

  output logic [3:0] lost_count,
  output logic hit_written
);

  localparam int DEPTH = 2;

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

  // a loss older than 2^15 - 256 cycles is ignored, so that every time
  // compared later lies within half the time-stamp range
  function automatic logic recent(logic [TIME_BITS-1:0] time_value, logic [TIME_BITS-1:0] reference);
    logic [TIME_BITS-1:0] age;
    age = reference - time_value;
    return age < 16'h7f00;
  endfunction

  // group streams arrive from the top's registers behind the clamps
  logic [GROUPS-1:0] in_valid;
  logic [GROUPS-1:0] in_lost;
  group_hit_t in_data [GROUPS];

  assign in_valid = group_hit_valid;
  assign in_lost = group_hit_lost;

  for (genvar g = 0; g < GROUPS; g++) begin : g_input
    assign in_data[g] = group_hit_data[g*GROUP_HIT_BITS +: GROUP_HIT_BITS];
  end

  // Group fifos. Each group keeps its slots in its own block, on its own
  // gated clock, and fifo_data gathers them for reading.
  group_hit_t [GROUPS-1:0][DEPTH-1:0] fifo_data;
  logic [1:0] fifo_write [GROUPS];
  logic [1:0] fifo_read [GROUPS];
  logic [GROUPS-1:0] fifo_full;
  logic [GROUPS-1:0] fifo_empty;
  logic [GROUPS-1:0] push;
  logic [GROUPS-1:0] pop;
  logic [GROUPS-1:0] drop_full;
  logic [GROUPS-1:0] drop_down;

  for (genvar g = 0; g < GROUPS; g++) begin : g_fifo
    logic fifo_clk;
    group_hit_t [DEPTH-1:0] slots;

    assign fifo_full[g] = (fifo_write[g] - fifo_read[g]) == 2'(DEPTH);
    assign fifo_empty[g] = fifo_write[g] == fifo_read[g];
    assign push[g] = in_valid[g] && group_up[g] && !fifo_full[g];
    assign drop_full[g] = in_valid[g] && group_up[g] && fifo_full[g];
    assign drop_down[g] = in_valid[g] && !group_up[g];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_write[g] <= '0;
        fifo_read[g] <= '0;
      end else begin
        if (push[g]) begin
          fifo_write[g] <= fifo_write[g] + 1'b1;
        end
        if (pop[g]) begin
          fifo_read[g] <= fifo_read[g] + 1'b1;
        end
      end
    end

    clock_gate u_fifo_gate (
      .clk(clk),
      .enable(push[g]),
      .test_enable(test_mode),
      .gated_clk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      if (push[g]) begin
        slots[fifo_write[g][0]] <= in_data[g];
      end
    end

    assign fifo_data[g] = slots;
  end

  // round robin, starting after the group served last
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic [1:0] offset;
  logic [GROUPS-1:0] waiting;
  logic [GROUPS-1:0] rotated;
  logic any_ready;

  assign waiting = ~fifo_empty;
  assign rotated = GROUPS'({waiting, waiting} >> ({1'b0, last_served} + 3'd1));
  assign any_ready = |waiting;

  always_comb begin
    casez (rotated)
      4'b???1: offset = 2'd0;
      4'b??10: offset = 2'd1;
      4'b?100: offset = 2'd2;
      default: offset = 2'd3;
    endcase
  end

  assign chosen = last_served + 2'd1 + offset;
  assign pop = any_ready ? GROUPS'(1) << chosen : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 2'(GROUPS - 1);
    end else if (any_ready) begin
      last_served <= chosen;
    end
  end

  // Only the popped record's place and time are registered ahead of the age
  // check. The record itself is read from its queue in the next cycle, which
  // is safe because a freed slot is written again at the end of that cycle
  // at the earliest.
  logic popped_valid;
  logic [1:0] popped_group;
  logic popped_slot;
  logic [TIME_BITS-1:0] popped_time;
  group_hit_t popped_entry;
  hit_record_t popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= any_ready;
    end
  end

  always_ff @(posedge clk) begin
    popped_group <= chosen;
    popped_slot <= fifo_read[chosen][0];
    popped_time <= fifo_data[chosen][fifo_read[chosen][0]].hit.time_coarse;
  end

  assign popped_entry = fifo_data[popped_group][popped_slot];
  assign popped.channel = 4'(int'(popped_group) * STRIPS + int'(popped_entry.strip));
  assign popped.hit = popped_entry.hit;

  // age check before the buffer write
  logic [TIME_BITS-1:0] popped_age;
  logic in_time;
  logic keep;
  logic drop_late;
  logic drop_stopped;

  assign popped_age = now - popped_time;
  assign in_time = popped_age < TIME_BITS'(HIT_LATENCY);
  assign keep = popped_valid && in_time && run;
  assign drop_late = popped_valid && !in_time;
  assign drop_stopped = popped_valid && in_time && !run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      hit_written <= 1'b0;
    end else begin
      write_valid <= keep;
      hit_written <= keep;
    end
  end

  always_ff @(posedge clk) begin
    write_record <= popped;
  end

  // lost-hit count of the cycle; a late drop is counted one cycle later to
  // keep the age compare off the counter path
  logic [3:0] lost_sum;
  logic drop_late_q;

  always_comb begin
    lost_sum = {3'b000, drop_late_q};
    for (int g = 0; g < GROUPS; g++) begin
      lost_sum = lost_sum + {3'b000, drop_full[g]} + {3'b000, drop_down[g]} + {3'b000, in_lost[g]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_late_q <= 1'b0;
      lost_count <= '0;
    end else begin
      drop_late_q <= drop_late;
      lost_count <= lost_sum;
    end
  end

  // latest dropped time, reduced over three stages
  loss_t candidate [GROUPS+1];
  loss_t pair [3];
  loss_t quad [2];
  loss_t reduced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g <= GROUPS; g++) begin
        candidate[g] <= '0;
      end
      pair[0] <= '0;
      pair[1] <= '0;
      pair[2] <= '0;
      quad[0] <= '0;
      quad[1] <= '0;
      reduced <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (in_lost[g] || drop_down[g]) begin
          candidate[g] <= '{valid: 1'b1, time_value: now};
        end else begin
          candidate[g] <= '{valid: drop_full[g] && recent(in_data[g].hit.time_coarse, now),
                            time_value: in_data[g].hit.time_coarse};
        end
      end
      candidate[GROUPS] <= '{valid: (drop_late || drop_stopped) && recent(popped_time, now),
                             time_value: popped_time};
      pair[0] <= later(candidate[0], candidate[1]);
      pair[1] <= later(candidate[2], candidate[3]);
      pair[2] <= candidate[GROUPS];
      quad[0] <= later(pair[0], pair[1]);
      quad[1] <= pair[2];
      reduced <= later(quad[0], quad[1]);
    end
  end

  assign loss_valid = reduced.valid;
  assign loss_time = reduced.time_value;

endmodule

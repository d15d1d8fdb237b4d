module group_hit_merge
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [STRIPS-1:0] strip_valid,
  input  strip_hit_t [STRIPS-1:0] strip_hit,

  output logic hit_valid,
  output group_hit_t hit_data,
  output logic hit_lost
);

  localparam int DEPTH = 2;

  strip_hit_t [STRIPS-1:0][DEPTH-1:0] entry;
  logic [STRIPS-1:0] write_slot;
  logic [STRIPS-1:0] read_slot;
  logic [STRIPS-1:0][1:0] count;

  logic [STRIPS-1:0] pending;
  logic [STRIPS-1:0] pop;
  logic [STRIPS-1:0] drop;
  logic [1:0] grant;
  logic granted;
  strip_hit_t granted_hit;
  logic record_clk;

  logic [3:0] lost;
  logic [2:0] drops;
  logic lost_pulse;
  logic [4:0] lost_next;

  // round-robin choice, starting after the strip of the last record sent
  always_comb begin
    granted = 1'b0;
    grant = hit_data.strip;
    granted_hit = entry[0][read_slot[0]];
    for (int i = 1; i <= STRIPS; i++) begin
      int s;
      s = (int'(hit_data.strip) + i) % STRIPS;
      if (!granted && pending[s]) begin
        granted = 1'b1;
        grant = 2'(s);
        granted_hit = entry[s][read_slot[s]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= granted;
    end
  end

  // outgoing record
  clock_gate u_record_gate (
    .clk(clk),
    .enable(granted || !rst_n),
    .test_enable(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_data <= '0;
    end else if (granted) begin
      hit_data <= {grant, granted_hit};
    end
  end

  // two-entry queue per strip
  for (genvar s = 0; s < STRIPS; s++) begin : g_queue
    logic push;
    logic entry_clk;
    strip_hit_t [DEPTH-1:0] queue_entry;

    assign pending[s] = count[s] != '0;
    assign pop[s] = granted && grant == 2'(s);
    assign push = strip_valid[s] && count[s] != 2'(DEPTH);
    assign drop[s] = strip_valid[s] && !push;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[s] <= '0;
        write_slot[s] <= 1'b0;
        read_slot[s] <= 1'b0;
      end else begin
        count[s] <= count[s] + 2'(push) - 2'(pop[s]);
        write_slot[s] <= write_slot[s] ^ push;
        read_slot[s] <= read_slot[s] ^ pop[s];
      end
    end

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push) begin
        queue_entry[write_slot[s]] <= strip_hit[s];
      end
    end

    assign entry[s] = queue_entry;
  end

  // Several strips can drop in one cycle, so the drops are counted and
  // leave as one pulse a cycle.
  always_comb begin
    drops = '0;
    for (int s = 0; s < STRIPS; s++) begin
      drops = drops + 3'(drop[s]);
    end
  end

  assign lost_pulse = lost != '0 || drops != '0;
  assign lost_next = 5'(lost) + 5'(drops) - 5'(lost_pulse);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
      hit_lost <= 1'b0;
    end else begin
      lost <= lost_next[4] ? 4'd15 : lost_next[3:0];
      hit_lost <= lost_pulse;
    end
  end

endmodule

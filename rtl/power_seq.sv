module power_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic ctrl_write,
  input  logic ramp_write,
  input  logic [15:0] wdata,
  output logic power_request,
  output logic [15:0] ramp,
  output logic [5:0] status,

  output logic pwr_sw_en,
  output logic clamp_n,
  output logic clamps_released,
  output logic group_reset,
  output logic group_up
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    RAMP = 3'd1,
    RELEASE = 3'd2,
    UNCLAMP = 3'd3,
    ON = 3'd4,
    STOP = 3'd5,
    CLAMP = 3'd6,
    ISOLATE = 3'd7
  } state_t;

  localparam logic [15:0] STEP_CYCLES = 16'd4;

  state_t state;
  state_t state_next;
  logic [15:0] count;
  logic [15:0] count_load;
  logic switch_on;
  logic clamped;
  logic reset_request;

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_request <= 1'b0;
      ramp <= 16'd200;
    end else begin
      if (ctrl_write) begin
        power_request <= wdata[0];
      end
      if (ramp_write) begin
        ramp <= wdata;
      end
    end
  end

  // a sequence, once started, runs to ON or OFF before the request is looked at again
  always_comb begin
    state_next = state;
    if (state == OFF) begin
      if (power_request) begin
        state_next = RAMP;
      end
    end else if (state == ON) begin
      if (!power_request) begin
        state_next = STOP;
      end
    end else if (count == 16'd0) begin
      case (state)
        RAMP: state_next = RELEASE;
        RELEASE: state_next = UNCLAMP;
        UNCLAMP: state_next = ON;
        STOP: state_next = CLAMP;
        CLAMP: state_next = ISOLATE;
        default: state_next = OFF;
      endcase
    end
  end

  // cycles to spend in the next state, less one
  always_comb begin
    case (state_next)
      RAMP: count_load = (ramp == 16'd0) ? 16'd0 : ramp - 16'd1;
      RELEASE: count_load = STEP_CYCLES - 16'd1;
      UNCLAMP: count_load = STEP_CYCLES - 16'd1;
      STOP: count_load = STEP_CYCLES - 16'd1;
      default: count_load = 16'd0;
    endcase
  end

  // outputs come from their own flops so that no decode glitch reaches the switch, clamps or reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= 16'd0;
      switch_on <= 1'b0;
      clamped <= 1'b1;
      reset_request <= 1'b1;
      group_up <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= count_load;
      end else if (count != 16'd0) begin
        count <= count - 16'd1;
      end
      switch_on <= (state_next != OFF);
      clamped <= !(state_next inside {UNCLAMP, ON, STOP});
      reset_request <= (state_next inside {OFF, RAMP, ISOLATE});
      group_up <= (state_next == ON);
    end
  end

  // scan shift must not reach the supply or the group reset
  assign pwr_sw_en = switch_on | test_mode;
  assign clamp_n = !clamped | test_mode;
  assign clamps_released = !clamped;
  assign group_reset = reset_request & !test_mode;

  assign status = {reset_request, clamped, switch_on, state};

endmodule

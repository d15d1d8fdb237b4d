module reg_port (
  input  logic clk_hk,
  input  logic rst_hk_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic power_ctrl_write,
  output logic power_ramp_write,
  output logic [15:0] power_wdata,
  input  logic power_request,
  input  logic [15:0] power_ramp,
  input  logic [5:0] power_status,

  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    HK_IDLE,
    HK_CORE,
    HK_ACK
  } hk_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  hk_state_t hk_state;
  logic accept;
  logic local_access;
  logic [31:0] local_rdata;
  logic request;
  logic ack_sync;
  logic [11:0] hold_addr;
  logic hold_write;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic request_sync;
  logic withdrawn;
  logic ack;
  logic [31:0] rdata_hold;
  logic access_load;
  logic rdata_load;
  logic access_clk;
  logic rdata_clk;

  // hk side: a new access waits until the core side has dropped its acknowledge
  assign accept = (hk_state == HK_IDLE) && reg_req && !ack_sync;
  assign local_access = (reg_addr[11:8] == 4'hF);

  // hk-local registers
  assign power_ctrl_write = accept && reg_write && (reg_addr == 12'hF00);
  assign power_ramp_write = accept && reg_write && (reg_addr == 12'hF01);
  assign power_wdata = reg_wdata[15:0];

  always_comb begin
    case (reg_addr)
      12'hF00: local_rdata = {31'd0, power_request};
      12'hF01: local_rdata = {16'd0, power_ramp};
      12'hF02: local_rdata = {26'd0, power_status};
      default: local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk_hk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      hk_state <= HK_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (hk_state)
        HK_IDLE: begin
          if (accept && local_access) begin
            reg_ack <= 1'b1;
            if (!reg_write) begin
              reg_rdata <= local_rdata;
            end
            hk_state <= HK_ACK;
          end else if (accept) begin
            request <= 1'b1;
            hk_state <= HK_CORE;
          end
        end
        HK_CORE: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            if (!hold_write) begin
              reg_rdata <= rdata_hold;
            end
            hk_state <= HK_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            request <= 1'b0;
            hk_state <= HK_IDLE;
          end
        end
      endcase
    end
  end

  // no reset on the hold registers, so that neither reset can change what the other side samples
  always_ff @(posedge clk_hk) begin
    if (accept) begin
      hold_addr <= reg_addr;
      hold_write <= reg_write;
      hold_wdata <= reg_wdata;
    end
  end

  // the acknowledge reads as high out of reset until the true level has crossed
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk_hk),
    .rst_n(rst_hk_n),
    .d(ack),
    .q(ack_sync)
  );

  // core side
  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      withdrawn <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            access_valid <= 1'b1;
            withdrawn <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          // a request withdrawn by rst_hk_n ends without an acknowledge
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            if (withdrawn || !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // qualified capture of the held request
  assign access_load = (core_state == CORE_IDLE) && request_sync;

  clock_gate u_access_gate (
    .clk(clk_core),
    .enable(access_load),
    .test_enable(test_mode),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if ((core_state == CORE_IDLE) && request_sync) begin
      access_addr <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  // read data of the core side
  assign rdata_load = (core_state == CORE_BUSY) && access_done && !access_write;

  clock_gate u_rdata_gate (
    .clk(clk_core),
    .enable(rdata_load),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if ((core_state == CORE_BUSY) && access_done && !access_write) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule

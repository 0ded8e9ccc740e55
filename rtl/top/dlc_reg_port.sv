// Register port front end
module dlc_reg_port (
  input  logic        reg_clk,
  input  logic        reset,

  // south-edge port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // request toward the core
  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [15:0] request_wdata,

  // answer from the core
  input  logic        answer_level,
  input  logic [31:0] answer_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_RELEASE
  } port_state_t;

  port_state_t state;
  logic        answer_seen;

  // synchronize the core's answer level
  // Leave the synchronizer without a reset, so that no gate stands in the crossing.
  // The core drops its answer long before this side leaves a reset.
  dlc_sync u_answer_sync (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (answer_level),
    .data_out (answer_seen)
  );

  // step the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req) begin
            request_level <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (answer_seen) begin
            reg_ack <= 1'b1;
            state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            request_level <= 1'b0;
            state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!answer_seen) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // hold the request fields while the core works
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE && reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata[15:0];
    end
  end

  // take the read data once the answer is seen
  always_ff @(posedge reg_clk) begin
    if (state == PORT_WAIT && answer_seen) begin
      reg_rdata <= answer_rdata;
    end
  end

endmodule

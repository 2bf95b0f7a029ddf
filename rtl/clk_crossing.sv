// Requests from the AHB slave reach the clk-domain registers through a four-phase request and
// acknowledge with two-flop synchronizers. The request and response registers have no reset, so
// they stay stable while the other side may still read them. The hclk side ends a pending request
// with ERROR as soon as its own synchronizer of rst_n shows the clk domain in reset, and after any
// reset it raises no request until the acknowledge is low.
module clk_crossing (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reset_port_n,
  input  logic        test_mode,

  // hclk side
  output logic        clk_domain_ready,
  output logic        request_ready,
  input  logic        request_start,
  input  logic [2:0]  request_op,
  input  logic [8:0]  request_addr,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // clk side
  output logic        command_take,
  output logic        command_commit,
  output logic [2:0]  command_op,
  output logic [8:0]  command_addr,
  output logic [31:0] command_data,
  input  logic        command_done,
  input  logic        command_error,
  input  logic [31:0] command_rdata
);

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // hclk side
  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_PENDING,
    REQUEST_CLOSING
  } request_state_t;

  request_state_t request_state;
  logic [2:0]     op_hold;
  logic [8:0]     addr_hold;
  logic [31:0]    data_hold;
  logic           response_error_hold;
  logic [31:0]    response_data_hold;

  reset_sync u_clk_reset_sync (
    .clk         (hclk),
    .reset_in_n  (clk_reset_port_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_domain_ready)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign request_ready = request_state == REQUEST_IDLE && !acknowledge_seen && clk_domain_ready;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request <= 1'b0;
      request_state <= REQUEST_IDLE;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (request_start) begin
            request <= 1'b1;
            request_state <= REQUEST_PENDING;
          end
        end
        REQUEST_PENDING: begin
          if (!clk_domain_ready || acknowledge_seen) begin
            request <= 1'b0;
            request_state <= REQUEST_CLOSING;
          end
        end
        REQUEST_CLOSING: begin
          if (!acknowledge_seen) begin
            request_state <= REQUEST_IDLE;
          end
        end
        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  // These stay unchanged until the clk side has finished with them, whatever the resets do.
  always_ff @(posedge hclk) begin
    if (request_start) begin
      op_hold <= request_op;
      addr_hold <= request_addr;
      data_hold <= request_data;
    end
  end

  assign response_valid = request_state == REQUEST_PENDING && (!clk_domain_ready || acknowledge_seen);
  assign response_error = !clk_domain_ready || response_error_hold;
  assign response_data = clk_domain_ready ? response_data_hold : 32'd0;

  // clk side
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_CONFIRM,
    COMMAND_BUSY,
    COMMAND_ACKNOWLEDGED
  } command_state_t;

  command_state_t command_state;
  logic           armed;
  logic [1:0]     confirm_count;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // After a clk-domain reset a request is only taken once req has been seen low, because the hclk
  // side has already answered a request that was pending during the reset with an ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // A START copies the staging registers at the take. We act only if req is still high in the third
  // sample after the take, because that shows the hclk side had not been reset, and so had not
  // cleared the staging registers, while they were copied.
  assign command_take = command_state == COMMAND_IDLE && armed && request_seen;
  assign command_commit = command_state == COMMAND_CONFIRM && request_seen && confirm_count == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      confirm_count <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          confirm_count <= 2'd0;
          if (command_take) begin
            command_state <= COMMAND_CONFIRM;
          end
        end
        COMMAND_CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (!request_seen) begin
            command_state <= COMMAND_IDLE;
          end else if (command_commit) begin
            command_state <= COMMAND_BUSY;
          end
        end
        COMMAND_BUSY: begin
          if (command_done) begin
            acknowledge <= 1'b1;
            command_state <= COMMAND_ACKNOWLEDGED;
          end
        end
        COMMAND_ACKNOWLEDGED: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_done) begin
      response_error_hold <= command_error;
      response_data_hold <= command_rdata;
    end
  end

  assign command_op = op_hold;
  assign command_addr = addr_hold;
  assign command_data = data_hold;

endmodule

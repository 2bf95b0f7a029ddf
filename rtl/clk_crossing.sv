// Requests from the AHB slave reach the clk-domain registers through a four-phase request and
// acknowledge with two-flop synchronizers. The request and response registers have no reset, and
// hresetn never ends a request, so every request that was raised is carried out in the clk domain
// and acknowledged. Only a reset of the clk domain ends one early, and the hclk side then answers
// it with ERROR.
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

  // hclk view of the clk-domain reset
  // The synchronizer asserts at once, so a short rst_n pulse is still seen, and two more flops
  // without asynchronous clear keep that assertion out of the setup window of the slave's state.
  logic clk_reset_seen_n;
  logic clk_reset_settled_n;

  reset_sync u_clk_reset_sync (
    .clk         (hclk),
    .reset_in_n  (clk_reset_port_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_reset_seen_n)
  );

  sync_2ff u_clk_reset_settle (
    .clk      (hclk),
    .data_in  (clk_reset_seen_n),
    .data_out (clk_reset_settled_n)
  );

  assign clk_domain_ready = test_mode ? clk_reset_port_n : clk_reset_settled_n;

  // hclk side
  logic           closing;
  logic [2:0]     op_hold;
  logic [8:0]     addr_hold;
  logic [31:0]    data_hold;
  logic           response_error_hold;
  logic [31:0]    response_data_hold;

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign request_ready = !request && !closing && !acknowledge_seen && clk_domain_ready;

  // The request flop alone decides whether a request starts, so a hresetn that falls at that edge
  // gives a whole request or none. Its idle branch also clears both flops after power-on.
  always_ff @(posedge hclk) begin
    if (request) begin
      if (!clk_domain_ready || acknowledge_seen) begin
        request <= 1'b0;
        closing <= 1'b1;
      end
    end else if (closing) begin
      if (!acknowledge_seen) begin
        closing <= 1'b0;
      end
    end else begin
      request <= request_start && hrst_n;
      closing <= 1'b0;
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

  assign response_valid = request && (!clk_domain_ready || acknowledge_seen);
  assign response_error = !clk_domain_ready || response_error_hold;
  assign response_data = clk_domain_ready ? response_data_hold : 32'd0;

  // clk side
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_TAKEN,
    COMMAND_BUSY,
    COMMAND_ACKNOWLEDGED
  } command_state_t;

  command_state_t command_state;
  logic           armed;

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

  // A START copies the staging registers at the take and is decided at the commit, one cycle later.
  assign command_take = command_state == COMMAND_IDLE && armed && request_seen;
  assign command_commit = command_state == COMMAND_TAKEN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_take) begin
            command_state <= COMMAND_TAKEN;
          end
        end
        COMMAND_TAKEN: begin
          command_state <= COMMAND_BUSY;
        end
        COMMAND_BUSY: begin
          if (command_done) begin
            acknowledge <= 1'b1;
            command_state <= COMMAND_ACKNOWLEDGED;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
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

// The clk-domain side of the register map holds STATUS, queues a START and reaches the microcode
// SRAM. Each command from the crossing acts once at its commit and is answered a cycle later (three
// cycles for a microcode read). A START is decided when the command is taken: it copies the staging
// registers into the free queue entry then, unless the queue is full or RESET_SEEN is set, and
// pushes the entry at the commit.
module clk_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_take,
  input  logic        command_commit,
  input  logic [2:0]  command_op,
  input  logic [8:0]  command_addr,
  input  logic [31:0] command_data,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_rdata,

  input  logic [1:0]  queue_count,
  input  logic        busy,
  input  logic [15:0] passes_completed,
  input  logic [5:0]  result_level,
  output logic        queue_copy,
  output logic        queue_push,

  output logic        ucode_access,
  output logic        ucode_write,
  output logic [7:0]  ucode_addr,
  output logic [63:0] ucode_wdata,
  input  logic [63:0] ucode_rdata
);

  // Command codes, shared with the AHB slave
  localparam logic [2:0] OpStatusRead = 3'd0;
  localparam logic [2:0] OpStatusWrite = 3'd1;
  localparam logic [2:0] OpStart = 3'd2;
  localparam logic [2:0] OpUcodeRead = 3'd4;
  localparam logic [2:0] OpUcodeWriteLow = 3'd6;
  localparam logic [2:0] OpUcodeWriteHigh = 3'd7;

  logic        reset_seen;
  logic        start_copied;
  logic [31:0] held_low;
  logic [1:0]  read_wait;
  logic        ucode_command;
  logic        ucode_refused;
  logic [31:0] status;

  assign ucode_command = command_op[2];
  assign ucode_refused = queue_count != 2'd0;
  assign status = {passes_completed, 2'd0, result_level, 4'd0, reset_seen, queue_count, busy};

  // A START copies only into a free entry. The queue can only shrink before the commit, so the
  // entry is still free then. While RESET_SEEN is set the host may still be sending the records of
  // a pass that the reset dropped, so no pass is queued until software has cleared it.
  assign queue_copy = command_take && command_op == OpStart && queue_count != 2'd2 && !reset_seen;
  assign queue_push = command_commit && command_op == OpStart && start_copied;

  assign ucode_access = command_commit && ucode_command && !ucode_refused
                        && (command_op == OpUcodeRead || command_op == OpUcodeWriteHigh);
  assign ucode_write = command_op == OpUcodeWriteHigh;
  assign ucode_addr = command_addr[8:1];
  assign ucode_wdata = {command_data, held_low};

  always_ff @(posedge clk) begin
    if (command_take) begin
      start_copied <= queue_copy;
    end
    if (command_commit && command_op == OpUcodeWriteLow && !ucode_refused) begin
      held_low <= command_data;
    end
  end

  // RESET_SEEN comes out of every reset set, so software can tell that queued work was lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (command_commit && command_op == OpStatusWrite && command_data[3]) begin
      reset_seen <= 1'b0;
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      read_wait <= 2'd0;
    end else begin
      read_wait <= {read_wait[0], ucode_access && !ucode_write};
      command_done <= read_wait[1] || (command_commit && !(ucode_access && !ucode_write));
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait[1]) begin
      command_error <= 1'b0;
      command_rdata <= command_addr[0] ? ucode_rdata[63:32] : ucode_rdata[31:0];
    end else if (command_commit) begin
      command_rdata <= 32'd0;
      case (command_op)
        OpStatusRead: begin
          command_error <= 1'b0;
          command_rdata <= status;
        end
        OpStatusWrite: begin
          command_error <= 1'b0;
        end
        OpStart: begin
          command_error <= !start_copied;
        end
        OpUcodeRead, OpUcodeWriteLow, OpUcodeWriteHigh: begin
          command_error <= ucode_refused;
        end
        default: begin
          command_error <= 1'b1;
        end
      endcase
    end
  end

endmodule

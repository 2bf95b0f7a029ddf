// The result port turns each reduced word into a result word, queues it in a 32-entry FIFO and
// sends it out from registers. A sum is clamped to 64-bit signed, and the clamp is kept as an
// east-end flag that the next flag word (the OR drain) carries in its upper half. Every word that
// leaves returns one credit to the sequencer.
module result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  info,
  input  logic [66:0] value,

  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        credit_return,
  output logic [5:0]  level
);

  localparam int Depth = 32;
  localparam logic [1:0] DrainSum = 2'd1;
  localparam logic [1:0] DrainOr = 2'd3;

  // Clamp and flags
  logic [1:0]  drain;
  logic [3:0]  item;
  logic        last;
  logic        overflow;
  logic [63:0] clamped;
  logic [63:0] result;
  logic [15:0] east_flags;
  logic        push;

  assign drain = info[1:0];
  assign item = info[5:2];
  assign last = info[6];
  assign push = drain != 2'd0;
  assign overflow = !(value[66:63] == 4'b0000 || value[66:63] == 4'b1111);
  assign clamped = overflow ? {value[66], {63{!value[66]}}} : value[63:0];

  always_comb begin
    if (drain == DrainSum) begin
      result = clamped;
    end else if (drain == DrainOr) begin
      result = value[63:0] | {16'd0, east_flags, 32'd0};
    end else begin
      result = value[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_flags <= 16'd0;
    end else if (drain == DrainOr) begin
      east_flags <= 16'd0;
    end else if (drain == DrainSum && overflow) begin
      east_flags[item] <= 1'b1;
    end
  end

  // FIFO
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             count;
  logic [Depth-1:0][64:0] entry;
  logic                   output_valid;
  logic                   pop;
  logic                   load_output;
  logic                   stored_push;
  logic [64:0]            head_entry;

  assign stored_push = push && count != 6'(Depth);

  for (genvar e = 0; e < Depth; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stored_push && write_pointer == 5'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {last, result};
    end

    assign entry[e] = stored;
  end

  // The port is forced low as soon as the synchronized reset asserts, before any clock edge.
  assign head_entry = entry[read_pointer];
  assign res_valid = output_valid && rst_n;
  assign pop = res_valid && res_ready;
  assign load_output = count != 6'd0 && (!output_valid || res_ready);

  // A push into a full FIFO is dropped. The sequencer's credits keep that from happening.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
      output_valid <= 1'b0;
      credit_return <= 1'b0;
      res_last <= 1'b0;
    end else begin
      if (stored_push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + {5'd0, stored_push} - {5'd0, load_output};
      if (load_output) begin
        output_valid <= 1'b1;
      end else if (res_ready) begin
        output_valid <= 1'b0;
      end
      credit_return <= pop;
      if (load_output) begin
        res_last <= head_entry[64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      res_data <= head_entry[63:0];
    end
  end

  assign level = count + {5'd0, output_valid};

endmodule

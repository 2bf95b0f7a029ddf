// The pass queue holds two pass descriptors in the clk domain. A START copies the hclk staging
// registers into the entry behind the queued passes when the command is taken, and pushes it at the
// commit a cycle later. The sequencer pops the head once the pass's last word has left its fetch
// pipeline, and the distributor marks an entry when it has written all of the pass's records.
module pass_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [27:0]       stage_prog,
  input  logic [23:0]       stage_count,
  input  logic [31:0]       stage_eps2,
  input  logic [23:0]       stage_scale,
  input  logic [319:0]      stage_particle0,
  input  logic [319:0]      stage_particle1,

  input  logic              copy,
  input  logic              push,
  input  logic              pop,
  input  logic              fill_done,
  input  logic              fill_entry,

  output logic [1:0]        count,
  output logic              head,
  output logic [1:0]        filled,
  output logic [15:0]       completed,
  output logic [23:0]       push_count,

  output logic [1:0][27:0]  entry_prog,
  output logic [1:0][23:0]  entry_count,
  output logic [1:0][31:0]  entry_eps2,
  output logic [1:0][23:0]  entry_scale,
  output logic [1:0][319:0] entry_particle0,
  output logic [1:0][319:0] entry_particle1
);

  // A pop moves the head and lowers the count, so the tail stays where it was.
  logic tail;

  assign tail = head ^ count[0];

  // Descriptor entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [27:0]  prog;
    logic [23:0]  records;
    logic [31:0]  eps2;
    logic [23:0]  scale;
    logic [319:0] particle0;
    logic [319:0] particle1;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (copy && tail == e[0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      prog <= stage_prog;
      records <= stage_count;
      eps2 <= stage_eps2;
      scale <= stage_scale;
      particle0 <= stage_particle0;
      particle1 <= stage_particle1;
    end

    assign entry_prog[e] = prog;
    assign entry_count[e] = records;
    assign entry_eps2[e] = eps2;
    assign entry_scale[e] = scale;
    assign entry_particle0[e] = particle0;
    assign entry_particle1[e] = particle1;
  end

  assign push_count = entry_count[tail];

  // Queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      completed <= 16'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head <= !head;
        completed <= completed + 16'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_filled
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[e] <= 1'b0;
      end else if (pop && head == e[0]) begin
        filled[e] <= 1'b0;
      end else if (fill_done && fill_entry == e[0]) begin
        filled[e] <= 1'b1;
      end
    end
  end

endmodule

// Tile of the force pipeline: LANES lanes that run the same control word on their own i-particle,
// fed with j-records from a shared staging register. The control word and the jword bus are
// registered at the tile edge, loads fill the staging, i-particle and parameter registers at the
// end of the issue cycle, and a drain puts one item or the flag word on psum three cycles after
// its word was at the port.
module tile #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  ucode,
  input  logic [127:0] jword,
  output logic [63:0]  psum,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  if (LANES < 1 || LANES > 2) begin : g_lanes_check
    $error("LANES must be 1 or 2");
  end

  // Offsets in cycles after the issue cycle (the cycle after the word is at the port)
  // the index meets the sum in the lane's write stage, issue + 5
  localparam int NnIndexStage = 5;
  // psum loads at the end of issue + 1, so it is valid three cycles after the port cycle
  // (accumulators written at the end of issue + 7 are then read by drains from word n + 7 on)
  localparam int DrainStage = 1;

  // Tile copy of the control word
  logic [3:0] load;
  logic [2:0] fe;
  logic [1:0] drain;
  logic [1:0] nn_age;
  logic [3:0] dsel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 4'd0;
      fe <= 3'd0;
      drain <= 2'd0;
    end else begin
      load <= ucode[53:50];
      fe <= ucode[49:47];
      drain <= ucode[55:54];
    end
  end

  always_ff @(posedge clk) begin
    nn_age <= ucode[46:45];
    dsel <= ucode[59:56];
  end

  logic [127:0] jword_q;

  always_ff @(posedge clk) begin
    jword_q <= jword;
  end

  // j-staging record
  logic [63:0] staging_x;
  logic [63:0] staging_y;
  logic [63:0] staging_z;
  logic [31:0] staging_vx;
  logic [31:0] staging_vy;
  logic [31:0] staging_vz;
  logic [31:0] staging_m;
  logic [2:0]  staging_clk;

  for (genvar w = 0; w < 3; w++) begin : g_staging_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (load == 4'(w + 1)),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[w])
    );
  end

  always_ff @(posedge staging_clk[0]) begin
    staging_x <= jword_q[63:0];
    staging_y <= jword_q[127:64];
  end

  always_ff @(posedge staging_clk[1]) begin
    staging_z <= jword_q[63:0];
    staging_vx <= jword_q[95:64];
    staging_vy <= jword_q[127:96];
  end

  always_ff @(posedge staging_clk[2]) begin
    staging_vz <= jword_q[31:0];
    staging_m <= jword_q[63:32];
  end

  // Parameters
  logic [31:0] eps2;
  logic [7:0]  scale_acc;
  logic [7:0]  scale_jerk;
  logic [7:0]  scale_pot;
  logic        parameter_clk;

  clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (load == 4'd7),
    .scan_en   (scan_en),
    .gated_clk (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    eps2 <= jword_q[31:0];
    scale_acc <= jword_q[39:32];
    scale_jerk <= jword_q[47:40];
    scale_pot <= jword_q[55:48];
  end

  // Record indices of the history, newest first (the lanes keep their own skip bits)
  logic [31:0] index_history [4];
  logic        history_clk;

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (load == 4'd3),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    index_history[0] <= jword_q[95:64];
    for (int e = 1; e < 4; e++) begin
      index_history[e] <= index_history[e-1];
    end
  end

  // Index of the nearest-neighbour op, carried to the lanes' write stage
  logic [31:0] nn_index_pipe [NnIndexStage];

  always_ff @(posedge clk) begin
    nn_index_pipe[0] <= index_history[nn_age];
    for (int s = 1; s < NnIndexStage; s++) begin
      nn_index_pipe[s] <= nn_index_pipe[s-1];
    end
  end

  // Front-end j-position, one register for both lanes
  logic [63:0] position_j;
  logic [63:0] position_select;
  logic        position_clk;

  always_comb begin
    case (fe)
      3'd2: position_select = staging_y;
      3'd3: position_select = staging_z;
      default: position_select = staging_x;
    endcase
  end

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    ((fe >= 3'd1) && (fe <= 3'd3)),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_j <= position_select;
  end

  // Lanes, and the cleared state of an absent lane for LANES = 1
  logic [63:0] items [2][8];
  logic [6:0]  lane_flags [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_present
      logic [6:0][63:0] accumulators;
      logic [6:0]       flags;
      logic [63:0]      nearest;

      lane #(
        .LANE (l)
      ) u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .ucode        (ucode),
        .jword_q      (jword_q),
        .position_j   (position_j),
        .staging_vx   (staging_vx),
        .staging_vy   (staging_vy),
        .staging_vz   (staging_vz),
        .staging_m    (staging_m),
        .eps2         (eps2),
        .scale_acc    (scale_acc),
        .scale_jerk   (scale_jerk),
        .scale_pot    (scale_pot),
        .nn_index     (nn_index_pipe[NnIndexStage-1]),
        .accumulators (accumulators),
        .flags        (flags),
        .nearest      (nearest)
      );

      for (genvar a = 0; a < 7; a++) begin : g_item
        assign items[l][a] = accumulators[a];
      end
      assign items[l][7] = nearest;
      assign lane_flags[l] = flags;
    end else begin : g_absent
      for (genvar a = 0; a < 7; a++) begin : g_item
        assign items[l][a] = 64'd0;
      end
      assign items[l][7] = {64{1'b1}};
      assign lane_flags[l] = 7'd0;
    end
  end

  // Drain, its control delayed to the cycle that reads the items
  logic [1:0]  drain_pipe [DrainStage];
  logic [3:0]  dsel_pipe [DrainStage];
  logic [1:0]  drain_now;
  logic [3:0]  dsel_now;
  logic [63:0] flag_word;
  logic [63:0] drained;
  logic        psum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DrainStage; s++) begin
        drain_pipe[s] <= 2'd0;
      end
    end else begin
      drain_pipe[0] <= drain;
      for (int s = 1; s < DrainStage; s++) begin
        drain_pipe[s] <= drain_pipe[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    dsel_pipe[0] <= dsel;
    for (int s = 1; s < DrainStage; s++) begin
      dsel_pipe[s] <= dsel_pipe[s-1];
    end
  end

  assign drain_now = drain_pipe[DrainStage-1];
  assign dsel_now = dsel_pipe[DrainStage-1];
  assign flag_word = {49'd0, lane_flags[1], 1'b0, lane_flags[0]};
  always_comb begin
    drained = 64'd0;
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 8; i++) begin
        drained |= items[l][i] & {64{dsel_now == 4'(l * 8 + i)}};
      end
    end
    if (drain_now == 2'd3) begin
      drained = flag_word;
    end
  end

  clock_gate u_psum_gate (
    .clk       (clk),
    .enable    (drain_now != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum <= drained;
  end

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

endmodule

// Seven 64-bit fixed-point accumulators of a lane with clamping and sticky flags.
// A product enters with its accumulator number (0 for none) and is converted to fixed point at the
// scale of its group. While the converter runs, the target accumulator is read into a register,
// and two cycles after the product arrived the converted value is added to it with a clamp to the
// 64-bit signed range. Converter saturation and accumulator clamping both set the sticky flag.
module accumulator_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      product,
  input  logic [2:0]       select,
  input  logic [7:0]       scale_acc,
  input  logic [7:0]       scale_jerk,
  input  logic [7:0]       scale_pot,
  input  logic             clear,
  output logic [6:0][63:0] accumulators,
  output logic [6:0]       flags
);

  // converter latency, so the add happens two cycles after the product arrives
  localparam int ToFixedLatency = 2;

  // scale of the group
  logic [7:0] scale;

  always_comb begin
    if (select == 3'd7) begin
      scale = scale_pot;
    end else if (select >= 3'd4) begin
      scale = scale_jerk;
    end else begin
      scale = scale_acc;
    end
  end

  logic signed [63:0] fixed;
  logic               saturated;

  fp32_to_fixed u_to_fixed (
    .clk       (clk),
    .value     (product),
    .scale     (scale),
    .fixed     (fixed),
    .saturated (saturated)
  );

  // select follows the converter
  logic [2:0] select_pipe [ToFixedLatency];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < ToFixedLatency; s++) begin
        select_pipe[s] <= 3'd0;
      end
    end else begin
      select_pipe[0] <= select;
      for (int s = 1; s < ToFixedLatency; s++) begin
        select_pipe[s] <= select_pipe[s-1];
      end
    end
  end

  logic [2:0] read_select;
  logic [2:0] add_select;

  assign read_select = select_pipe[ToFixedLatency-2];
  assign add_select = select_pipe[ToFixedLatency-1];

  // add and clamp
  logic [63:0] current_q;
  logic [64:0] total;
  logic        overflow;
  logic [63:0] clamped;

  assign total = {current_q[63], current_q} + {fixed[63], fixed};
  assign overflow = total[64] ^ total[63];

  always_comb begin
    if (!overflow) begin
      clamped = total[63:0];
    end else if (total[64]) begin
      clamped = {1'b1, 63'd0};
    end else begin
      clamped = {1'b0, {63{1'b1}}};
    end
  end

  // Read one cycle ahead of the add, so the add loop holds no read mux. When the next update goes
  // to the accumulator being added, the register takes the new sum instead of the stale value.
  logic [63:0] stored;
  logic        read_clk;

  always_comb begin
    stored = 64'd0;
    for (int k = 0; k < 7; k++) begin
      stored |= accumulators[k] & {64{read_select == 3'(k + 1)}};
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_select != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    current_q <= (read_select == add_select) ? clamped : stored;
  end

  // accumulators, one clock gate each
  for (genvar k = 0; k < 7; k++) begin : g_accumulator
    logic        hit;
    logic        acc_clk;
    logic [63:0] acc_q;

    assign hit = (add_select == 3'(k + 1));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (hit || clear),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_q <= clear ? 64'd0 : clamped;
    end

    assign accumulators[k] = acc_q;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        flags[k] <= 1'b0;
      end else if (hit) begin
        flags[k] <= flags[k] || saturated || overflow;
      end
    end
  end

endmodule

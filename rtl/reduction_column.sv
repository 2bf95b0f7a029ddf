// Each column combines the psum words of its two tiles with the running value from the west and
// registers the result. The drain field selects an exact 67-bit sum, the unsigned minimum or the
// bitwise OR. The first column delays its own control word's drain fields to the cycle in which
// psum is valid, and the other columns take them from the west with the running value.
module reduction_column #(
  parameter bit FIRST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // the first column uses only its word, the others only the west inputs
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] word,
  input  logic [6:0]  info_in,
  input  logic [66:0] value_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] psum_lower,
  input  logic [63:0] psum_upper,

  output logic [6:0]  info_out,
  output logic [66:0] value_out
);

  localparam logic [1:0] DrainSum = 2'd1;
  localparam logic [1:0] DrainMin = 2'd2;

  // Drain control {last, dsel, drain}, aligned with psum
  logic [6:0] info;

  if (FIRST) begin : g_first
    logic [2:0][6:0] info_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        info_delay <= '0;
      end else begin
        info_delay[0] <= {word[61], word[59:56], word[55:54]};
        info_delay[1] <= info_delay[0];
        info_delay[2] <= info_delay[1];
      end
    end

    assign info = info_delay[2];
  end else begin : g_chained
    assign info = info_in;
  end

  // Sum, minimum and OR of the two tiles and the running value
  logic [66:0] lower_wide;
  logic [66:0] upper_wide;
  logic [66:0] running;
  logic [66:0] save_sum;
  logic [66:0] save_carry;
  logic [66:0] sum;
  logic        lower_first;
  logic        lower_below_running;
  logic        upper_below_running;
  logic [63:0] minimum;
  logic [63:0] merged;

  assign lower_wide = {{3{psum_lower[63]}}, psum_lower};
  assign upper_wide = {{3{psum_upper[63]}}, psum_upper};

  if (FIRST) begin : g_first_running
    assign running = 67'd0;
  end else begin : g_chained_running
    assign running = value_in;
  end

  // One carry-save step and a single carry-propagate adder keep the sum within the cycle.
  assign save_sum = lower_wide ^ upper_wide ^ running;
  assign save_carry = {(lower_wide[65:0] & upper_wide[65:0]) | (lower_wide[65:0] & running[65:0])
                       | (upper_wide[65:0] & running[65:0]), 1'b0};
  assign sum = save_sum + save_carry;

  // The three comparisons run side by side rather than one after the other.
  assign lower_first = psum_lower < psum_upper;

  if (FIRST) begin : g_first_min
    assign lower_below_running = 1'b1;
    assign upper_below_running = 1'b1;
  end else begin : g_chained_min
    assign lower_below_running = psum_lower < running[63:0];
    assign upper_below_running = psum_upper < running[63:0];
  end

  always_comb begin
    if (lower_first && lower_below_running) begin
      minimum = psum_lower;
    end else if (!lower_first && upper_below_running) begin
      minimum = psum_upper;
    end else begin
      minimum = running[63:0];
    end
  end

  assign merged = psum_lower | psum_upper | running[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_out <= 7'd0;
    end else begin
      info_out <= info;
    end
  end

  always_ff @(posedge clk) begin
    if (info[1:0] == DrainSum) begin
      value_out <= sum;
    end else if (info[1:0] == DrainMin) begin
      value_out <= {3'd0, minimum};
    end else begin
      value_out <= {3'd0, merged};
    end
  end

endmodule

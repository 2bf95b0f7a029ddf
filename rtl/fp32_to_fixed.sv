// Conversion of an FP32 product times 2^scale to 64-bit signed fixed point, two register stages.
// Stage 1 shifts the mantissa into a field with 25 fraction bits and reduces the fraction to a
// guard and a sticky bit. Stage 2 rounds to nearest even, applies the sign and saturates.
module fp32_to_fixed (
  input  logic               clk,
  input  logic        [31:0] value,
  input  logic signed [7:0]  scale,
  output logic signed [63:0] fixed,
  output logic               saturated
);

  import arith_pkg::*;

  // operand fields, subnormals read as zero
  logic        sign;
  logic        zero;
  logic        special;
  logic        nan;
  logic [23:0] mantissa;

  assign sign = value[31];
  assign zero = (value[30:23] == 8'd0);
  assign special = (value[30:23] == 8'hFF);
  assign nan = special && (value[22:0] != 23'd0);
  assign mantissa = {1'b1, value[22:0]};

  // Shift count k places the mantissa so that the field holds the value times 2^25. Above 64 the
  // magnitude reaches 2^63, which only the negative bound -2^63 itself survives.
  logic signed [9:0] shift_count;
  logic              below_half;
  logic              above_range;
  logic              negative_bound;

  assign shift_count = $signed({2'b00, value[30:23]}) + $signed({{2{scale[7]}}, scale}) - 10'sd125;
  assign below_half = (shift_count < 10'sd0);
  assign above_range = (shift_count > 10'sd64);
  assign negative_bound = sign && !special && (shift_count == 10'sd65) && (value[22:0] == 23'd0);

  // shift into the fixed-point field
  logic [87:0] field;
  logic        field_sticky;

  assign field = {64'd0, mantissa} << shift_count[6:0];
  assign field_sticky = |field[23:0];

  // stage 1 registers
  logic [62:0] integer_s1;
  logic        guard_s1;
  logic        sticky_s1;
  logic        sign_s1;
  logic        force_zero_s1;
  logic        saturate_s1;
  logic        negative_bound_s1;
  logic        nan_s1;

  always_ff @(posedge clk) begin
    integer_s1 <= field[87:25];
    guard_s1 <= field[24];
    sticky_s1 <= field_sticky;
    sign_s1 <= sign;
    force_zero_s1 <= zero || below_half;
    saturate_s1 <= special || above_range;
    negative_bound_s1 <= negative_bound;
    nan_s1 <= nan;
  end

  // Round and negate with one incrementer, using -(x + r) = ~x + (1 - r).
  logic        round_up;
  logic [63:0] signed_integer;
  logic [63:0] rounded_signed;

  assign round_up = guard_s1 & (sticky_s1 | integer_s1[0]);
  assign signed_integer = {1'b0, integer_s1} ^ {64{sign_s1}};
  assign rounded_signed = 64'(prefix_add(signed_integer, 64'd0, sign_s1 ^ round_up));

  // saturation and special values
  logic signed [63:0] result;
  logic               result_saturated;

  always_comb begin
    if (nan_s1) begin
      result = 64'sd0;
      result_saturated = 1'b1;
    end else if (force_zero_s1) begin
      result = 64'sd0;
      result_saturated = 1'b0;
    end else if (negative_bound_s1) begin
      result = {1'b1, 63'd0};
      result_saturated = 1'b0;
    end else if (saturate_s1) begin
      result = sign_s1 ? {1'b1, 63'd0} : {1'b0, {63{1'b1}}};
      result_saturated = 1'b1;
    end else begin
      result = rounded_signed;
      result_saturated = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    fixed <= result;
    saturated <= result_saturated;
  end

endmodule

// FP32 adder and subtractor with round to nearest even and flush to zero, four register stages.
// Stage 1 orders the operands by magnitude, stage 2 aligns the smaller one with guard, round and
// sticky bits and adds, stage 3 counts leading zeros and normalizes, and stage 4 rounds and
// chooses between the datapath and the special results.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  import arith_pkg::*;

  // x >= y for unsigned 31-bit values, the carry out of x - y
  function automatic logic at_least(input logic [30:0] x, input logic [30:0] y);
    return 1'(prefix_add({33'd0, x}, {33'd0, ~y}, 1'b1) >> 31);
  endfunction

  // operand fields
  logic sign_a;
  logic sign_b;
  logic zero_a;
  logic zero_b;
  logic special_a;
  logic special_b;
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;

  assign sign_a = a[31];
  assign sign_b = b[31] ^ subtract;
  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign special_a = (a[30:23] == 8'hFF);
  assign special_b = (b[30:23] == 8'hFF);
  assign nan_a = special_a && (a[22:0] != 23'd0);
  assign nan_b = special_b && (b[22:0] != 23'd0);
  assign inf_a = special_a && (a[22:0] == 23'd0);
  assign inf_b = special_b && (b[22:0] == 23'd0);

  // Order by magnitude on the raw patterns. A subnormal operand compares below every normal one,
  // and when both are subnormal or zero the result is a signed zero whatever the order.
  logic       a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;
  logic [4:0] shift_s0;

  assign a_larger = at_least(a[30:0], b[30:0]);
  assign difference_ab = 8'(prefix_add({56'd0, a[30:23]}, {56'd0, ~b[30:23]}, 1'b1));
  assign difference_ba = 8'(prefix_add({56'd0, b[30:23]}, {56'd0, ~a[30:23]}, 1'b1));
  assign difference = a_larger ? difference_ab : difference_ba;
  assign shift_s0 = (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];

  // mantissas, a subnormal smaller operand reads as zero
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_large;
  logic [23:0] mantissa_small;

  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};
  assign mantissa_large = {1'b1, a_larger ? a[22:0] : b[22:0]};
  assign mantissa_small = a_larger ? mantissa_b : mantissa_a;

  // result class
  logic nan_s0;
  logic inf_s0;
  logic inf_sign_s0;
  logic both_zero_s0;
  logic zero_sign_s0;

  assign nan_s0 = nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b));
  assign inf_s0 = inf_a || inf_b;
  assign inf_sign_s0 = inf_a ? sign_a : sign_b;
  assign both_zero_s0 = zero_a && zero_b;
  assign zero_sign_s0 = sign_a && sign_b;

  // stage 1 registers
  logic [23:0] mantissa_large_s1;
  logic [23:0] mantissa_small_s1;
  logic [7:0]  exponent_s1;
  logic [4:0]  shift_s1;
  logic        sign_s1;
  logic        effective_subtract_s1;
  logic        nan_s1;
  logic        inf_s1;
  logic        inf_sign_s1;
  logic        both_zero_s1;
  logic        zero_sign_s1;

  always_ff @(posedge clk) begin
    mantissa_large_s1 <= mantissa_large;
    mantissa_small_s1 <= mantissa_small;
    exponent_s1 <= a_larger ? a[30:23] : b[30:23];
    shift_s1 <= shift_s0;
    sign_s1 <= a_larger ? sign_a : sign_b;
    effective_subtract_s1 <= sign_a ^ sign_b;
    nan_s1 <= nan_s0;
    inf_s1 <= inf_s0;
    inf_sign_s1 <= inf_sign_s0;
    both_zero_s1 <= both_zero_s0;
    zero_sign_s1 <= zero_sign_s0;
  end

  // align with guard, round and sticky bits
  logic [26:0] small_field;
  logic [26:0] shifted_out_mask;
  logic [26:0] aligned;
  logic        align_sticky;
  logic [26:0] aligned_sticky;

  assign small_field = {mantissa_small_s1, 3'b000};
  assign shifted_out_mask = ~({27{1'b1}} << shift_s1);
  assign aligned = small_field >> shift_s1;
  assign align_sticky = |(small_field & shifted_out_mask);
  assign aligned_sticky = {aligned[26:1], aligned[0] | align_sticky};

  // add or subtract the aligned mantissas
  logic [27:0] raw_sum;

  assign raw_sum = 28'(prefix_add({37'd0, mantissa_large_s1, 3'b000},
                                  {36'd0, {1'b0, aligned_sticky} ^ {28{effective_subtract_s1}}},
                                  effective_subtract_s1));

  // exponent candidates for stage 3
  logic [8:0] exponent_plus_one;
  logic [8:0] exponent_plus_two;

  assign exponent_plus_one = {1'b0, exponent_s1} + 9'd1;
  assign exponent_plus_two = {1'b0, exponent_s1} + 9'd2;

  // stage 2 registers
  logic [27:0] raw_sum_s2;
  logic [8:0]  exponent_plus_one_s2;
  logic [8:0]  exponent_plus_two_s2;
  logic        sign_s2;
  logic        nan_s2;
  logic        inf_s2;
  logic        inf_sign_s2;
  logic        both_zero_s2;
  logic        zero_sign_s2;

  always_ff @(posedge clk) begin
    raw_sum_s2 <= raw_sum;
    exponent_plus_one_s2 <= exponent_plus_one;
    exponent_plus_two_s2 <= exponent_plus_two;
    sign_s2 <= sign_s1;
    nan_s2 <= nan_s1;
    inf_s2 <= inf_s1;
    inf_sign_s2 <= inf_sign_s1;
    both_zero_s2 <= both_zero_s1;
    zero_sign_s2 <= zero_sign_s1;
  end

  // leading zeros
  logic [4:0] leading_zeros;
  logic       sum_zero;

  assign leading_zeros = 5'(leading_zero_count({raw_sum_s2, 36'd0}));
  assign sum_zero = (raw_sum_s2 == 28'd0);

  // normalize, dropping the leading one
  logic [26:0]       normalized;
  logic [63:0]       shift_negated;
  logic signed [9:0] exponent_normalized;
  logic signed [9:0] exponent_incremented;

  assign normalized = raw_sum_s2[26:0] << leading_zeros;
  assign shift_negated = {{59{1'b1}}, ~leading_zeros};
  assign exponent_normalized = 10'(prefix_add({55'd0, exponent_plus_one_s2}, shift_negated, 1'b1));
  assign exponent_incremented = 10'(prefix_add({55'd0, exponent_plus_two_s2}, shift_negated, 1'b1));

  // stage 3 registers
  logic [22:0] fraction_s3;
  logic        guard_s3;
  logic        sticky_s3;
  logic [7:0]  exponent_s3;
  logic [7:0]  exponent_incremented_s3;
  logic        tiny_s3;
  logic [1:0]  huge_s3;
  logic        sum_zero_s3;
  logic        sign_s3;
  logic        nan_s3;
  logic        inf_s3;
  logic        inf_sign_s3;
  logic        both_zero_s3;
  logic        zero_sign_s3;

  always_ff @(posedge clk) begin
    fraction_s3 <= normalized[26:4];
    guard_s3 <= normalized[3];
    sticky_s3 <= |normalized[2:0];
    exponent_s3 <= exponent_normalized[7:0];
    exponent_incremented_s3 <= exponent_incremented[7:0];
    tiny_s3 <= (exponent_normalized <= 10'sd0);
    huge_s3[0] <= (exponent_normalized >= 10'sd255);
    huge_s3[1] <= (exponent_incremented >= 10'sd255);
    sum_zero_s3 <= sum_zero;
    sign_s3 <= sign_s2;
    nan_s3 <= nan_s2;
    inf_s3 <= inf_s2;
    inf_sign_s3 <= inf_sign_s2;
    both_zero_s3 <= both_zero_s2;
    zero_sign_s3 <= zero_sign_s2;
  end

  // round to nearest even
  logic        round_up;
  logic [22:0] fraction;
  logic        round_carry;
  logic [7:0]  exponent_final;
  logic        huge;

  assign round_up = guard_s3 & (sticky_s3 | fraction_s3[0]);
  assign {round_carry, fraction} = 24'(prefix_add({41'd0, fraction_s3}, 64'd0, round_up));
  assign exponent_final = round_carry ? exponent_incremented_s3 : exponent_s3;
  assign huge = round_carry ? huge_s3[1] : huge_s3[0];

  // result selection
  logic [31:0] result;

  always_comb begin
    if (nan_s3) begin
      result = 32'h7FC00000;
    end else if (inf_s3) begin
      result = {inf_sign_s3, 8'hFF, 23'd0};
    end else if (both_zero_s3) begin
      result = {zero_sign_s3, 31'd0};
    end else if (sum_zero_s3) begin
      result = 32'd0;
    end else if (tiny_s3) begin
      result = {sign_s3, 31'd0};
    end else if (huge) begin
      result = {sign_s3, 8'hFF, 23'd0};
    end else begin
      result = {sign_s3, exponent_final, fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule

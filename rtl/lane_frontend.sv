// Lane front end: converts a fixed-point position difference to FP32, or gives the reciprocal
// square root seed of an FP32 operand, in three register stages. Stage 1 forms the difference in
// both directions and keeps the magnitude, stage 2 normalizes it, and stage 3 rounds. A seed is
// looked up in stage 1 and travels in the conversion's registers with its rounding held off.
// The result register loads only for ops 1 to 4.
module lane_frontend (
  input  logic        clk,
  input  logic [2:0]  op,
  input  logic [63:0] position_j,
  input  logic [63:0] position_i,
  input  logic [31:0] seed_operand,
  output logic [31:0] result
);

  import arith_pkg::*;

  // bit j tells whether x[63:j] holds a one
  function automatic logic [63:0] ones_from_top(input logic [63:0] x);
    logic [63:0] any;
    any = x;
    for (int step = 1; step < 64; step = step * 2) begin
      any = any | (any >> step);
    end
    return any;
  endfunction

  // op decode
  logic convert_s0;
  logic load_s0;

  assign convert_s0 = (op == 3'd1) || (op == 3'd2) || (op == 3'd3);
  assign load_s0 = convert_s0 || (op == 3'd4);

  // magnitude of the position difference
  logic [63:0] difference;
  logic [63:0] negated_difference;
  logic        negative;
  logic        difference_zero;

  assign difference = 64'(prefix_add(position_j, ~position_i, 1'b1));
  assign negated_difference = 64'(prefix_add(position_i, ~position_j, 1'b1));
  assign negative = difference[63];
  assign difference_zero = (position_j == position_i);

  // seed operand fields, subnormals read as zero
  logic       seed_negative;
  logic       seed_zero;
  logic       seed_special;
  logic       seed_nan;
  logic       seed_inf;
  logic [6:0] seed_index;
  logic [7:0] seed_mantissa;
  logic [7:0] seed_exponent;

  assign seed_negative = seed_operand[31];
  assign seed_zero = (seed_operand[30:23] == 8'd0);
  assign seed_special = (seed_operand[30:23] == 8'hFF);
  assign seed_nan = seed_special && (seed_operand[22:0] != 23'd0);
  assign seed_inf = seed_special && (seed_operand[22:0] == 23'd0);
  assign seed_index = {seed_operand[23], seed_operand[22:17]};

  rsqrt_seed_rom u_rsqrt_seed_rom (
    .index    (seed_index),
    .mantissa (seed_mantissa)
  );

  // 126 - floor((E - 127) / 2) equals 190 - ceil(E / 2) for every E
  assign seed_exponent = 8'd190 - {1'b0, seed_operand[30:24]} - {7'd0, seed_operand[23]};

  logic [31:0] seed_value;

  always_comb begin
    if (seed_nan || (seed_negative && !seed_zero)) begin
      seed_value = 32'h7FC00000;
    end else if (seed_zero) begin
      seed_value = 32'h7F800000;
    end else if (seed_inf) begin
      seed_value = 32'd0;
    end else begin
      seed_value = {1'b0, seed_exponent, seed_mantissa, 15'd0};
    end
  end

  // stage 1 registers, the seed in the low half of the magnitude
  logic [63:0] magnitude_s1;
  logic        negative_s1;
  logic        zero_s1;
  logic        convert_s1;
  logic        load_s1;

  always_ff @(posedge clk) begin
    if (!convert_s0) begin
      magnitude_s1 <= {32'd0, seed_value};
    end else if (negative) begin
      magnitude_s1 <= negated_difference;
    end else begin
      magnitude_s1 <= difference;
    end
    negative_s1 <= negative;
    zero_s1 <= difference_zero;
    convert_s1 <= convert_s0;
    load_s1 <= load_s0;
  end

  // normalize, keeping the 23 bits below the leading one and the guard bit
  logic [5:0]  leading_zeros;
  logic [23:0] normalized;
  logic [7:0]  exponent;
  logic [7:0]  exponent_incremented;

  assign leading_zeros = leading_zero_count(magnitude_s1);
  assign normalized = 24'((magnitude_s1[62:0] << leading_zeros) >> 39);

  // The sticky bit does not wait for the shift. Bit k lies below the guard bit exactly when a
  // one stands at k + 25 or above.
  logic [38:0] upper_ones;
  logic        sticky;

  assign upper_ones = 39'(ones_from_top(magnitude_s1) >> 25);
  assign sticky = |(magnitude_s1[38:0] & upper_ones);

  // exponent, 158 for a leading one at bit 63
  assign exponent = 8'd158 - {2'b00, leading_zeros};
  assign exponent_incremented = 8'd159 - {2'b00, leading_zeros};

  // stage 2 registers, a seed passes with guard and sticky cleared
  logic [22:0] fraction_s2;
  logic        guard_s2;
  logic        sticky_s2;
  logic [7:0]  exponent_s2;
  logic [7:0]  exponent_incremented_s2;
  logic        negative_s2;
  logic        zero_s2;
  logic        load_s2;

  always_ff @(posedge clk) begin
    if (convert_s1) begin
      fraction_s2 <= normalized[23:1];
      guard_s2 <= normalized[0];
      sticky_s2 <= sticky;
      exponent_s2 <= exponent;
      negative_s2 <= negative_s1;
    end else begin
      fraction_s2 <= magnitude_s1[22:0];
      guard_s2 <= 1'b0;
      sticky_s2 <= 1'b0;
      exponent_s2 <= magnitude_s1[30:23];
      negative_s2 <= magnitude_s1[31];
    end
    exponent_incremented_s2 <= exponent_incremented;
    zero_s2 <= convert_s1 && zero_s1;
    load_s2 <= load_s1;
  end

  // round to nearest even
  logic        round_up;
  logic [22:0] fraction;
  logic        round_carry;

  assign round_up = guard_s2 & (sticky_s2 | fraction_s2[0]);
  assign {round_carry, fraction} = 24'(prefix_add({41'd0, fraction_s2}, 64'd0, round_up));

  // result selection
  logic [7:0]  exponent_final;
  logic [31:0] next_result;

  assign exponent_final = round_carry ? exponent_incremented_s2 : exponent_s2;
  assign next_result = zero_s2 ? 32'd0 : {negative_s2, exponent_final, fraction};

  always_ff @(posedge clk) begin
    if (load_s2) begin
      result <= next_result;
    end
  end

endmodule

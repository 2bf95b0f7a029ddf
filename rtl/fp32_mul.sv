// FP32 multiplier with round to nearest even and flush to zero, four register stages.
// Stage 1 forms thirteen radix-4 Booth partial products and compresses them to four rows. Stage 2
// compresses those to two rows and adds them, stage 3 normalizes and rounds, and stage 4 sets the
// exponent and chooses between the datapath and the special results.
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int Rows = 13;

  typedef logic [47:0] row_t;

  import arith_pkg::*;

  function automatic row_t csa_sum(input row_t x, input row_t y, input row_t z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic row_t csa_carry(input row_t x, input row_t y, input row_t z);
    csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // operand fields, subnormals read as zero
  logic        zero_a;
  logic        zero_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign special_a = (a[30:23] == 8'hFF);
  assign special_b = (b[30:23] == 8'hFF);
  assign nan_a = special_a && (a[22:0] != 23'd0);
  assign nan_b = special_b && (b[22:0] != 23'd0);
  assign inf_a = special_a && (a[22:0] == 23'd0);
  assign inf_b = special_b && (b[22:0] == 23'd0);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // result class
  logic sign_s0;
  logic nan_s0;
  logic inf_s0;
  logic zero_s0;

  assign sign_s0 = a[31] ^ b[31];
  assign nan_s0 = nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
  assign inf_s0 = inf_a || inf_b;
  assign zero_s0 = zero_a || zero_b;

  // Exponent candidates for a product in [1,2) and one place higher. A product in [2,4) never
  // carries when rounded, because its top 24 bits are at most 0xFFFFFE.
  logic signed [9:0] exponent_base;
  logic signed [9:0] exponent_next;
  logic              tiny_low_s0;
  logic              tiny_high_s0;
  logic [1:0]        huge_s0;

  assign exponent_base = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
  assign exponent_next = exponent_base + 10'sd1;
  assign tiny_low_s0 = (exponent_base <= 10'sd0);
  assign tiny_high_s0 = (exponent_next <= 10'sd0);
  assign huge_s0[0] = (exponent_base >= 10'sd255);
  assign huge_s0[1] = (exponent_next >= 10'sd255);

  // Booth digits of the multiplier
  logic [26:0] booth_window;
  logic        digit_one [Rows];
  logic        digit_two [Rows];
  logic        digit_negative [Rows];
  logic [24:0] digit_magnitude [Rows];
  logic [24:0] digit_bits [Rows];

  assign booth_window = {2'b00, mantissa_b, 1'b0};

  always_comb begin
    for (int i = 0; i < Rows; i++) begin
      digit_one[i] = booth_window[2*i+1] ^ booth_window[2*i];
      digit_two[i] = (booth_window[2*i+2] & ~booth_window[2*i+1] & ~booth_window[2*i])
                   | (~booth_window[2*i+2] & booth_window[2*i+1] & booth_window[2*i]);
      digit_negative[i] = booth_window[2*i+2];
      digit_magnitude[i] = ({25{digit_one[i]}} & {1'b0, mantissa_a})
                         | ({25{digit_two[i]}} & {mantissa_a, 1'b0});
      digit_bits[i] = digit_magnitude[i] ^ {25{digit_negative[i]}};
    end
  end

  // Partial product rows. A negative digit adds its one at the low end of the next row, and the
  // sign extensions are replaced by constant ones whose sum wraps to zero modulo 2^48. Bits
  // shifted past bit 47 are dropped.
  row_t partial [Rows];

  always_comb begin
    partial[0] = {20'd0, ~digit_negative[0], digit_negative[0], digit_negative[0], digit_bits[0]};
    for (int i = 1; i < Rows; i++) begin
      partial[i] = ({23'd0, digit_bits[i]} << (2*i))
                 | ({47'd0, ~digit_negative[i]} << (2*i+25))
                 | ({47'd0, 1'b1} << (2*i+26))
                 | ({47'd0, digit_negative[i-1]} << (2*i-2));
    end
  end

  // compression 13 to 9
  row_t level1 [9];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = csa_sum(partial[3*i], partial[3*i+1], partial[3*i+2]);
      level1[2*i+1] = csa_carry(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    level1[8] = partial[12];
  end

  // compression 9 to 6
  row_t level2 [6];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
  end

  // compression 6 to 4
  row_t level3 [4];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
  end

  // stage 1 registers
  row_t              rows_s1 [4];
  logic              sign_s1;
  logic              nan_s1;
  logic              inf_s1;
  logic              zero_s1;
  logic [7:0]        exponent_s1;
  logic              tiny_low_s1;
  logic              tiny_high_s1;
  logic [1:0]        huge_s1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      rows_s1[i] <= level3[i];
    end
    sign_s1 <= sign_s0;
    nan_s1 <= nan_s0;
    inf_s1 <= inf_s0;
    zero_s1 <= zero_s0;
    exponent_s1 <= exponent_base[7:0];
    tiny_low_s1 <= tiny_low_s0;
    tiny_high_s1 <= tiny_high_s0;
    huge_s1 <= huge_s0;
  end

  // compression 4 to 3 to 2
  row_t level4 [3];
  row_t level5 [2];

  always_comb begin
    level4[0] = csa_sum(rows_s1[0], rows_s1[1], rows_s1[2]);
    level4[1] = csa_carry(rows_s1[0], rows_s1[1], rows_s1[2]);
    level4[2] = rows_s1[3];
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  end

  // carry-propagate add, low bits kept only as a sticky bit
  row_t full_product;

  assign full_product = 48'(prefix_add({16'd0, level5[0]}, {16'd0, level5[1]}, 1'b0));

  // stage 2 registers
  logic [25:0]       product_high_s2;
  logic              low_sticky_s2;
  logic              sign_s2;
  logic              nan_s2;
  logic              inf_s2;
  logic              zero_s2;
  logic [7:0]        exponent_s2;
  logic              tiny_low_s2;
  logic              tiny_high_s2;
  logic [1:0]        huge_s2;

  always_ff @(posedge clk) begin
    product_high_s2 <= full_product[47:22];
    low_sticky_s2 <= |full_product[21:0];
    sign_s2 <= sign_s1;
    nan_s2 <= nan_s1;
    inf_s2 <= inf_s1;
    zero_s2 <= zero_s1;
    exponent_s2 <= exponent_s1;
    tiny_low_s2 <= tiny_low_s1;
    tiny_high_s2 <= tiny_high_s1;
    huge_s2 <= huge_s1;
  end

  // normalize by at most one place
  logic        high;
  logic [22:0] fraction_unrounded;
  logic        guard;
  logic        sticky;

  assign high = product_high_s2[25];
  assign fraction_unrounded = high ? product_high_s2[24:2] : product_high_s2[23:1];
  assign guard = high ? product_high_s2[1] : product_high_s2[0];
  assign sticky = high ? (product_high_s2[0] | low_sticky_s2) : low_sticky_s2;

  // round to nearest even
  logic        round_up;
  logic [22:0] fraction;
  logic        round_carry;

  assign round_up = guard & (sticky | fraction_unrounded[0]);
  assign {round_carry, fraction} = 24'(prefix_add({41'd0, fraction_unrounded}, 64'd0, round_up));

  // stage 3 registers
  logic [22:0]       fraction_s3;
  logic              round_carry_s3;
  logic              high_s3;
  logic              sign_s3;
  logic              nan_s3;
  logic              inf_s3;
  logic              zero_s3;
  logic [7:0]        exponent_s3;
  logic              tiny_low_s3;
  logic              tiny_high_s3;
  logic [1:0]        huge_s3;

  always_ff @(posedge clk) begin
    fraction_s3 <= fraction;
    round_carry_s3 <= round_carry;
    high_s3 <= high;
    sign_s3 <= sign_s2;
    nan_s3 <= nan_s2;
    inf_s3 <= inf_s2;
    zero_s3 <= zero_s2;
    exponent_s3 <= exponent_s2;
    tiny_low_s3 <= tiny_low_s2;
    tiny_high_s3 <= tiny_high_s2;
    huge_s3 <= huge_s2;
  end

  // exponent, flush and overflow
  logic [7:0] exponent_final;
  logic       tiny;
  logic       huge;

  assign exponent_final = exponent_s3 + {7'd0, high_s3 | round_carry_s3};
  assign tiny = high_s3 ? tiny_high_s3 : tiny_low_s3;
  assign huge = (high_s3 | round_carry_s3) ? huge_s3[1] : huge_s3[0];

  // result selection
  logic [31:0] result;

  always_comb begin
    if (nan_s3) begin
      result = 32'h7FC00000;
    end else if (inf_s3) begin
      result = {sign_s3, 8'hFF, 23'd0};
    end else if (zero_s3 || tiny) begin
      result = {sign_s3, 31'd0};
    end else if (huge) begin
      result = {sign_s3, 8'hFF, 23'd0};
    end else begin
      result = {sign_s3, exponent_final, fraction_s3};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule

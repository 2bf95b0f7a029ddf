// Integer arithmetic shared by the FP32 units
package arith_pkg;

  // Sklansky prefix adder. At level k every bit whose index has bit k set takes the group signals
  // of the last bit below its half block. The shifts copy that bit across the half block and
  // reduce to wiring in synthesis. The carry into bit i depends on bits below i only, so
  // narrower operands are zero-extended and the unused upper part is trimmed.
  localparam logic [383:0] UpperHalves = {
    64'hFFFF_FFFF_0000_0000, 64'hFFFF_0000_FFFF_0000, 64'hFF00_FF00_FF00_FF00,
    64'hF0F0_F0F0_F0F0_F0F0, 64'hCCCC_CCCC_CCCC_CCCC, 64'hAAAA_AAAA_AAAA_AAAA
  };

  function automatic logic [64:0] prefix_add(input logic [63:0] x, input logic [63:0] y,
                                             input logic carry_in);
    logic [63:0] propagate;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    logic [63:0] upper_half;
    logic [63:0] source;
    logic [63:0] generate_spread;
    logic [63:0] propagate_spread;
    propagate = x ^ y;
    group_generate = (x & y) | {63'd0, propagate[0] & carry_in};
    group_propagate = propagate;
    for (int level = 0; level < 6; level++) begin
      upper_half = UpperHalves[64*level +: 64];
      source = (upper_half >> 1) & ~upper_half;
      generate_spread = (group_generate & source) << 1;
      propagate_spread = (group_propagate & source) << 1;
      for (int step = 0; step < level; step++) begin
        generate_spread = generate_spread | (generate_spread << (1 << step));
        propagate_spread = propagate_spread | (propagate_spread << (1 << step));
      end
      group_generate = group_generate | (group_propagate & generate_spread);
      group_propagate = group_propagate & (propagate_spread | ~upper_half);
    end
    return {group_generate[63], propagate ^ {group_generate[62:0], carry_in}};
  endfunction

  // leading zero count as a tree of 2:1 selections, 63 for an all-zero input
  function automatic logic [5:0] leading_zero_count(input logic [63:0] x);
    logic       valid [64];
    logic [5:0] count [64];
    for (int i = 0; i < 64; i++) begin
      valid[i] = x[63 - i];
      count[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (32 >> level); n++) begin
        count[n] = valid[2*n] ? count[2*n] : (count[2*n+1] | 6'(1 << level));
        valid[n] = valid[2*n] | valid[2*n+1];
      end
    end
    return count[0];
  endfunction

endpackage

// Nearest neighbour of a lane: the smallest {r2, index} seen since the last clear
module nearest_neighbor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [31:0] r2,
  input  logic [31:0] index,
  input  logic        valid,
  input  logic        clear,
  output logic [63:0] nearest
);

  // r2 compared as an unsigned integer, and the index in the low half breaks a tie toward the lower index
  logic [63:0] candidate;
  logic        closer;

  assign candidate = {r2, index};
  assign closer = valid && (candidate < nearest);

  logic nearest_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (closer || clear),
    .scan_en   (scan_en),
    .gated_clk (nearest_clk)
  );

  always_ff @(posedge nearest_clk) begin
    nearest <= clear ? {64{1'b1}} : candidate;
  end

endmodule

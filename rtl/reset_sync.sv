// Reset synchronizer: asynchronous assertion, synchronous release, follows the port in test mode
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // These two flops are the only ones in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule

// j-buffer of one tile, a 256x128 macro
module jbuf_ram (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Read data appears in the cycle after ce_in and is undefined after a cycle without it. A write
  // replaces the word. The kit's behavioural model ORs it into the old word instead, so we simulate
  // with a corrected model.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

// Lane register file: 32 words of 32 bits in flops, two read ports and one write port
module register_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  read_address_a,
  input  logic [4:0]  read_address_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] rows [32];

  // one clock gate per row, so the row flops need no hold mux
  for (genvar r = 0; r < 32; r++) begin : g_row
    logic        row_enable;
    logic        row_clk;
    logic [31:0] row_q;

    assign row_enable = write_enable && (write_address == 5'(r));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    assign rows[r] = row_q;
  end

  // read as AND-OR of decoded rows, which maps to about half the cells of a mux tree
  always_comb begin
    read_data_a = 32'd0;
    read_data_b = 32'd0;
    for (int r = 0; r < 32; r++) begin
      read_data_a |= rows[r] & {32{read_address_a == 5'(r)}};
      read_data_b |= rows[r] & {32{read_address_b == 5'(r)}};
    end
  end

endmodule

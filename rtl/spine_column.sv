// One column of the spine registers the control word, the buffer slot and the tile reset on
// their way east. The slot registers drive the column's two j-buffers directly. A j-load's read
// travels one slot ahead of its word, so the SRAM word reaches the tiles in the same cycle as the
// word that loads it, and an i-word or a null record takes the SRAM word's place where needed.
module spine_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the west
  input  logic [63:0]  word_in,
  input  logic         tile_reset_in_n,
  input  logic [7:0]   addr_in,
  input  logic [127:0] data_in,
  input  logic [7:0]   mask_in,
  input  logic         read_in,
  input  logic         null_in,
  input  logic         marker_in,
  input  logic         idata_in,

  // to the east and to this column's tiles
  output logic [63:0]  word_out,
  output logic         tile_reset_out_n,
  output logic [7:0]   addr_out,
  output logic [127:0] data_out,
  output logic [7:0]   mask_out,
  output logic         read_out,
  output logic         null_out,
  output logic         marker_out,
  output logic         idata_out,

  // j-buffers of the lower (COLUMN) and upper (COLUMN + 4) tile
  output logic         ram_ce_lower,
  output logic         ram_we_lower,
  output logic         ram_ce_upper,
  output logic         ram_we_upper,
  input  logic [127:0] ram_rd_lower,
  input  logic [127:0] ram_rd_upper,
  output logic [127:0] jword_lower,
  output logic [127:0] jword_upper,

  // credits and FIFO level on their way west
  input  logic         credit_in,
  input  logic [5:0]   level_in,
  output logic         credit_out,
  output logic [5:0]   level_out
);

  // Control word and tile reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_out <= 64'd0;
    end else begin
      word_out <= word_in;
    end
  end

  always_ff @(posedge clk) begin
    tile_reset_out_n <= tile_reset_in_n;
  end

  // Slot, with the SRAM input registers
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (mask_in != 8'd0 || idata_in),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

  always_ff @(posedge clk) begin
    addr_out <= addr_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_out <= 8'd0;
      read_out <= 1'b0;
      null_out <= 1'b0;
      marker_out <= 1'b0;
      idata_out <= 1'b0;
      ram_ce_lower <= 1'b0;
      ram_we_lower <= 1'b0;
      ram_ce_upper <= 1'b0;
      ram_we_upper <= 1'b0;
    end else begin
      mask_out <= mask_in;
      read_out <= read_in;
      null_out <= null_in;
      marker_out <= marker_in;
      idata_out <= idata_in;
      ram_ce_lower <= mask_in[COLUMN] || read_in;
      ram_we_lower <= mask_in[COLUMN];
      ram_ce_upper <= mask_in[COLUMN + 4] || read_in;
      ram_we_upper <= mask_in[COLUMN + 4];
    end
  end

  // jword
  // The slot one cycle back holds the read for the word that is now at the tiles.
  logic         null_previous;
  logic         marker_previous;
  logic [127:0] null_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      null_previous <= 1'b0;
      marker_previous <= 1'b0;
    end else begin
      null_previous <= null_out;
      marker_previous <= marker_out;
    end
  end

  assign null_word = {marker_previous, 127'd0};

  always_comb begin
    if (idata_out) begin
      jword_lower = data_out;
      jword_upper = data_out;
    end else if (null_previous) begin
      jword_lower = null_word;
      jword_upper = null_word;
    end else begin
      jword_lower = ram_rd_lower;
      jword_upper = ram_rd_upper;
    end
  end

  // West-going credits and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= 1'b0;
      level_out <= 6'd0;
    end else begin
      credit_out <= credit_in;
      level_out <= level_in;
    end
  end

endmodule

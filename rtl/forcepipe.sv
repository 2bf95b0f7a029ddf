// The top of the Hermite gravity pipeline block holds eight tiles in four columns along a spine.
// The sequencer at the west end sends one control word per cycle east through a register in every
// column, together with the buffer slot that carries the distributor's writes, the j-buffer reads
// and the i-words. The tiles' psum words are reduced column by column on their way to the result
// port at the east end, and the AHB-Lite slave in the hclk domain reaches the clk domain through a
// request crossing.
module forcepipe (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out,

  input  logic         host_valid,
  input  logic [127:0] host_data,
  output logic         host_ready,

  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // This must match the tile's LANES default, because the result count follows from it.
  localparam int Lanes = 1;
  localparam int ResultWords = 8 * Lanes + 1;

  // Resets
  logic clk_rst_n;
  logic hclk_rst_n;

  reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_rst_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (hclk_rst_n)
  );

  // AHB-Lite slave and the crossing
  logic [27:0]  stage_prog;
  logic [23:0]  stage_count;
  logic [31:0]  stage_eps2;
  logic [23:0]  stage_scale;
  logic [319:0] stage_particle0;
  logic [319:0] stage_particle1;
  logic         clk_domain_ready;
  logic         request_ready;
  logic         request_start;
  logic [2:0]   request_op;
  logic [8:0]   request_addr;
  logic [31:0]  request_data;
  logic         response_valid;
  logic         response_error;
  logic [31:0]  response_data;
  logic         command_take;
  logic         command_commit;
  logic [2:0]   command_op;
  logic [8:0]   command_addr;
  logic [31:0]  command_data;
  logic         command_done;
  logic         command_error;
  logic [31:0]  command_rdata;

  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hrst_n           (hclk_rst_n),
    .hresetn_port     (hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .stage_prog       (stage_prog),
    .stage_count      (stage_count),
    .stage_eps2       (stage_eps2),
    .stage_scale      (stage_scale),
    .stage_particle0  (stage_particle0),
    .stage_particle1  (stage_particle1),
    .clk_domain_ready (clk_domain_ready),
    .request_ready    (request_ready),
    .request_start    (request_start),
    .request_op       (request_op),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  clk_crossing u_clk_crossing (
    .hclk             (hclk),
    .hrst_n           (hclk_rst_n),
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .clk_reset_port_n (rst_n),
    .test_mode        (test_mode),
    .clk_domain_ready (clk_domain_ready),
    .request_ready    (request_ready),
    .request_start    (request_start),
    .request_op       (request_op),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_data    (response_data),
    .command_take     (command_take),
    .command_commit   (command_commit),
    .command_op       (command_op),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .command_done     (command_done),
    .command_error    (command_error),
    .command_rdata    (command_rdata)
  );

  // clk-domain registers and the pass queue
  logic              queue_copy;
  logic              queue_push;
  logic              queue_pop;
  logic [1:0]        queue_count;
  logic              queue_head;
  logic [1:0]        queue_filled;
  logic [15:0]       passes_completed;
  logic [23:0]       push_count;
  logic [1:0][27:0]  entry_prog;
  logic [1:0][23:0]  entry_count;
  logic [1:0][31:0]  entry_eps2;
  logic [1:0][23:0]  entry_scale;
  logic [1:0][319:0] entry_particle0;
  logic [1:0][319:0] entry_particle1;
  logic              fill_done;
  logic              fill_entry;
  logic              busy;
  logic              ucode_access;
  logic              ucode_write;
  logic [7:0]        ucode_addr;
  logic [63:0]       ucode_wdata;
  logic [63:0]       ucode_rdata;
  logic [4:0]        west_credit;
  logic [4:0][5:0]   west_level;

  clk_registers u_clk_registers (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .command_take     (command_take),
    .command_commit   (command_commit),
    .command_op       (command_op),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .command_done     (command_done),
    .command_error    (command_error),
    .command_rdata    (command_rdata),
    .queue_count      (queue_count),
    .busy             (busy),
    .passes_completed (passes_completed),
    .result_level     (west_level[0]),
    .queue_copy       (queue_copy),
    .queue_push       (queue_push),
    .ucode_access     (ucode_access),
    .ucode_write      (ucode_write),
    .ucode_addr       (ucode_addr),
    .ucode_wdata      (ucode_wdata),
    .ucode_rdata      (ucode_rdata)
  );

  pass_queue u_pass_queue (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .stage_prog      (stage_prog),
    .stage_count     (stage_count),
    .stage_eps2      (stage_eps2),
    .stage_scale     (stage_scale),
    .stage_particle0 (stage_particle0),
    .stage_particle1 (stage_particle1),
    .copy            (queue_copy),
    .push            (queue_push),
    .pop             (queue_pop),
    .fill_done       (fill_done),
    .fill_entry      (fill_entry),
    .count           (queue_count),
    .head            (queue_head),
    .filled          (queue_filled),
    .completed       (passes_completed),
    .push_count      (push_count),
    .entry_prog      (entry_prog),
    .entry_count     (entry_count),
    .entry_eps2      (entry_eps2),
    .entry_scale     (entry_scale),
    .entry_particle0 (entry_particle0),
    .entry_particle1 (entry_particle1)
  );

  // Distributor and sequencer
  logic         round_written;
  logic         round_release;
  logic         write_request;
  logic [7:0]   write_addr;
  logic [7:0]   write_mask;
  logic [127:0] write_data;
  logic         write_grant;
  logic         ucode_ce;
  logic         ucode_we;
  logic [7:0]   ucode_ram_addr;
  logic [63:0]  ucode_wd;
  logic [63:0]  ucode_rd;

  host_distributor u_host_distributor (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_ready    (host_ready),
    .queue_push    (queue_push),
    .push_count    (push_count),
    .queue_count   (queue_count),
    .queue_head    (queue_head),
    .queue_filled  (queue_filled),
    .entry_count   (entry_count),
    .fill_done     (fill_done),
    .fill_entry    (fill_entry),
    .round_release (round_release),
    .round_written (round_written),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .write_grant   (write_grant)
  );

  // Spine, index 0 at the west end and index c + 1 in column c
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0][63:0]  column_word;
  logic [4:0]        column_tile_reset_n;
  logic [4:0][7:0]   column_addr;
  logic [4:0][127:0] column_data;
  logic [4:0][7:0]   column_mask;
  logic [4:0]        column_read;
  logic [4:0]        column_null;
  logic [4:0]        column_marker;
  logic [4:0]        column_idata;
  // verilator lint_on UNUSEDSIGNAL

  sequencer #(
    .RESULT_WORDS (ResultWords)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .queue_count     (queue_count),
    .queue_head      (queue_head),
    .queue_filled    (queue_filled),
    .entry_prog      (entry_prog),
    .entry_count     (entry_count),
    .entry_eps2      (entry_eps2),
    .entry_scale     (entry_scale),
    .entry_particle0 (entry_particle0),
    .entry_particle1 (entry_particle1),
    .queue_pop       (queue_pop),
    .busy            (busy),
    .round_written   (round_written),
    .round_release   (round_release),
    .credit_return   (west_credit[0]),
    .write_request   (write_request),
    .write_addr      (write_addr),
    .write_mask      (write_mask),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .ucode_access    (ucode_access),
    .ucode_write     (ucode_write),
    .ucode_addr      (ucode_addr),
    .ucode_wdata     (ucode_wdata),
    .ucode_rdata     (ucode_rdata),
    .ram_ce          (ucode_ce),
    .ram_we          (ucode_we),
    .ram_addr        (ucode_ram_addr),
    .ram_wd          (ucode_wd),
    .ram_rd          (ucode_rd),
    .spine_word      (column_word[0]),
    .spine_addr      (column_addr[0]),
    .spine_data      (column_data[0]),
    .spine_mask      (column_mask[0]),
    .spine_read      (column_read[0]),
    .spine_null      (column_null[0]),
    .spine_marker    (column_marker[0]),
    .spine_idata     (column_idata[0])
  );

  ucode_ram u_ucode (
    .clk     (clk),
    .ce_in   (ucode_ce),
    .we_in   (ucode_we),
    .addr_in (ucode_ram_addr),
    .wd_in   (ucode_wd),
    .rd_out  (ucode_rd)
  );

  assign column_tile_reset_n[0] = clk_rst_n;

  // Columns
  logic [7:0]         jbuf_ce;
  logic [7:0]         jbuf_we;
  logic [7:0][127:0]  jbuf_rd;
  logic [7:0][127:0]  tile_jword;
  logic [7:0][63:0]   tile_psum;
  logic [7:0][3:0]    tile_scan_out;

  // Scan chains 0 to 3 are the top's own and are stitched after placement. Chains 4 to 7 run
  // through the tiles of the lower row from west to east, chains 8 to 11 through the upper row.
  assign scan_out[3:0] = 4'd0;
  assign scan_out[7:4] = tile_scan_out[3];
  assign scan_out[11:8] = tile_scan_out[7];

  spine_column #(
    .COLUMN (0)
  ) u_column_0 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .word_in          (column_word[0]),
    .tile_reset_in_n  (column_tile_reset_n[0]),
    .addr_in          (column_addr[0]),
    .data_in          (column_data[0]),
    .mask_in          (column_mask[0]),
    .read_in          (column_read[0]),
    .null_in          (column_null[0]),
    .marker_in        (column_marker[0]),
    .idata_in         (column_idata[0]),
    .word_out         (column_word[1]),
    .tile_reset_out_n (column_tile_reset_n[1]),
    .addr_out         (column_addr[1]),
    .data_out         (column_data[1]),
    .mask_out         (column_mask[1]),
    .read_out         (column_read[1]),
    .null_out         (column_null[1]),
    .marker_out       (column_marker[1]),
    .idata_out        (column_idata[1]),
    .ram_ce_lower     (jbuf_ce[0]),
    .ram_we_lower     (jbuf_we[0]),
    .ram_ce_upper     (jbuf_ce[4]),
    .ram_we_upper     (jbuf_we[4]),
    .ram_rd_lower     (jbuf_rd[0]),
    .ram_rd_upper     (jbuf_rd[4]),
    .jword_lower      (tile_jword[0]),
    .jword_upper      (tile_jword[4]),
    .credit_in        (west_credit[1]),
    .level_in         (west_level[1]),
    .credit_out       (west_credit[0]),
    .level_out        (west_level[0])
  );

  spine_column #(
    .COLUMN (1)
  ) u_column_1 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .word_in          (column_word[1]),
    .tile_reset_in_n  (column_tile_reset_n[1]),
    .addr_in          (column_addr[1]),
    .data_in          (column_data[1]),
    .mask_in          (column_mask[1]),
    .read_in          (column_read[1]),
    .null_in          (column_null[1]),
    .marker_in        (column_marker[1]),
    .idata_in         (column_idata[1]),
    .word_out         (column_word[2]),
    .tile_reset_out_n (column_tile_reset_n[2]),
    .addr_out         (column_addr[2]),
    .data_out         (column_data[2]),
    .mask_out         (column_mask[2]),
    .read_out         (column_read[2]),
    .null_out         (column_null[2]),
    .marker_out       (column_marker[2]),
    .idata_out        (column_idata[2]),
    .ram_ce_lower     (jbuf_ce[1]),
    .ram_we_lower     (jbuf_we[1]),
    .ram_ce_upper     (jbuf_ce[5]),
    .ram_we_upper     (jbuf_we[5]),
    .ram_rd_lower     (jbuf_rd[1]),
    .ram_rd_upper     (jbuf_rd[5]),
    .jword_lower      (tile_jword[1]),
    .jword_upper      (tile_jword[5]),
    .credit_in        (west_credit[2]),
    .level_in         (west_level[2]),
    .credit_out       (west_credit[1]),
    .level_out        (west_level[1])
  );

  spine_column #(
    .COLUMN (2)
  ) u_column_2 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .word_in          (column_word[2]),
    .tile_reset_in_n  (column_tile_reset_n[2]),
    .addr_in          (column_addr[2]),
    .data_in          (column_data[2]),
    .mask_in          (column_mask[2]),
    .read_in          (column_read[2]),
    .null_in          (column_null[2]),
    .marker_in        (column_marker[2]),
    .idata_in         (column_idata[2]),
    .word_out         (column_word[3]),
    .tile_reset_out_n (column_tile_reset_n[3]),
    .addr_out         (column_addr[3]),
    .data_out         (column_data[3]),
    .mask_out         (column_mask[3]),
    .read_out         (column_read[3]),
    .null_out         (column_null[3]),
    .marker_out       (column_marker[3]),
    .idata_out        (column_idata[3]),
    .ram_ce_lower     (jbuf_ce[2]),
    .ram_we_lower     (jbuf_we[2]),
    .ram_ce_upper     (jbuf_ce[6]),
    .ram_we_upper     (jbuf_we[6]),
    .ram_rd_lower     (jbuf_rd[2]),
    .ram_rd_upper     (jbuf_rd[6]),
    .jword_lower      (tile_jword[2]),
    .jword_upper      (tile_jword[6]),
    .credit_in        (west_credit[3]),
    .level_in         (west_level[3]),
    .credit_out       (west_credit[2]),
    .level_out        (west_level[2])
  );

  spine_column #(
    .COLUMN (3)
  ) u_column_3 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .word_in          (column_word[3]),
    .tile_reset_in_n  (column_tile_reset_n[3]),
    .addr_in          (column_addr[3]),
    .data_in          (column_data[3]),
    .mask_in          (column_mask[3]),
    .read_in          (column_read[3]),
    .null_in          (column_null[3]),
    .marker_in        (column_marker[3]),
    .idata_in         (column_idata[3]),
    .word_out         (column_word[4]),
    .tile_reset_out_n (column_tile_reset_n[4]),
    .addr_out         (column_addr[4]),
    .data_out         (column_data[4]),
    .mask_out         (column_mask[4]),
    .read_out         (column_read[4]),
    .null_out         (column_null[4]),
    .marker_out       (column_marker[4]),
    .idata_out        (column_idata[4]),
    .ram_ce_lower     (jbuf_ce[3]),
    .ram_we_lower     (jbuf_we[3]),
    .ram_ce_upper     (jbuf_ce[7]),
    .ram_we_upper     (jbuf_we[7]),
    .ram_rd_lower     (jbuf_rd[3]),
    .ram_rd_upper     (jbuf_rd[7]),
    .jword_lower      (tile_jword[3]),
    .jword_upper      (tile_jword[7]),
    .credit_in        (west_credit[4]),
    .level_in         (west_level[4]),
    .credit_out       (west_credit[3]),
    .level_out        (west_level[3])
  );

  // j-buffers, tile t in column t mod 4
  jbuf_ram u_jbuf_0 (
    .clk     (clk),
    .ce_in   (jbuf_ce[0]),
    .we_in   (jbuf_we[0]),
    .addr_in (column_addr[1]),
    .wd_in   (column_data[1]),
    .rd_out  (jbuf_rd[0])
  );

  jbuf_ram u_jbuf_1 (
    .clk     (clk),
    .ce_in   (jbuf_ce[1]),
    .we_in   (jbuf_we[1]),
    .addr_in (column_addr[2]),
    .wd_in   (column_data[2]),
    .rd_out  (jbuf_rd[1])
  );

  jbuf_ram u_jbuf_2 (
    .clk     (clk),
    .ce_in   (jbuf_ce[2]),
    .we_in   (jbuf_we[2]),
    .addr_in (column_addr[3]),
    .wd_in   (column_data[3]),
    .rd_out  (jbuf_rd[2])
  );

  jbuf_ram u_jbuf_3 (
    .clk     (clk),
    .ce_in   (jbuf_ce[3]),
    .we_in   (jbuf_we[3]),
    .addr_in (column_addr[4]),
    .wd_in   (column_data[4]),
    .rd_out  (jbuf_rd[3])
  );

  jbuf_ram u_jbuf_4 (
    .clk     (clk),
    .ce_in   (jbuf_ce[4]),
    .we_in   (jbuf_we[4]),
    .addr_in (column_addr[1]),
    .wd_in   (column_data[1]),
    .rd_out  (jbuf_rd[4])
  );

  jbuf_ram u_jbuf_5 (
    .clk     (clk),
    .ce_in   (jbuf_ce[5]),
    .we_in   (jbuf_we[5]),
    .addr_in (column_addr[2]),
    .wd_in   (column_data[2]),
    .rd_out  (jbuf_rd[5])
  );

  jbuf_ram u_jbuf_6 (
    .clk     (clk),
    .ce_in   (jbuf_ce[6]),
    .we_in   (jbuf_we[6]),
    .addr_in (column_addr[3]),
    .wd_in   (column_data[3]),
    .rd_out  (jbuf_rd[6])
  );

  jbuf_ram u_jbuf_7 (
    .clk     (clk),
    .ce_in   (jbuf_ce[7]),
    .we_in   (jbuf_we[7]),
    .addr_in (column_addr[4]),
    .wd_in   (column_data[4]),
    .rd_out  (jbuf_rd[7])
  );

  // Tiles, the lower row 0 to 3 and the upper row 4 to 7
  tile u_tile_0 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[1]),
    .ucode     (column_word[1]),
    .jword     (tile_jword[0]),
    .psum      (tile_psum[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (tile_scan_out[0])
  );

  tile u_tile_1 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[2]),
    .ucode     (column_word[2]),
    .jword     (tile_jword[1]),
    .psum      (tile_psum[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_out[0]),
    .scan_out  (tile_scan_out[1])
  );

  tile u_tile_2 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[3]),
    .ucode     (column_word[3]),
    .jword     (tile_jword[2]),
    .psum      (tile_psum[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_out[1]),
    .scan_out  (tile_scan_out[2])
  );

  tile u_tile_3 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[4]),
    .ucode     (column_word[4]),
    .jword     (tile_jword[3]),
    .psum      (tile_psum[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_out[2]),
    .scan_out  (tile_scan_out[3])
  );

  tile u_tile_4 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[1]),
    .ucode     (column_word[1]),
    .jword     (tile_jword[4]),
    .psum      (tile_psum[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (tile_scan_out[4])
  );

  tile u_tile_5 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[2]),
    .ucode     (column_word[2]),
    .jword     (tile_jword[5]),
    .psum      (tile_psum[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_out[4]),
    .scan_out  (tile_scan_out[5])
  );

  tile u_tile_6 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[3]),
    .ucode     (column_word[3]),
    .jword     (tile_jword[6]),
    .psum      (tile_psum[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_out[5]),
    .scan_out  (tile_scan_out[6])
  );

  tile u_tile_7 (
    .clk       (clk),
    .rst_n     (column_tile_reset_n[4]),
    .ucode     (column_word[4]),
    .jword     (tile_jword[7]),
    .psum      (tile_psum[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_out[6]),
    .scan_out  (tile_scan_out[7])
  );

  // Reduction, running east
  logic [4:0][6:0]  reduce_info;
  logic [4:0][66:0] reduce_value;

  assign reduce_info[0] = 7'd0;
  assign reduce_value[0] = 67'd0;

  reduction_column #(
    .FIRST (1'b1)
  ) u_reduction_0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .word       (column_word[1]),
    .info_in    (reduce_info[0]),
    .value_in   (reduce_value[0]),
    .psum_lower (tile_psum[0]),
    .psum_upper (tile_psum[4]),
    .info_out   (reduce_info[1]),
    .value_out  (reduce_value[1])
  );

  reduction_column #(
    .FIRST (1'b0)
  ) u_reduction_1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .word       (column_word[2]),
    .info_in    (reduce_info[1]),
    .value_in   (reduce_value[1]),
    .psum_lower (tile_psum[1]),
    .psum_upper (tile_psum[5]),
    .info_out   (reduce_info[2]),
    .value_out  (reduce_value[2])
  );

  reduction_column #(
    .FIRST (1'b0)
  ) u_reduction_2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .word       (column_word[3]),
    .info_in    (reduce_info[2]),
    .value_in   (reduce_value[2]),
    .psum_lower (tile_psum[2]),
    .psum_upper (tile_psum[6]),
    .info_out   (reduce_info[3]),
    .value_out  (reduce_value[3])
  );

  reduction_column #(
    .FIRST (1'b0)
  ) u_reduction_3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .word       (column_word[4]),
    .info_in    (reduce_info[3]),
    .value_in   (reduce_value[3]),
    .psum_lower (tile_psum[3]),
    .psum_upper (tile_psum[7]),
    .info_out   (reduce_info[4]),
    .value_out  (reduce_value[4])
  );

  // Result port at the east end
  result_port u_result_port (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .info          (reduce_info[4]),
    .value         (reduce_value[4]),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .credit_return (west_credit[4]),
    .level         (west_level[4])
  );

endmodule

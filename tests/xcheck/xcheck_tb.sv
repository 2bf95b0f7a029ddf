// Four-state bench of forcepipe: no unknown control output after reset, and the R11 capture cycle
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real ClkHalf = 0.625;
  localparam real HclkHalf = 1.25;
  localparam real HclkPhase = 0.37;
  localparam int MaxReports = 20;
  localparam int HostDepth = 1024;

  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0004;
  localparam logic [15:0] AddrStatus = 16'h0008;
  localparam logic [15:0] AddrProg = 16'h000C;
  localparam logic [15:0] AddrUcode = 16'h0400;
  localparam logic [1:0] TransIdle = 2'b00;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [2:0] SizeWord = 3'b010;

  // Ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 'x;
  logic [11:0]  scan_out;
  logic         host_valid = 1'b0;
  logic [127:0] host_data = 'x;
  logic         host_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = TransIdle;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // a single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // The derivative's top (forcepipe_dual) has the same ports
`ifndef XCHECK_TOP
  `define XCHECK_TOP forcepipe
`endif
  `XCHECK_TOP dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_ready    (host_ready),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Run settings
  string  ucode_path = "microcode/kernel.hex";
  string  vcd_path = "build/xcheck/capture.vcd";
  logic [31:0] prog_value = 32'h0;
  logic [31:0] id_value = 32'h4650_0100;
  int     seed = 1;
  int     cycle_limit = 6000;
  int     capture = 0;
  int     capture_test_mode = 1;
  int     capture_cycle = 400;
  int     judge_at_power_on = 0;

  // Clocks stop low once clocks_free falls, and stay with the bench once clocks_manual rises
  bit clocks_free = 1'b1;
  bit clocks_manual = 1'b0;

  initial begin
    forever begin
      #(ClkHalf);
      if ((clocks_free || clk) && !clocks_manual) begin
        clk = !clk;
      end
    end
  end

  initial begin
    #(HclkPhase);
    forever begin
      #(HclkHalf);
      if ((clocks_free || hclk) && !clocks_manual) begin
        hclk = !hclk;
      end
    end
  end

  // Reporting
  int  errors = 0;
  int  samples = 0;
  bit  judge = 1'b0;
  bit  frozen = 1'b0;
  longint cycle = 0;

  function automatic void report(input string text);
    errors = errors + 1;
    if (errors <= MaxReports) begin
      $display("XCHECK ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void expect_known(input string name, input logic [127:0] value, input int width);
    logic [127:0] mask;
    mask = (width >= 128) ? '1 : ((128'd1 << width) - 128'd1);
    samples = samples + 1;
    if ($isunknown(value & mask)) begin
      report($sformatf("%s is %0b", name, value & mask));
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == cycle_limit) begin
      $display("XCHECK ERROR time-out after %0d clk cycles", cycle);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  // Port checks, at both edges so that values between the edges are seen too
  task automatic check_clk_outputs();
    expect_known("host_ready", host_ready, 1);
    expect_known("res_valid", res_valid, 1);
    expect_known("res_last", res_last, 1);
    if (res_valid === 1'b1) begin
      expect_known("res_data with res_valid", res_data, 64);
    end
  endtask

  task automatic check_hclk_outputs();
    expect_known("ahb_hreadyout", ahb_hreadyout, 1);
    expect_known("ahb_hresp", ahb_hresp, 1);
  endtask

  always @(posedge clk or negedge clk) begin
    if (judge && !frozen) begin
      check_clk_outputs();
    end
  end

  always @(posedge hclk or negedge hclk) begin
    if (judge && !frozen) begin
      check_hclk_outputs();
    end
  end

  // Tile ports and macro controls, by hierarchical reference
  logic [7:0][63:0]  tile_ucode;
  logic [7:0][63:0]  tile_psum;
  logic [7:0][3:0]   tile_scan_out;
  logic [7:0]        tile_reset_n;
  logic [8:0]        ram_ce;
  logic [8:0]        ram_we;
  logic [8:0][7:0]   ram_addr;

  assign tile_ucode[0] = dut.u_tile_0.ucode;
  assign tile_ucode[1] = dut.u_tile_1.ucode;
  assign tile_ucode[2] = dut.u_tile_2.ucode;
  assign tile_ucode[3] = dut.u_tile_3.ucode;
  assign tile_ucode[4] = dut.u_tile_4.ucode;
  assign tile_ucode[5] = dut.u_tile_5.ucode;
  assign tile_ucode[6] = dut.u_tile_6.ucode;
  assign tile_ucode[7] = dut.u_tile_7.ucode;
  assign tile_psum[0] = dut.u_tile_0.psum;
  assign tile_psum[1] = dut.u_tile_1.psum;
  assign tile_psum[2] = dut.u_tile_2.psum;
  assign tile_psum[3] = dut.u_tile_3.psum;
  assign tile_psum[4] = dut.u_tile_4.psum;
  assign tile_psum[5] = dut.u_tile_5.psum;
  assign tile_psum[6] = dut.u_tile_6.psum;
  assign tile_psum[7] = dut.u_tile_7.psum;
  assign tile_scan_out[0] = dut.u_tile_0.scan_out;
  assign tile_scan_out[1] = dut.u_tile_1.scan_out;
  assign tile_scan_out[2] = dut.u_tile_2.scan_out;
  assign tile_scan_out[3] = dut.u_tile_3.scan_out;
  assign tile_scan_out[4] = dut.u_tile_4.scan_out;
  assign tile_scan_out[5] = dut.u_tile_5.scan_out;
  assign tile_scan_out[6] = dut.u_tile_6.scan_out;
  assign tile_scan_out[7] = dut.u_tile_7.scan_out;
  assign tile_reset_n[0] = dut.u_tile_0.rst_n;
  assign tile_reset_n[1] = dut.u_tile_1.rst_n;
  assign tile_reset_n[2] = dut.u_tile_2.rst_n;
  assign tile_reset_n[3] = dut.u_tile_3.rst_n;
  assign tile_reset_n[4] = dut.u_tile_4.rst_n;
  assign tile_reset_n[5] = dut.u_tile_5.rst_n;
  assign tile_reset_n[6] = dut.u_tile_6.rst_n;
  assign tile_reset_n[7] = dut.u_tile_7.rst_n;
  assign ram_ce[0] = dut.u_jbuf_0.ce_in;
  assign ram_ce[1] = dut.u_jbuf_1.ce_in;
  assign ram_ce[2] = dut.u_jbuf_2.ce_in;
  assign ram_ce[3] = dut.u_jbuf_3.ce_in;
  assign ram_ce[4] = dut.u_jbuf_4.ce_in;
  assign ram_ce[5] = dut.u_jbuf_5.ce_in;
  assign ram_ce[6] = dut.u_jbuf_6.ce_in;
  assign ram_ce[7] = dut.u_jbuf_7.ce_in;
  assign ram_ce[8] = dut.u_ucode.ce_in;
  assign ram_we[0] = dut.u_jbuf_0.we_in;
  assign ram_we[1] = dut.u_jbuf_1.we_in;
  assign ram_we[2] = dut.u_jbuf_2.we_in;
  assign ram_we[3] = dut.u_jbuf_3.we_in;
  assign ram_we[4] = dut.u_jbuf_4.we_in;
  assign ram_we[5] = dut.u_jbuf_5.we_in;
  assign ram_we[6] = dut.u_jbuf_6.we_in;
  assign ram_we[7] = dut.u_jbuf_7.we_in;
  assign ram_we[8] = dut.u_ucode.we_in;
  assign ram_addr[0] = dut.u_jbuf_0.addr_in;
  assign ram_addr[1] = dut.u_jbuf_1.addr_in;
  assign ram_addr[2] = dut.u_jbuf_2.addr_in;
  assign ram_addr[3] = dut.u_jbuf_3.addr_in;
  assign ram_addr[4] = dut.u_jbuf_4.addr_in;
  assign ram_addr[5] = dut.u_jbuf_5.addr_in;
  assign ram_addr[6] = dut.u_jbuf_6.addr_in;
  assign ram_addr[7] = dut.u_jbuf_7.addr_in;
  assign ram_addr[8] = dut.u_ucode.addr_in;

  // psum is data, so each tile's is judged from three cycles after its first drain word
  int drain_countdown [8];
  bit psum_live [8];
  int drains_seen = 0;

  always @(posedge clk) begin
    logic [63:0] word;
    if (judge && !frozen) begin
      for (int t = 0; t < 8; t++) begin
        word = tile_ucode[t];
        expect_known($sformatf("u_tile_%0d.rst_n", t), tile_reset_n[t], 1);
        expect_known($sformatf("u_tile_%0d.ucode", t), tile_ucode[t], 64);
        expect_known($sformatf("u_tile_%0d.scan_out", t), tile_scan_out[t], 4);
        if (psum_live[t]) begin
          expect_known($sformatf("u_tile_%0d.psum", t), tile_psum[t], 64);
        end
        if (drain_countdown[t] > 0) begin
          drain_countdown[t] = drain_countdown[t] - 1;
          if (drain_countdown[t] == 0) begin
            psum_live[t] = 1'b1;
          end
        end else if (!psum_live[t] && word[55:54] !== 2'd0 && !$isunknown(word[55:54])) begin
          drain_countdown[t] = 3;
          drains_seen = drains_seen + 1;
        end
      end
      for (int r = 0; r < 9; r++) begin
        expect_known($sformatf("SRAM %0d ce_in", r), ram_ce[r], 1);
        if (ram_ce[r] === 1'b1) begin
          expect_known($sformatf("SRAM %0d we_in", r), ram_we[r], 1);
          expect_known($sformatf("SRAM %0d addr_in", r), ram_addr[r], 8);
        end
      end
    end
  end

  // AHB master, one transfer at a time. Address and control are X while the bus is idle, and the
  // write data is X outside a write's data phase.
  task automatic ahb_transfer(input logic [15:0] addr, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic resp, output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = TransNonseq;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
    end while (ahb_hready !== 1'b1);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = TransIdle;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;
    waits = 0;
    do begin
      @(posedge hclk);
      waits = waits + 1;
      if (waits == 2000) begin
        report($sformatf("AHB transfer to %04h got no response in 2000 hclk cycles", addr));
        $display("XCHECK FAIL");
        $finish;
      end
    end while (ahb_hreadyout !== 1'b1);
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    if (resp === 1'b0 && !write) begin
      expect_known($sformatf("ahb_hrdata of the read of %04h", addr), rdata, 32);
    end
    #0.2;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic resp);
    logic [31:0] unused;
    ahb_transfer(addr, 1'b1, SizeWord, data, resp, unused);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic resp, output logic [31:0] data);
    ahb_transfer(addr, 1'b0, SizeWord, 'x, resp, data);
  endtask

  // Retries a clk-domain access that may still meet the end of a clk-domain reset
  task automatic read_status(output logic [31:0] status);
    logic resp;
    int tries;
    tries = 0;
    do begin
      ahb_read(AddrStatus, resp, status);
      tries = tries + 1;
    end while (resp !== 1'b0 && tries < 50);
    if (resp !== 1'b0) begin
      report("STATUS read never answered OKAY");
    end
  endtask

  // Host stream: words are queued at START and sent with random gaps, data X between words
  logic [127:0] host_queue [HostDepth];
  int host_head = 0;
  int host_tail = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // words not taken before a clk-domain reset are lost
      host_head = host_tail;
      host_valid <= 1'b0;
      host_data <= 'x;
    end else if (!frozen) begin
      if (host_valid && host_ready === 1'b1) begin
        host_head = host_head + 1;
      end
      if (host_head != host_tail && (host_valid || $urandom_range(3, 0) != 0)) begin
        host_valid <= 1'b1;
        host_data <= host_queue[host_head % HostDepth];
      end else begin
        host_valid <= 1'b0;
        host_data <= 'x;
      end
    end
  end

  // Result consumer with random back-pressure
  int results_taken = 0;
  int passes_taken = 0;

  always @(posedge clk) begin
    if (!frozen) begin
      if (res_valid === 1'b1 && res_ready) begin
        results_taken = results_taken + 1;
        if (res_last === 1'b1) begin
          passes_taken = passes_taken + 1;
        end
      end
      res_ready <= $urandom_range(3, 0) != 0;
    end
  end

  // Pass staging and records
  function automatic logic [31:0] small_float(input int exponent_span);
    return {1'($urandom_range(1, 0)), 8'(124 + $urandom_range(exponent_span, 0)), 23'($urandom)};
  endfunction

  function automatic logic [63:0] position();
    return {{24{1'b0}}, 8'($urandom_range(40, 0)), 32'($urandom)} - 64'h0000_0014_0000_0000;
  endfunction

  task automatic stage_and_start(input int count, input logic [31:0] first_index, output logic started);
    logic resp;
    logic [31:0] value;
    logic [63:0] coordinate;
    ahb_write(AddrProg, prog_value, resp);
    ahb_write(AddrProg + 16'h4, 32'(count), resp);
    ahb_write(AddrProg + 16'h8, 32'h3c23_d70a, resp);
    ahb_write(AddrProg + 16'hC, 32'h0028_2428, resp);
    for (int lane = 0; lane < 2; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        coordinate = position();
        ahb_write(16'h0020 + 16'(64 * lane + 8 * axis), coordinate[31:0], resp);
        ahb_write(16'h0024 + 16'(64 * lane + 8 * axis), coordinate[63:32], resp);
      end
      for (int axis = 0; axis < 3; axis++) begin
        ahb_write(16'h0038 + 16'(64 * lane + 4 * axis), small_float(4), resp);
      end
      ahb_write(16'h0044 + 16'(64 * lane), 32'd1000 + 32'(lane), resp);
    end
    ahb_write(AddrCtrl, 32'h1, resp);
    started = resp === 1'b0;
    if (started) begin
      for (int r = 0; r < count; r++) begin
        host_queue[host_tail % HostDepth] = {position(), position()};
        host_queue[(host_tail + 1) % HostDepth] = {small_float(4), small_float(4), position()};
        host_queue[(host_tail + 2) % HostDepth] = {1'b0, 31'd0, first_index + 32'(r), small_float(6), small_float(4)};
        host_tail = host_tail + 3;
      end
    end
  endtask

  task automatic wait_passes(input int passes);
    while (passes_taken < passes) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      read_status(status);
    end while (status[2:0] != 3'd0);
  endtask

`ifdef XCHECK_CAPTURE
  // Generated from the compiled hierarchy: forces on the synchronizer flops and the array words
  `include "capture.svh"

  // One capture cycle in test mode with the synchronizer flops unknown. The clocks stop low and
  // everything is dumped, then the flops are forced to X, and one clk edge and one hclk edge follow.
  task automatic capture_cycle_run();
    @(negedge clk);
    test_mode = 1'(capture_test_mode);
    repeat (4) @(posedge hclk);
    frozen = 1'b1;
    clocks_free = 1'b0;
    #10;
    clocks_manual = 1'b1;
    $dumpfile(vcd_path);
    $dumpvars(0, xcheck_tb.dut);
    dump_array_words();
    #1;
    force_synchronizers();
    #1;
    $display("XCHECK capture: flops forced at %0.3f ns, clk edge at %0.3f ns, then hclk", $realtime - 1.0, $realtime);
    clk = 1'b1;
    #1;
    clk = 1'b0;
    #1;
    hclk = 1'b1;
    #1;
    hclk = 1'b0;
    #1;
    $dumpflush;
    $display("XCHECK capture done");
    $finish;
  endtask
`endif

  // Main sequence
  initial begin
    logic resp;
    logic [31:0] data;
    logic [31:0] status;
    logic started;
    int passes;

    void'($value$plusargs("ucode=%s", ucode_path));
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("prog=%h", prog_value));
    void'($value$plusargs("id=%h", id_value));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("capture=%d", capture));
    void'($value$plusargs("capture_test_mode=%d", capture_test_mode));
    void'($value$plusargs("capture_cycle=%d", capture_cycle));
    void'($value$plusargs("judge_at_power_on=%d", judge_at_power_on));
    void'($urandom(seed));

    // The microcode SRAM keeps its program through resets, so it is loaded here instead of word
    // by word over AHB; one word is written over AHB below to cover that path.
    $readmemh(ucode_path, dut.u_ucode.u_macro.mem);

    // Both resets act from time zero. Judging before they have acted is the bad input that shows
    // the checks fail.
    judge = judge_at_power_on != 0;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    #0.1;
    judge = 1'b1;
    repeat (6) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    if (capture != 0) begin
      fork
        begin
          stage_and_start(16, 32'd0, started);
          wait_passes(1);
        end
        begin
          wait (cycle >= capture_cycle);
`ifdef XCHECK_CAPTURE
          capture_cycle_run();
`else
          $display("XCHECK ERROR capture requested from a bench compiled without XCHECK_CAPTURE");
          $display("XCHECK FAIL");
          $finish;
`endif
        end
      join
    end

    // Registers, one microcode word and an error response
    ahb_read(AddrId, resp, data);
    if (resp !== 1'b0 || data !== id_value) begin
      report($sformatf("ID read gave %0b %08h", resp, data));
    end
    read_status(status);
    ahb_write(AddrStatus, 32'h8, resp);
    ahb_write(AddrUcode, dut.u_ucode.u_macro.mem[0][31:0], resp);
    ahb_write(AddrUcode + 16'h4, dut.u_ucode.u_macro.mem[0][63:32], resp);
    ahb_read(AddrUcode, resp, data);
    ahb_transfer(AddrId, 1'b0, 3'b001, 'x, resp, data);
    if (resp !== 1'b1) begin
      report("a halfword read of ID was not answered with ERROR");
    end

    // Two passes queued back to back
    passes = 0;
    stage_and_start(16, 32'd0, started);
    passes = passes + int'(started);
    stage_and_start(5, 32'd100, started);
    passes = passes + int'(started);
    if (passes != 2) begin
      report("a START was refused");
    end
    wait_passes(passes);

    // rst_n alone while records stream in
    stage_and_start(24, 32'd200, started);
    while (host_head < host_tail - 30) begin
      @(posedge clk);
    end
    #0.3;
    rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    #0.3;
    rst_n = 1'b1;
    read_status(status);
    ahb_write(AddrStatus, 32'h8, resp);

    // hresetn alone while a pass runs
    passes = passes_taken;
    stage_and_start(8, 32'd300, started);
    if (!started) begin
      report("the START after rst_n was refused");
    end
    while (host_head != host_tail) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    wait_passes(passes + 1);
    wait_idle();
    repeat (20) @(posedge clk);

    $display("XCHECK summary: %0d clk cycles, %0d samples, %0d tiles drained, %0d passes and %0d result words taken, %0d errors",
             cycle, samples, drains_seen, passes_taken, results_taken, errors);
    if (drains_seen != 8) begin
      $display("XCHECK ERROR only %0d of 8 tiles drained, so psum was not judged everywhere", drains_seen);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

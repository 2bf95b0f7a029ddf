// Body of the reset-sweep benches of forcepipe and forcepipe_dual (tb/forcepipe_reset_tb.sv and
// tb/forcepipe_dual_reset_tb.sv). The including module sets timeunit, LANES, CASES (the folder of the
// case files), KERNEL (the kernel image without its extension) and ID_VALUE, and instantiates the
// block as dut on the signals declared here.
//
// The Specification, section Resets, says that a reset of the clk domain loses the running pass and
// empties the pass queue, the host FIFO, the record ring, the reduction and the result FIFO. A pass
// started after the reset must therefore take all its records and give the model's result words,
// whatever the pass before it was doing when rst_n fell, and STATUS must read 0x0000_0008 after the
// reset. The bench runs one pass whole and takes its span: the clk edges from the edge that takes
// its first host word to the edge that takes its last result word. It then cuts the same pass with
// rst_n falling 0.3 ns after each clk edge of that span and of the eight edges after it, so every
// event of the pass (its host words, real rounds, null rounds, epilogue, pass end, queue pop and
// result drain) meets a reset. It checks host_ready, res_valid and res_last during and after each
// reset, as the block's Interface, section Resets at the ports, gives them. After each cut it reads
// STATUS and runs the pass whole, comparing its result words and res_last with the model's. The
// pass is pass 6 of the case file of scenario reset_clk (16 records, two real rounds), which
// carries the model's results; the bench only reads it.
//
// Plusargs: +period_ns gives the clk period (1.25 ns by default), +hclk_phase_ps the first hclk edge
// (hclk runs at twice the clk period), +offsets=N limits the sweep to its first N offsets.

  localparam int RESULT_WORDS = 8 * LANES + 1;
  localparam int PASS_WORDS = 24;
  localparam int DEPTH = 4096;
  localparam int PASS = 6;
  localparam int AFTER_LAST = 8;
  localparam logic [31:0] CASE_MAGIC = 32'h4650_4331;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PROG = 16'h000C;
  localparam logic [15:0] ADDR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_EPS2 = 16'h0014;
  localparam logic [15:0] ADDR_SCALE = 16'h0018;
  localparam logic [15:0] ADDR_I0 = 16'h0020;
  localparam logic [15:0] ADDR_I1 = 16'h0060;
  localparam logic [15:0] ADDR_UCODE = 16'h0400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [11:0] scan_out;
  logic host_valid = 1'b0;
  logic [127:0] host_data = '0;
  logic host_ready;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;


  real clk_period = 1.25;
  real hclk_phase = 0.37;
  int errors = 0;
  longint cycle = 0;
  longint step_edge = 0;
  string step = "power-on";

  logic [127:0] vectors [0:DEPTH-1];
  logic [63:0] ucode [0:255];
  logic [31:0] prog [0:0];
  logic [31:0] staging [0:23];
  logic [63:0] expected [0:RESULT_WORDS-1];
  int count;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("%0.3f ns error, %s: %s", $realtime, step, text);
    if (errors >= 8) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks and the watchdog
  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(hclk_phase);
    forever begin
      hclk = !hclk;
      #(clk_period);
    end
  end

  // The watchdog allows 50,000 clk cycles a step; the longest, set-up, needs fewer than 10,000
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - step_edge > 50000) begin
      $display("watchdog: %0d clk cycles in step %s", cycle - step_edge, step);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Host: offers the words of host_queue in order; a word is taken at a rising clk edge with
  // host_valid and host_ready high. Both are looked at in the half cycle before that edge, in which
  // neither the block's registers nor this bench change them.
  logic [127:0] host_queue [$];
  int host_taken = 0;
  longint first_host_edge = 0;

  always @(negedge clk) begin
    bit taken;
    taken = host_valid && host_ready === 1'b1;
    @(posedge clk);
    #0.1;
    if (taken && host_queue.size() > 0) begin
      void'(host_queue.pop_front());
      if (host_taken == 0)
        first_host_edge = cycle;
      host_taken = host_taken + 1;
    end
    host_valid = host_queue.size() > 0;
    host_data = host_queue.size() > 0 ? host_queue[0] : '0;
  end

  // Consumer: res_ready is always high, so every valid word is taken at the next rising edge
  logic [63:0] result_queue [$];
  bit last_queue [$];
  longint last_result_edge = 0;

  always @(negedge clk) begin
    if (rst_n && res_valid === 1'b1) begin
      last_result_edge = cycle + 1;
      result_queue.push_back(res_data);
      last_queue.push_back(res_last === 1'b1);
    end else if (rst_n && res_valid !== 1'b0) begin
      fail($sformatf("res_valid is %b", res_valid));
    end
  end

  // Ports around each cut (the Interface, section Resets at the ports): while rst_n is low, host_ready
  // and res_valid are low, and res_last is low from the first clk edge after the fall; after the
  // reset, until the bench writes START again, no pass is queued and no result word is owed, so all
  // three stay low. Looked at in the second half of each clk cycle, from the first cut on.
  bit watch_ports = 1'b0;
  bit quiet = 1'b0;
  int edges_in_reset = 0;

  always @(posedge clk)
    if (!rst_n)
      edges_in_reset <= edges_in_reset + 1;

  always @(negedge clk) begin
    if (watch_ports && !rst_n) begin
      if (host_ready !== 1'b0)
        fail($sformatf("host_ready is %b while rst_n is low", host_ready));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b while rst_n is low", res_valid));
      if (edges_in_reset > 0 && res_last !== 1'b0)
        fail($sformatf("res_last is %b after the first clk edge with rst_n low", res_last));
    end else if (watch_ports && quiet) begin
      if (host_ready !== 1'b0)
        fail($sformatf("host_ready is %b after rst_n, before START", host_ready));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b after rst_n, before START", res_valid));
      if (res_last !== 1'b0)
        fail($sformatf("res_last is %b after rst_n, before a result word", res_last));
    end
  end

  // AHB-Lite master, one transfer at a time. HREADYOUT and the response change only at rising hclk
  // edges, so they are read at the falling edge before the edge that ends a phase.
  task automatic ahb(input logic [15:0] addr, input bit write, input logic [31:0] wdata, output bit error,
                     output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits = waits + 1;
      if (waits > 2000) begin
        fail($sformatf("transfer at %04h not finished after 2000 hclk cycles", addr));
        break;
      end
      @(negedge hclk);
    end
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    bit error;
    logic [31:0] ignored;
    ahb(addr, 1'b1, data, error, ignored);
    if (error)
      fail($sformatf("write of %08h to %04h got ERROR", data, addr));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb(addr, 1'b0, '0, error, data);
    if (error)
      fail($sformatf("read of %04h got ERROR", addr));
  endtask

  // STATUS once the hclk side has seen the clk domain's reset end: ERROR answers are retried
  task automatic status_after_reset(output logic [31:0] status);
    bit error;
    int tries;
    tries = 0;
    do begin
      ahb(ADDR_STATUS, 1'b0, '0, error, status);
      tries = tries + 1;
    end while (error && tries < 50);
    if (error)
      fail("STATUS still answers ERROR 50 reads after rst_n rose");
  endtask

  // rst_n low for four hclk cycles and a little more, from 0.3 ns after the rising clk edge that is
  // k edges after the edge that took the running pass's first host word (k = 0: that edge). The
  // host driver notes that edge 0.1 ns after it; cycle then holds its number.
  task automatic pulse_rst_n(input int k);
    wait (host_taken > 0);
    if (cycle > first_host_edge + k)
      fail($sformatf("offset %0d passed before the cut", k));
    while (cycle < first_host_edge + k) begin
      @(posedge clk);
      #0.1;
    end
    #0.2;
    edges_in_reset = 0;
    watch_ports = 1'b1;
    rst_n = 1'b0;
    host_queue.delete();
    #(8.0 * clk_period + 0.5);
    result_queue.delete();
    last_queue.delete();
    quiet = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic post_records();
    int offset;
    int pool;
    int base;
    pool = int'(vectors[0][63:32]);
    base = 1 + PASS_WORDS * int'(vectors[0][31:0]);
    offset = int'(vectors[1 + PASS_WORDS * PASS][63:32]);
    for (int n = 0; n < count; n++)
      for (int w = 0; w < 3; w++)
        host_queue.push_back(vectors[base + 3 * ((offset + n) % pool) + w]);
  endtask

  // START, then the pass's host words, so the first host word is taken after the write has ended
  task automatic start();
    host_taken = 0;
    quiet = 1'b0;
    write_reg(ADDR_CTRL, 32'h1);
    post_records();
  endtask

  task automatic wait_stream();
    longint first;
    first = cycle;
    while (host_taken < 3 * count) begin
      @(posedge clk);
      if (cycle - first > 20000) begin
        fail($sformatf("host stream stopped after %0d of %0d words", host_taken, 3 * count));
        break;
      end
    end
  endtask

  task automatic whole_pass(input string label);
    longint first;
    start();
    wait_stream();
    first = cycle;
    while (result_queue.size() < RESULT_WORDS && cycle - first < 20000)
      @(posedge clk);
    clk_cycles(4);
    if (result_queue.size() != RESULT_WORDS)
      fail($sformatf("%s: %0d result words, expected %0d", label, result_queue.size(), RESULT_WORDS));
    for (int w = 0; w < RESULT_WORDS && w < result_queue.size(); w++) begin
      if (result_queue[w] !== expected[w])
        fail($sformatf("%s: word %0d is %016h, expected %016h", label, w, result_queue[w], expected[w]));
      if (last_queue[w] !== (w == RESULT_WORDS - 1))
        fail($sformatf("%s: res_last is %b with word %0d", label, last_queue[w], w));
    end
    result_queue.delete();
    last_queue.delete();
  endtask

  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic load_files();
    logic [127:0] head;
    int block;
    $readmemh({CASES, "/reset_clk.hex"}, vectors);
    $readmemh({KERNEL, ".hex"}, ucode);
    $readmemh({KERNEL, ".prog"}, prog);
    if (vectors[0][127:96] !== CASE_MAGIC || int'(vectors[0][31:0]) <= PASS || int'(vectors[0][79:64]) != RESULT_WORDS
        || prog[0] === '0 || prog[0][15:8] < prog[0][7:0]) begin
      $display("error: %s/reset_clk.hex or %s.prog is missing or not as expected", CASES, KERNEL);
      $display("BENCH FAIL");
      $finish;
    end
    block = 1 + PASS_WORDS * PASS;
    head = vectors[block];
    count = int'(head[23:0]);
    staging[0] = prog[0];
    staging[1] = {8'h00, head[23:0]};
    staging[2] = head[95:64];
    staging[3] = {8'h00, head[119:96]};
    // I0 and I1 from the pass's two i-records, each in the layout of a j-record
    for (int l = 0; l < 2; l++) begin
      staging[4 + 10 * l] = vectors[block + 1 + 3 * l][31:0];
      staging[5 + 10 * l] = vectors[block + 1 + 3 * l][63:32];
      staging[6 + 10 * l] = vectors[block + 1 + 3 * l][95:64];
      staging[7 + 10 * l] = vectors[block + 1 + 3 * l][127:96];
      staging[8 + 10 * l] = vectors[block + 2 + 3 * l][31:0];
      staging[9 + 10 * l] = vectors[block + 2 + 3 * l][63:32];
      staging[10 + 10 * l] = vectors[block + 2 + 3 * l][95:64];
      staging[11 + 10 * l] = vectors[block + 2 + 3 * l][127:96];
      staging[12 + 10 * l] = vectors[block + 3 + 3 * l][31:0];
      staging[13 + 10 * l] = vectors[block + 3 + 3 * l][95:64];
    end
    for (int w = 0; w < RESULT_WORDS; w++)
      expected[w] = vectors[block + 7 + w][63:0];
  endtask

  initial begin
    logic [31:0] value;
    int offsets;
    int done;
    int span;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    begin
      int phase_ps;
      if ($value$plusargs("hclk_phase_ps=%d", phase_ps))
        hclk_phase = real'(phase_ps) / 1000.0;
    end
    load_files();

    // Power-on: both resets low from the start for eight hclk cycles with both clocks running, then
    // hresetn and rst_n released, each clear of the clock edges
    clk_cycles(16);
    #0.3;
    hresetn = 1'b1;
    clk_cycles(3);
    #0.3;
    rst_n = 1'b1;

    step = "set-up";
    read_reg(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID is %08h", value));
    status_after_reset(value);
    if (value !== 32'h0000_0008)
      fail($sformatf("STATUS after power-on is %08h", value));
    for (int a = 0; a <= int'(prog[0][23:16]); a++) begin
      write_reg(ADDR_UCODE + 16'(8 * a), ucode[a][31:0]);
      write_reg(ADDR_UCODE + 16'(8 * a + 4), ucode[a][63:32]);
    end
    write_reg(ADDR_STATUS, 32'h0000_0008);
    write_reg(ADDR_PROG, staging[0]);
    write_reg(ADDR_COUNT, staging[1]);
    write_reg(ADDR_EPS2, staging[2]);
    write_reg(ADDR_SCALE, staging[3]);
    for (int r = 0; r < 10; r++) begin
      write_reg(ADDR_I0 + 16'(4 * r), staging[4 + r]);
      write_reg(ADDR_I1 + 16'(4 * r), staging[14 + r]);
    end

    step = "pass before the sweep";
    step_edge = cycle;
    whole_pass(step);
    span = int'(last_result_edge - first_host_edge);
    if (errors != 0 || span <= 3 * count) begin
      fail($sformatf("the pass before the sweep failed or is too short to sweep (span %0d clk edges)", span));
      $display("BENCH FAIL");
      $finish;
    end

    // The window: the edge that takes the first host word (offset 0) to the edge that takes the
    // last result word (offset span), and AFTER_LAST edges more
    offsets = span + 1 + AFTER_LAST;
    void'($value$plusargs("offsets=%d", offsets));
    done = 0;
    for (int k = 0; k < offsets; k++) begin
      done = k + 1;
      step = $sformatf("rst_n %0d clk edges after the first host word", k);
      step_edge = cycle;
      start();
      pulse_rst_n(k);
      status_after_reset(value);
      if (value !== 32'h0000_0008)
        fail($sformatf("STATUS after rst_n is %08h, expected 00000008", value));
      write_reg(ADDR_STATUS, 32'h0000_0008);
      whole_pass($sformatf("pass after rst_n at offset %0d", k));
      // the block's state after a failed cut is unknown, so the sweep ends there
      if (errors != 0)
        break;
    end
    $display("rst_n cut pass %0d of %s/reset_clk.hex at %0d of %0d offsets from its first host word (span %0d clk edges to its last result word); %0d clk cycles",
             PASS, CASES, done, offsets, span, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

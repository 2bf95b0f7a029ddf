// Self-checking testbench of forcepipe; vectors come from tests/cases/<test>.hex
module forcepipe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // lanes per tile, as shipped
  localparam int LANES = 1;
  localparam int RESULT_WORDS = 8 * LANES + 1;
  localparam int FIFO_DEPTH = 32;
  localparam int PASSES_HELD = FIFO_DEPTH / RESULT_WORDS;
  localparam int PASS_WORDS = 24;
  localparam int VECTOR_DEPTH = 4096;
  localparam int RING = 1024;
  localparam int SLOTS = 256;
  localparam int MAX_ERRORS = 12;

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
  localparam logic [31:0] ID_VALUE = 32'h4650_0100;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // host gap modes
  localparam int GAP_NONE = 0;
  localparam int GAP_WORD_100 = 1;
  localparam int GAP_WORD_2 = 2;
  localparam int GAP_ROUND_100 = 3;
  localparam int GAP_SPARSE_100 = 4;
  localparam int GAP_WORD_3 = 5;
  localparam int GAP_LAST_RECORD = 6;
  localparam int GAP_HOLD_WORD = 7;

  // result ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_HOLD = 3;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [11:0] scan_out;
  logic host_valid = 1'b0;
  logic [127:0] host_data = '0;
  logic host_ready;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  forcepipe dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out),
    .host_valid(host_valid),
    .host_data(host_data),
    .host_ready(host_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run settings
  typedef string string_list [$];
  string test_name = "";
  real clk_period = 1.25;
  real hclk_period = 2.5;
  real hclk_phase = 0.37;
  real hclk_stretch = 0.0;
  longint cycle_limit = 40000;
  longint scenario_first_cycle = 0;
  bit judge = 1'b0;
  int errors = 0;
  longint cycle = 0;
  string step = "power-on";
  int sweep_phases = 8;

  // vectors
  logic [127:0] vectors [0:VECTOR_DEPTH-1];
  logic [63:0] ucode_image [0:255];
  logic [31:0] prog_image [0:0];
  logic [31:0] prog_value = '0;
  int prog_end = 0;
  int pass_total = 0;
  int pool_records = 0;
  int pool_base = 0;

  // failure reporting
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("%0.3f ns error in %s, %s: %s", $realtime, test_name, step, text);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // vector access, cached per pass
  int count_of [0:63];
  int offset_of [0:63];
  int result_base_of [0:63];
  bit epilogue_of [0:63];
  logic [31:0] staging_of [0:63][0:23];

  function automatic int pass_count(input int p);
    return count_of[p];
  endfunction

  function automatic logic [63:0] pass_result(input int p, input int w);
    return vectors[result_base_of[p] + w][63:0];
  endfunction

  function automatic logic [127:0] pass_host_word(input int p, input int w);
    return vectors[pool_base + 3 * ((offset_of[p] + w / 3) % pool_records) + w % 3];
  endfunction

  // PROG, COUNT, EPS2, SCALE, then the ten registers of each lane
  // A pass marked in bit 120 of its header runs with prog_end set to loop_end, so it drains nothing.
  task automatic cache_passes();
    logic [127:0] head;
    logic [127:0] word [0:5];
    for (int p = 0; p < pass_total; p++) begin
      head = vectors[1 + PASS_WORDS * p];
      for (int n = 0; n < 6; n++)
        word[n] = vectors[2 + PASS_WORDS * p + n];
      count_of[p] = int'(head[23:0]);
      offset_of[p] = int'(head[63:32]);
      result_base_of[p] = 8 + PASS_WORDS * p;
      epilogue_of[p] = !head[120];
      staging_of[p][0] = head[120] ? {prog_value[31:24], prog_value[15:8], prog_value[15:0]} : prog_value;
      staging_of[p][1] = {8'h00, head[23:0]};
      staging_of[p][2] = head[95:64];
      staging_of[p][3] = {8'h00, head[119:96]};
      for (int l = 0; l < 2; l++) begin
        staging_of[p][4 + 10 * l] = word[3 * l][31:0];
        staging_of[p][5 + 10 * l] = word[3 * l][63:32];
        staging_of[p][6 + 10 * l] = word[3 * l][95:64];
        staging_of[p][7 + 10 * l] = word[3 * l][127:96];
        staging_of[p][8 + 10 * l] = word[3 * l + 1][31:0];
        staging_of[p][9 + 10 * l] = word[3 * l + 1][63:32];
        staging_of[p][10 + 10 * l] = word[3 * l + 1][95:64];
        staging_of[p][11 + 10 * l] = word[3 * l + 1][127:96];
        staging_of[p][12 + 10 * l] = word[3 * l + 2][31:0];
        staging_of[p][13 + 10 * l] = word[3 * l + 2][95:64];
      end
    end
  endtask

  function automatic logic [15:0] staging_addr(input int n);
    return n < 4 ? ADDR_PROG + 16'(4 * n) : (n < 14 ? ADDR_I0 + 16'(4 * (n - 4)) : ADDR_I1 + 16'(4 * (n - 14)));
  endfunction

  function automatic string item_name(input int w);
    string names [0:7];
    names = '{"ax", "ay", "az", "jx", "jy", "jz", "pot", "nearest"};
    if (w == RESULT_WORDS - 1)
      return "flag word";
    return $sformatf("lane %0d %s", w / 8, names[w % 8]);
  endfunction

  // clock edges
  function automatic real edge_distance(input real now, input real first, input real period);
    real turns;
    real fraction;
    turns = (now - first) / period;
    fraction = turns - $floor(turns);
    if (fraction > 0.5)
      fraction = 1.0 - fraction;
    return fraction * period;
  endfunction

  // moves to a time well away from every rising edge of both clocks
  task automatic clear_of_edges();
    while (edge_distance($realtime, clk_period / 2.0, clk_period) < 0.2 ||
           edge_distance($realtime, hclk_phase + hclk_period / 2.0, hclk_period) < 0.2)
      #0.05;
  endtask

  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic hclk_cycles(input int n);
    repeat (n) @(posedge hclk);
    #0.1;
  endtask

  // AHB master
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  logic [15:0] command_addr [0:RING-1];
  logic command_write [0:RING-1];
  logic [2:0] command_size [0:RING-1];
  logic [1:0] command_trans [0:RING-1];
  logic command_sel [0:RING-1];
  logic [31:0] command_wdata [0:RING-1];
  int command_waits [0:RING-1];
  int command_expect [0:RING-1];
  bit command_check [0:RING-1];
  logic [31:0] command_mask [0:RING-1];
  logic [31:0] command_data [0:RING-1];
  int ahb_posted = 0;
  int ahb_taken = 0;
  int ahb_completed = 0;
  bit ahb_aborted_of [0:RING-1];
  bit ahb_issued_of [0:RING-1];
  logic ahb_resp_of [0:RING-1];
  logic [31:0] ahb_rdata_of [0:RING-1];
  longint ahb_issue_cycle_of [0:RING-1];
  realtime ahb_issue_time_of [0:RING-1];
  realtime ahb_done_time_of [0:RING-1];

  int address_id = 0;
  int data_id = 0;
  bit address_live = 1'b0;
  bit data_live = 1'b0;
  int data_edges = 0;
  int master_wait = 0;
  bit other_active = 1'b0;
  int other_left = 0;
  bit intruder = 1'b0;
  logic [31:0] intruder_data = '0;
  int wait_limit = 4000;
  int master_wait_after_reset = 1;
  realtime ahb_sample_time_of [0:RING-1];

  // With default_slave set, HREADY comes from the slave selected in the last address phase, as in an AHB-Lite
  // interconnect, so after hresetn the default slave drives it high even while this slave holds HREADYOUT low.
  bit default_slave = 1'b0;
  bit slave_selected = 1'b0;

  // With present_while_waited set, the master turns IDLE into NONSEQ while HREADY is low, as AHB-Lite allows,
  // and the address phase waits for HREADY.
  bit present_while_waited = 1'b0;

  assign ahb_hready = other_active ? (other_left == 0) :
                      (default_slave && !slave_selected ? 1'b1 : ahb_hreadyout);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      slave_selected <= 1'b0;
    else if (ahb_hready)
      slave_selected <= ahb_hsel;
  end

  function automatic int ahb_post(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                                  input int expect_resp);
    int id;
    id = ahb_posted;
    command_addr[id % RING] = addr;
    command_write[id % RING] = write;
    command_size[id % RING] = SIZE_WORD;
    command_trans[id % RING] = TRANS_NONSEQ;
    command_sel[id % RING] = 1'b1;
    command_wdata[id % RING] = wdata;
    command_waits[id % RING] = 0;
    command_expect[id % RING] = expect_resp;
    command_check[id % RING] = 1'b0;
    ahb_aborted_of[id % RING] = 1'b0;
    ahb_issued_of[id % RING] = 1'b0;
    ahb_posted = ahb_posted + 1;
    return id;
  endfunction

  // the response check of every transfer, once for all
  function automatic void ahb_finish(input int id, input logic resp, input logic [31:0] rdata, input bit aborted);
    int slot;
    slot = id % RING;
    ahb_resp_of[id % RING] = resp;
    ahb_rdata_of[id % RING] = rdata;
    ahb_aborted_of[id % RING] = aborted;
    ahb_done_time_of[id % RING] = $realtime;
    ahb_completed = id + 1;
    if (!aborted && command_expect[slot] != EXPECT_ANY && resp !== (command_expect[slot] == EXPECT_ERROR))
      fail($sformatf("AHB %s of %04h (size %0d): %s, expected %s", command_write[slot] ? "write" : "read",
                     command_addr[slot], command_size[slot], resp ? "ERROR" : "OKAY", resp ? "OKAY" : "ERROR"));
    else if (!aborted && !resp && command_check[slot] && (rdata & command_mask[slot]) !== (command_data[slot] & command_mask[slot]))
      fail($sformatf("AHB read of %04h: %08h, expected %08h (mask %08h)", command_addr[slot], rdata, command_data[slot],
                     command_mask[slot]));
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      // the master is reset with the slave, so every open transfer is abandoned
      if (data_live)
        ahb_finish(data_id, 1'b0, '0, 1'b1);
      if (address_live)
        ahb_finish(address_id, 1'b0, '0, 1'b1);
      while (ahb_taken < ahb_posted) begin
        ahb_finish(ahb_taken, 1'b0, '0, 1'b1);
        ahb_taken = ahb_taken + 1;
      end
      data_live = 1'b0;
      address_live = 1'b0;
      master_wait = master_wait_after_reset;
      other_active <= 1'b0;
      other_left <= 0;
      ahb_hsel <= intruder;
      ahb_htrans <= intruder ? TRANS_NONSEQ : TRANS_IDLE;
      ahb_hwrite <= intruder;
      ahb_haddr <= ADDR_COUNT;
      ahb_hsize <= SIZE_WORD;
      ahb_hwdata <= intruder_data;
    end else if (master_wait != 0) begin
      master_wait = master_wait - 1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end else if (ahb_hready) begin
      // data phase ends
      if (data_live)
        ahb_finish(data_id, command_sel[data_id % RING] ? ahb_hresp : 1'b0,
                   command_sel[data_id % RING] ? ahb_hrdata : 32'hD0D0_D0D0, 1'b0);

      // address phase becomes data phase
      data_live = address_live && command_trans[address_id % RING][1];
      data_id = address_id;
      data_edges = 0;
      if (address_live)
        ahb_sample_time_of[address_id % RING] = $realtime;
      if (address_live && !command_trans[address_id % RING][1])
        ahb_finish(address_id, 1'b0, '0, 1'b0);
      if (data_live) begin
        ahb_hwdata <= command_wdata[data_id % RING];
        other_active <= !command_sel[data_id % RING];
        other_left <= command_waits[data_id % RING];
      end else begin
        other_active <= 1'b0;
        other_left <= 0;
      end

      // next address phase
      if (ahb_taken < ahb_posted) begin
        present_next();
      end else begin
        address_live = 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= TRANS_IDLE;
        ahb_hwrite <= 1'b0;
      end
    end else begin
      if (other_active && other_left > 0)
        other_left <= other_left - 1;
      data_edges = data_edges + 1;
      if (data_edges == wait_limit)
        fail($sformatf("time-out: AHB transfer to %04h got no response in %0d hclk cycles", command_addr[data_id % RING],
                       wait_limit));
      if (present_while_waited && !address_live && ahb_taken < ahb_posted)
        present_next();
    end
  end

  task automatic present_next();
    address_id = ahb_taken;
    address_live = 1'b1;
    ahb_issue_cycle_of[ahb_taken % RING] = cycle;
    ahb_issue_time_of[ahb_taken % RING] = $realtime;
    ahb_issued_of[ahb_taken % RING] = 1'b1;
    ahb_taken = ahb_taken + 1;
    ahb_hsel <= command_sel[address_id % RING];
    ahb_haddr <= command_addr[address_id % RING];
    ahb_htrans <= command_trans[address_id % RING];
    ahb_hwrite <= command_write[address_id % RING];
    ahb_hsize <= command_size[address_id % RING];
  endtask

  // waits for transfer id to end
  task automatic ahb_wait(input int id);
    wait (ahb_completed > id);
    #0.1;
  endtask

  task automatic ahb_sync();
    ahb_wait(ahb_posted - 1);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    void'(ahb_post(addr, 1'b1, data, EXPECT_OKAY));
    ahb_sync();
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    int id;
    id = ahb_post(addr, 1'b0, '0, EXPECT_OKAY);
    ahb_wait(id);
    data = ahb_rdata_of[id % RING];
  endtask

  function automatic void post_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    int id;
    id = ahb_post(addr, 1'b0, '0, EXPECT_OKAY);
    command_check[id % RING] = 1'b1;
    command_mask[id % RING] = mask;
    command_data[id % RING] = expected;
  endfunction

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    post_check(addr, mask, expected);
    ahb_sync();
  endtask

  function automatic void post_error(input logic [15:0] addr, input logic write, input logic [2:0] size);
    int id;
    id = ahb_post(addr, write, 32'h0000_0077, EXPECT_ERROR);
    command_size[id % RING] = size;
  endfunction

  task automatic expect_error(input logic [15:0] addr, input logic write, input logic [2:0] size);
    post_error(addr, write, size);
    ahb_sync();
  endtask

  // host stream
  int host_pass_of [0:SLOTS-1];
  int host_mode_of [0:SLOTS-1];
  int host_hold_of [0:SLOTS-1];
  int hold_word = 0;
  longint host_first_cycle_of [0:SLOTS-1];
  int host_posted = 0;
  int host_flushes = 0;
  int host_flush_point = 0;
  int host_stream = 0;
  int host_word = 0;
  int host_flushes_seen = 0;
  int host_gap_left = 0;
  bit host_gap_drawn = 1'b0;
  int words_started = 0;
  int words_accepted = 0;
  int words_base = 0;

  // results
  int result_pass_of [0:SLOTS-1];
  longint result_start_cycle_of [0:SLOTS-1];
  longint result_end_cycle_of [0:SLOTS-1];
  int results_started = 0;
  int results_cut = 0;
  int result_next = 0;
  int result_word = 0;
  int passes_since_reset = 0;
  int quiet_passes = 0;
  int reset_epoch = 0;
  int monitor_epoch = 0;
  int ready_mode = READY_ALWAYS;
  int ready_left = 0;
  bit ready_phase = 1'b0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic last_res_last = 1'b0;
  logic [63:0] last_res_data = '0;

  function automatic int words_owed();
    return words_started - words_accepted - words_base;
  endfunction

  function automatic int draw_gap(input int mode, input int w);
    case (mode)
      GAP_WORD_100: return $urandom_range(100, 1);
      GAP_WORD_2: return $urandom_range(2, 0);
      GAP_WORD_3: return $urandom_range(3, 0);
      GAP_ROUND_100: return (w % 24 == 0) ? $urandom_range(100, 1) : 0;
      GAP_SPARSE_100: return ($urandom_range(3, 0) == 0) ? $urandom_range(100, 1) : 0;
      GAP_LAST_RECORD: return (w == 3 * (pass_count(host_pass_of[host_stream % SLOTS]) - 1)) ? 200 : 0;
      GAP_HOLD_WORD: begin
        longint release_cycle;
        release_cycle = host_first_cycle_of[host_stream % SLOTS] + longint'(host_hold_of[host_stream % SLOTS]);
        return (w == hold_word && release_cycle > cycle) ? int'(release_cycle - cycle) : 0;
      end
      default: return 0;
    endcase
  endfunction

  function automatic bit draw_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(1, 0) == 1;
      READY_HOLD: return 1'b0;
      default: begin
        if (ready_left == 0) begin
          ready_phase = !ready_phase;
          ready_left = ready_phase ? $urandom_range(40, 1) : $urandom_range(300, 1);
        end
        ready_left = ready_left - 1;
        return ready_phase && $urandom_range(3, 0) != 0;
      end
    endcase
  endfunction

  always @(negedge rst_n) begin
    reset_epoch = reset_epoch + 1;
    quiet_passes = 0;
    words_base = words_started - words_accepted;
    results_cut = results_started;
  end

  always @(posedge clk) begin
    bit flushed;
    cycle = cycle + 1;
    if (cycle - scenario_first_cycle == cycle_limit) begin
      fail($sformatf("time-out: watchdog after %0d clk cycles, %0d of %0d passes done (word %0d), %0d host words owed, AHB %0d of %0d",
                     cycle_limit, result_next, results_started, result_word, words_owed(), ahb_completed, ahb_posted));
      $display("BENCH FAIL");
      $finish;
    end

    // ports of a domain in reset
    if (judge && !rst_n) begin
      if (host_ready !== 1'b0)
        fail("host_ready not low while rst_n is asserted");
      if (res_valid !== 1'b0)
        fail("res_valid not low while rst_n is asserted");
    end

    // host word taken
    if (host_valid && host_ready === 1'b1) begin
      if (words_owed() <= 0)
        fail($sformatf("host word %0d taken while no started pass lacks records", host_word));
      words_accepted = words_accepted + 1;
      if (host_word == 0)
        host_first_cycle_of[host_stream % SLOTS] = cycle;
      host_word = host_word + 1;
      host_gap_drawn = 1'b0;
      if (host_word == 3 * pass_count(host_pass_of[host_stream % SLOTS])) begin
        host_stream = host_stream + 1;
        host_word = 0;
      end
    end else if (judge && rst_n && host_ready !== 1'b0 && words_owed() <= 0) begin
      fail("host_ready not low while no started pass lacks records");
    end

    // host word offered
    flushed = 1'b0;
    if (host_flushes_seen != host_flushes) begin
      host_flushes_seen = host_flushes;
      host_stream = host_flush_point;
      host_word = 0;
      host_gap_left = 0;
      host_gap_drawn = 1'b0;
      flushed = 1'b1;
    end
    if (host_valid && host_ready !== 1'b1 && !flushed) begin
      host_valid <= 1'b1;
    end else begin
      while (host_stream < host_posted && pass_count(host_pass_of[host_stream % SLOTS]) == 0)
        host_stream = host_stream + 1;
      if (host_stream < host_posted && !host_gap_drawn) begin
        host_gap_left = draw_gap(host_mode_of[host_stream % SLOTS], host_word);
        host_gap_drawn = 1'b1;
      end
      if (host_stream < host_posted && host_gap_left == 0) begin
        host_valid <= 1'b1;
        host_data <= pass_host_word(host_pass_of[host_stream % SLOTS], host_word);
      end else begin
        if (host_gap_left > 0)
          host_gap_left = host_gap_left - 1;
        host_valid <= 1'b0;
        host_data <= '0;
      end
    end

    // results
    if (monitor_epoch != reset_epoch) begin
      monitor_epoch = reset_epoch;
      result_next = results_cut;
      result_word = 0;
      passes_since_reset = 0;
    end else if (judge && rst_n) begin
      if (last_valid && !last_ready && !(res_valid && res_last === last_res_last && res_data === last_res_data))
        fail("result port dropped or changed a word that was not taken");
      if (res_valid !== 1'b0 && result_next >= results_started)
        fail($sformatf("unexpected result word %016h (res_valid %b)", res_data, res_valid));
      else if (res_valid === 1'b1 && res_ready) begin
        int p;
        p = result_pass_of[result_next % SLOTS];
        if (res_data !== pass_result(p, result_word))
          fail($sformatf("mismatch in pass %0d word %0d (%s): got %016h, expected %016h", p, result_word,
                         item_name(result_word), res_data, pass_result(p, result_word)));
        if (res_last !== (result_word == RESULT_WORDS - 1))
          fail($sformatf("res_last is %b on word %0d of pass %0d", res_last, result_word, p));
        result_word = result_word + 1;
        if (result_word == RESULT_WORDS) begin
          result_end_cycle_of[result_next % SLOTS] = cycle;
          result_next = result_next + 1;
          result_word = 0;
          passes_since_reset = passes_since_reset + 1;
        end
      end
    end
    last_valid = res_valid === 1'b1;
    last_ready = res_ready;
    last_res_last = res_last;
    last_res_data = res_data;
    res_ready <= draw_ready();
  end

  // AHB-Lite responses; HREADYOUT and HRESP count only in the slave's own data phases
  bit slave_data_phase = 1'b0;
  bit slave_data_write = 1'b0;
  bit slave_idle_phase = 1'b0;
  bit error_first = 1'b0;
  int hresetn_low_edges = 0;
  int edges_since_release = 0;
  logic ready_after_release [0:3];

  always @(posedge hclk) begin
    if (!hresetn) begin
      slave_data_phase = 1'b0;
      slave_idle_phase = 1'b0;
      error_first = 1'b0;
      edges_since_release = 0;
      hresetn_low_edges = hresetn_low_edges + 1;
      if (judge && hresetn_low_edges > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not idle (HREADYOUT high, OKAY) during hresetn");
    end else begin
      hresetn_low_edges = 0;
      if (edges_since_release < 4)
        ready_after_release[edges_since_release] = ahb_hreadyout;
      edges_since_release = edges_since_release + 1;
      if (judge) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail($sformatf("HREADYOUT or HRESP unknown (%b, %b)", ahb_hreadyout, ahb_hresp));
        if (slave_data_phase && !slave_data_write && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0
            && $isunknown(ahb_hrdata))
          fail($sformatf("HRDATA unknown in the last cycle of an OKAY read (%h)", ahb_hrdata));
        if (error_first && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
          fail("ERROR response without its second cycle (HREADYOUT high, HRESP high)");
        if (slave_data_phase && !error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
          fail("ERROR response without its first cycle (HREADYOUT low, HRESP high)");
        if (slave_idle_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("IDLE transfer not answered with a zero-wait OKAY");
      end
      error_first = slave_data_phase && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
      if (ahb_hready) begin
        slave_data_phase = ahb_hsel && ahb_htrans[1];
        slave_data_write = ahb_hwrite;
        slave_idle_phase = ahb_hsel && !ahb_htrans[1];
      end
    end
  end

  // passes
  // The staging writes are posted by a process of their own, so that their code exists once and not at
  // every call site, which keeps the bench quick to compile.
  int stage_requests = 0;
  int stage_served = 0;
  int stage_request_pass = 0;

  initial begin
    forever begin
      wait (stage_served != stage_requests);
      for (int n = 0; n < 24; n++)
        void'(ahb_post(staging_addr(n), 1'b1, staging_of[stage_request_pass][n], EXPECT_OKAY));
      stage_served = stage_requests;
    end
  end

  task automatic stage_post(input int p);
    stage_request_pass = p;
    stage_requests = stage_requests + 1;
    wait (stage_served == stage_requests);
  endtask

  task automatic stage_pass(input int p);
    stage_post(p);
    ahb_sync();
  endtask

  task automatic host_post(input int p, input int mode);
    host_pass_of[host_posted % SLOTS] = p;
    host_mode_of[host_posted % SLOTS] = mode;
    host_hold_of[host_posted % SLOTS] = 0;
    host_posted = host_posted + 1;
  endtask

  task automatic host_flush();
    host_flush_point = host_posted;
    host_flushes = host_flushes + 1;
  endtask

  // START of pass p, with the staging writes of pass next right behind it when next >= 0
  // A pass without epilogue gets no result slot and is counted in quiet_passes instead.
  task automatic start_pass(input int p, input bit expect_okay, input int next);
    int slot;
    int epoch;
    int id;
    bit quiet;
    slot = results_started;
    epoch = reset_epoch;
    quiet = !epilogue_of[p];
    if (!quiet) begin
      result_pass_of[slot % SLOTS] = p;
      results_started = results_started + 1;
    end
    words_started = words_started + 3 * pass_count(p);
    id = ahb_post(ADDR_CTRL, 1'b1, 32'h1, expect_okay ? EXPECT_OKAY : EXPECT_ERROR);
    if (next >= 0)
      stage_post(next);
    ahb_wait(id);
    if (!quiet)
      result_start_cycle_of[slot % SLOTS] = ahb_issue_cycle_of[id % RING];
    if ((ahb_resp_of[id % RING] || ahb_aborted_of[id % RING]) && reset_epoch == epoch) begin
      if (!quiet)
        results_started = results_started - 1;
      words_started = words_started - 3 * pass_count(p);
    end else if (quiet && reset_epoch == epoch) begin
      quiet_passes = quiet_passes + 1;
    end
    ahb_sync();
  endtask

  // waits until the pass of a result slot has given its last word or was cut by rst_n
  task automatic wait_results(input int slot);
    wait (result_next > slot || results_cut > slot);
    #0.1;
  endtask

  task automatic wait_all_results();
    wait_results(results_started - 1);
  endtask

  // runs passes first..last back to back, staging each right after the previous START
  task automatic run_passes(input int first, input int last, input int mode);
    stage_pass(first);
    for (int p = first; p <= last; p++) begin
      /* verilator unroll_disable */
      if (p - first >= 2)
        wait_results(results_started - 2);
      host_post(p, mode);
      start_pass(p, 1'b1, p < last ? p + 1 : -1);
    end
    wait_all_results();
  endtask

  // STATUS
  function automatic logic [31:0] status_value(input bit busy, input int queued, input bit seen, input int level,
                                                input int completed);
    return {16'(completed), 8'(level), 4'h0, seen, 2'(queued), busy};
  endfunction

  task automatic check_status(input bit busy, input int queued, input bit seen, input int level);
    check_reg(ADDR_STATUS, 32'h0000_FFFF, status_value(busy, queued, seen, level, 0));
  endtask

  task automatic check_idle_status(input bit seen);
    check_reg(ADDR_STATUS, 32'hFFFF_FFFF, status_value(1'b0, 0, seen, 0, passes_since_reset + quiet_passes));
  endtask

  // retries STATUS until the clk domain answers, which shows that the hclk side has seen its reset end
  task automatic wait_clk_domain(output logic [31:0] status);
    int id;
    int tries;
    tries = 0;
    do begin
      id = ahb_post(ADDR_STATUS, 1'b0, '0, EXPECT_ANY);
      ahb_wait(id);
      tries = tries + 1;
    end while (ahb_resp_of[id % RING] && tries < 100);
    if (ahb_resp_of[id % RING])
      fail("STATUS still answers ERROR 100 reads after rst_n was released");
    status = ahb_rdata_of[id % RING];
  endtask

  task automatic clear_reset_seen();
    write_reg(ADDR_STATUS, 32'h0000_0008);
  endtask

  // microcode
  function automatic void post_ucode_write(input int a, input logic [63:0] word);
    void'(ahb_post(ADDR_UCODE + 16'(8 * a), 1'b1, word[31:0], EXPECT_OKAY));
    void'(ahb_post(ADDR_UCODE + 16'(8 * a + 4), 1'b1, word[63:32], EXPECT_OKAY));
  endfunction

  function automatic void post_ucode_check(input int a, input logic [63:0] word);
    post_check(ADDR_UCODE + 16'(8 * a), 32'hFFFF_FFFF, word[31:0]);
    post_check(ADDR_UCODE + 16'(8 * a + 4), 32'hFFFF_FFFF, word[63:32]);
  endfunction

  task automatic write_ucode(input int a, input logic [63:0] word);
    post_ucode_write(a, word);
    ahb_sync();
  endtask

  task automatic check_ucode(input int a, input logic [63:0] word);
    post_ucode_check(a, word);
    ahb_sync();
  endtask

  task automatic read_ucode(input int a, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(ADDR_UCODE + 16'(8 * a), low);
    read_reg(ADDR_UCODE + 16'(8 * a + 4), high);
    word = {high, low};
  endtask

  task automatic load_microcode();
    step = "microcode load";
    for (int a = 0; a <= prog_end; a++) begin
      /* verilator unroll_disable */
      post_ucode_write(a, ucode_image[a]);
    end
    post_ucode_check(0, ucode_image[0]);
    post_ucode_check(prog_end, ucode_image[prog_end]);
    ahb_sync();
  endtask

  // resets
  task automatic pulse_rst_n(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input real low_ns);
    hresetn = 1'b0;
    #(low_ns);
    clear_of_edges();
    hresetn = 1'b1;
  endtask

  // Holds the chosen resets low for exactly four hclk cycles, the specification's minimum. Both edges stay
  // clear of the clock edges because four hclk periods are eight clk periods.
  task automatic minimum_reset(input bit clk_domain, input bit hclk_domain);
    clear_of_edges();
    if (clk_domain)
      rst_n = 1'b0;
    if (hclk_domain)
      hresetn = 1'b0;
    #(4.0 * hclk_period);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // waits until transfer id is on the bus, then a fraction of length past it
  task automatic wait_into(input int id, input int phase, input real length);
    real offset;
    wait (ahb_issued_of[id % RING]);
    offset = ahb_issue_time_of[id % RING] + (real'(phase) + 0.5) * length / 8.0 + 0.013 * real'(phase) - $realtime;
    if (offset > 0.0)
      #(offset);
  endtask

  // holds both resets, then releases hresetn and rst_n in that order
  task automatic release_resets();
    repeat (8) @(posedge clk);
    repeat (4) @(posedge hclk);
    judge = 1'b1;
    clear_of_edges();
    hresetn = 1'b1;
    #(3.1 * clk_period);
    clear_of_edges();
    rst_n = 1'b1;
    hclk_cycles(4);
  endtask

  // first reset of both domains
  task automatic power_on();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    release_resets();
  endtask

  // Every scenario after the first of a run starts from a reset of both domains, with the bench's own settings
  // back at their defaults and the next scenario's vectors, seed and hclk phase. The phase moves by holding
  // hclk low for part of a period while both domains are in reset.
  task automatic restart(input string name, input int seed, input real phase);
    real shift;
    step = "reset between scenarios";
    clear_of_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    host_flush();
    ready_mode = READY_ALWAYS;
    wait_limit = 4000;
    master_wait_after_reset = 1;
    default_slave = 1'b0;
    present_while_waited = 1'b0;
    intruder = 1'b0;
    intruder_data = '0;
    hold_word = 0;
    hclk_cycles(2);

    test_name = name;
    load_case();
    void'($urandom(seed));
    shift = phase - hclk_phase;
    shift = shift - $floor(shift / hclk_period) * hclk_period;
    if (shift > 0.001) begin
      hclk_stretch = shift;
      wait (hclk_stretch == 0.0);
    end
    scenario_first_cycle = cycle;
    $display("test %s: %0d passes, PROG %08h, clk %0.3f ns, hclk %0.3f ns at %0.3f ns", test_name, pass_total,
             prog_value, clk_period, hclk_period, phase);
    release_resets();
  endtask

  // RESET_SEEN is set by the power-on reset, and a START is refused until software clears it
  task automatic clear_power_on_status();
    logic [31:0] status;
    step = "STATUS after power-on";
    wait_clk_domain(status);
    if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after power-on: %08h", status));
    clear_reset_seen();
  endtask

  task automatic finish_run(input bit seen);
    step = "end of the run";
    wait_all_results();
    if (host_stream < host_posted)
      fail($sformatf("the host still holds words of %0d passes", host_posted - host_stream));
    clk_cycles(20);
    check_idle_status(seen);
    $display("%0d passes checked, %0d without epilogue, %0d host words, %0d clk cycles", result_next, quiet_passes,
             words_accepted, cycle);
  endtask

  // runs
  task automatic run_workload();
    longint single_cycles [0:1];
    longint first_word;
    longint last_result;
    real lane_cycles;
    real seconds;
    real interactions;
    int first_slot;
    load_microcode();
    ready_mode = READY_ALWAYS;

    // kernel rate from two single passes of different length
    step = "single passes";
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      stage_pass(p);
      host_post(p, GAP_NONE);
      start_pass(p, 1'b1, -1);
      wait_all_results();
      single_cycles[p] = result_end_cycle_of[(results_started - 1) % SLOTS]
                         - result_start_cycle_of[(results_started - 1) % SLOTS];
    end
    lane_cycles = real'(single_cycles[1] - single_cycles[0]) / (real'(pass_count(1) - pass_count(0)) / 8.0);
    $display("single passes of %0d and %0d records: %0d and %0d cycles from START to the last result",
             pass_count(0), pass_count(1), single_cycles[0], single_cycles[1]);
    $display("FIGURE lane_cycles_per_interaction %0.3f", lane_cycles);

    // sustained rate of back-to-back passes, each queued while the one before runs
    step = "back-to-back passes";
    first_slot = results_started;
    run_passes(2, pass_total - 1, GAP_NONE);
    first_word = host_first_cycle_of[2];
    last_result = result_end_cycle_of[(results_started - 1) % SLOTS];
    interactions = 0.0;
    for (int p = 2; p < pass_total; p++) begin
      /* verilator unroll_disable */
      interactions = interactions + real'(LANES * pass_count(p));
    end
    seconds = real'(last_result - first_word) * clk_period * 1.0e-9;
    $display("%0d back-to-back passes of %0d records: %0d cycles from the first host word to the last result",
             results_started - first_slot, pass_count(2), last_result - first_word);
    $display("FIGURE sustained_interactions_per_second %0.0f", interactions / seconds);
    $display("FIGURE pass_overhead_cycles %0.1f",
             real'(last_result - first_word) / real'(pass_total - 2) - lane_cycles * real'(pass_count(2)) / 8.0);
    finish_run(1'b0);
  endtask

  task automatic run_gaps();
    load_microcode();
    ready_mode = READY_RANDOM;
    step = "host gaps";
    stage_pass(0);
    host_post(0, GAP_WORD_100);
    start_pass(0, 1'b1, 1);
    host_post(1, GAP_WORD_2);
    start_pass(1, 1'b1, -1);
    for (int p = 2; p < pass_total; p++) begin
      /* verilator unroll_disable */
      wait_results(results_started - 2);
      stage_pass(p);
      host_post(p, p == 2 ? GAP_ROUND_100 : (p == 3 ? GAP_SPARSE_100 : GAP_WORD_3));
      start_pass(p, 1'b1, -1);
    end
    finish_run(1'b0);
  endtask

  // passes first..last back to back with a gapless host, staging writes right after each START
  task automatic run_b2b(input int first, input int last);
    ready_mode = READY_ALWAYS;
    step = "back-to-back passes";

    // the host offers the next pass's first word as soon as the one before is complete
    for (int p = first; p <= last; p++) begin
      /* verilator unroll_disable */
      host_post(p, GAP_NONE);
    end
    stage_pass(first);
    start_pass(first, 1'b1, first + 1);
    start_pass(first + 1, 1'b1, first + 2);
    clk_cycles(40);
    check_status(1'b1, 2, 1'b0, 0);
    for (int p = first + 2; p <= last; p++) begin
      /* verilator unroll_disable */
      wait_results(results_started - 2);
      start_pass(p, 1'b1, p < last ? p + 1 : -1);
    end
    wait_all_results();
  endtask

  // late first words and passes of one round or less, from pass base on
  task automatic run_late(input int base);
    ready_mode = READY_ALWAYS;

    step = "first host word 200 cycles after START";
    stage_pass(base);
    start_pass(base, 1'b1, base + 1);
    clk_cycles(200);
    host_post(base, GAP_NONE);
    wait_all_results();

    step = "one round";
    host_post(base + 1, GAP_NONE);
    start_pass(base + 1, 1'b1, base + 2);
    wait_all_results();

    step = "no records";
    start_pass(base + 2, 1'b1, base + 3);
    wait_all_results();

    step = "late pass with a one-record pass behind it";
    start_pass(base + 3, 1'b1, base + 4);
    clk_cycles(200);
    host_post(base + 3, GAP_NONE);
    start_pass(base + 4, 1'b1, base + 5);
    host_post(base + 4, GAP_NONE);
    wait_all_results();

    step = "last record 200 cycles late";
    host_post(base + 5, GAP_LAST_RECORD);
    start_pass(base + 5, 1'b1, -1);
    wait_all_results();
  endtask

  task automatic run_back_to_back();
    load_microcode();
    run_b2b(0, 4);
    run_late(5);
    finish_run(1'b0);
  endtask

  // rst_n at eight phases of a microcode write
  task automatic sweep_ucode_write_rst_n();
    logic [63:0] current;
    logic [63:0] fresh;
    logic [63:0] found;
    logic [31:0] status;
    logic resp;
    int id;
    int errors_seen;
    int written;
    real length;
    step = "rst_n across a microcode write";
    errors_seen = 0;
    written = 0;
    fresh = 64'h0123_4567_89AB_CDEF;
    write_ucode(0, fresh);
    id = ahb_posted - 1;
    length = ahb_done_time_of[id % RING] - ahb_issue_time_of[id % RING];
    current = fresh;
    for (int phase = 0; phase < sweep_phases; phase++) begin
      /* verilator unroll_disable */
      fresh = {32'hA000_0000 + 32'(phase), 32'h5000_0000 + 32'(phase << 4)};
      write_reg(ADDR_UCODE, fresh[31:0]);
      id = ahb_post(ADDR_UCODE + 16'h4, 1'b1, fresh[63:32], EXPECT_ANY);
      wait_into(id, phase, length);
      pulse_rst_n(7.3 * clk_period);
      ahb_wait(id);
      resp = ahb_resp_of[id % RING];
      wait_clk_domain(status);
      if (status[3] !== 1'b1)
        fail($sformatf("RESET_SEEN clear after rst_n in phase %0d of a microcode write", phase));
      clear_reset_seen();
      read_ucode(0, found);
      if (found !== fresh && (resp !== 1'b1 || found !== current))
        fail($sformatf("microcode word 0 after rst_n in phase %0d of its write (%s): %016h, expected %016h%s",
                       phase, resp ? "ERROR" : "OKAY", found, fresh, resp ? $sformatf(" or %016h", current) : ""));
      errors_seen = errors_seen + int'(resp);
      written = written + int'(found === fresh);
      current = found;
    end
    $display("%s: %0d phases over %0.2f ns, %0d ERROR responses, word 0 written in %0d", step, sweep_phases, length,
             errors_seen, written);
    write_ucode(0, ucode_image[0]);
    check_ucode(0, ucode_image[0]);
  endtask

  // rst_n at eight phases of a STATUS read, with pass p queued and waiting for records
  task automatic sweep_status_read_rst_n(input int p);
    logic [31:0] reference;
    logic [31:0] status;
    int id;
    int errors_seen;
    real length;
    step = "rst_n across a STATUS read";
    length = 0.0;
    errors_seen = 0;
    for (int phase = 0; phase < sweep_phases; phase++) begin
      /* verilator unroll_disable */
      clear_reset_seen();
      start_pass(p, 1'b1, -1);
      clk_cycles(20);
      read_reg(ADDR_STATUS, reference);
      if (reference[15:0] !== 16'(status_value(1'b1, 1, 1'b0, 0, 0)))
        fail($sformatf("STATUS with one pass waiting for records: %08h", reference));
      id = ahb_posted - 1;
      if (phase == 0)
        length = ahb_done_time_of[id % RING] - ahb_issue_time_of[id % RING];
      id = ahb_post(ADDR_STATUS, 1'b0, '0, EXPECT_ANY);
      wait_into(id, phase, length);
      pulse_rst_n(6.7 * clk_period);
      ahb_wait(id);
      if (!ahb_resp_of[id % RING] && ahb_rdata_of[id % RING] !== reference)
        fail($sformatf("STATUS read cut by rst_n in phase %0d: OKAY with %08h, expected ERROR or %08h",
                       phase, ahb_rdata_of[id % RING], reference));
      errors_seen = errors_seen + int'(ahb_resp_of[id % RING]);
      wait_clk_domain(status);
      if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
        fail($sformatf("STATUS after rst_n in phase %0d of a STATUS read: %08h", phase, status));
    end
    $display("%s: %0d phases over %0.2f ns, %0d ERROR responses", step, sweep_phases, length, errors_seen);
  endtask

  task automatic run_reset_clk();
    logic [31:0] status;
    load_microcode();
    clear_reset_seen();
    check_idle_status(1'b0);

    step = "rst_n while pass 0 drains and pass 1 waits";
    ready_mode = READY_RANDOM;
    stage_pass(0);
    host_post(0, GAP_NONE);
    start_pass(0, 1'b1, 1);
    host_post(1, GAP_NONE);
    start_pass(1, 1'b1, -1);
    wait (result_next > 0 || result_word >= 5);
    clear_of_edges();
    pulse_rst_n(9.4 * clk_period);
    host_flush();
    wait_clk_domain(status);
    if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after rst_n in mid-traffic: %08h", status));

    // the staging registers keep pass 1, which is streamed again from its record 0
    step = "pass 1 again from the kept staging registers";
    check_reg(ADDR_COUNT, 32'h00FF_FFFF, pass_count(1));
    check_reg(ADDR_EPS2, 32'hFFFF_FFFF, staging_of[1][2]);
    check_reg(ADDR_I1 + 16'h24, 32'hFFFF_FFFF, staging_of[1][23]);
    clear_reset_seen();
    host_post(1, GAP_NONE);
    start_pass(1, 1'b1, -1);
    wait_all_results();

    step = "rst_n while a whole pass waits in the result FIFO";
    ready_mode = READY_HOLD;
    stage_pass(2);
    host_post(2, GAP_NONE);
    start_pass(2, 1'b1, -1);
    wait_fifo_level(RESULT_WORDS);
    clear_of_edges();
    pulse_rst_n(5.6 * clk_period);
    ready_mode = READY_ALWAYS;
    wait_clk_domain(status);
    clk_cycles(100);
    check_idle_status(1'b1);
    clear_reset_seen();

    sweep_ucode_write_rst_n();
    stage_pass(3);
    sweep_status_read_rst_n(3);
    step = "after the rst_n sweeps";
    clear_reset_seen();
    host_post(3, GAP_NONE);
    start_pass(3, 1'b1, -1);
    wait_all_results();
    run_reset_record(4);
    run_minimum_rst_n(9);
    finish_run(1'b0);
  endtask

  // rst_n of exactly the minimum length in mid-pass, then a whole pass, from pass base on
  task automatic run_minimum_rst_n(input int base);
    logic [31:0] status;
    ready_mode = READY_RANDOM;

    step = "rst_n of exactly four hclk cycles in mid-pass";
    stage_pass(base);
    host_post(base, GAP_NONE);
    start_pass(base, 1'b1, -1);
    clk_cycles(300);
    minimum_reset(1'b1, 1'b0);
    host_flush();
    wait_clk_domain(status);
    if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after a minimum rst_n: %08h", status));
    clear_reset_seen();

    step = "pass after a minimum rst_n";
    stage_pass(base + 1);
    host_post(base + 1, GAP_NONE);
    start_pass(base + 1, 1'b1, -1);
    wait_all_results();
  endtask

  // polls STATUS until fewer than two passes are queued
  task automatic wait_queue_room();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = 32'h0000_0004;
    while (int'(status[2:1]) >= 2 && tries < 200) begin
      clk_cycles(50);
      read_reg(ADDR_STATUS, status);
      tries = tries + 1;
    end
    if (int'(status[2:1]) >= 2)
      fail("the pass queue stays full");
  endtask

  // polls STATUS until no pass runs or is queued
  task automatic wait_queue_empty();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = 32'h0000_0001;
    while (status[2:0] != 3'd0 && tries < 200) begin
      clk_cycles(50);
      read_reg(ADDR_STATUS, status);
      tries = tries + 1;
    end
    if (status[2:0] != 3'd0)
      fail("a pass stays busy or queued");
  endtask

  // polls STATUS until the result FIFO holds level words
  task automatic wait_fifo_level(input int level);
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '0;
    while (int'(status[15:8]) != level && tries < 200) begin
      clk_cycles(50);
      read_reg(ADDR_STATUS, status);
      tries = tries + 1;
    end
    if (int'(status[15:8]) != level)
      fail($sformatf("result FIFO level stays at %0d, expected %0d", status[15:8], level));
  endtask

  // hresetn at eight phases of a microcode write; the bench master is reset with it
  task automatic sweep_ucode_write_hresetn();
    logic [63:0] current;
    logic [63:0] fresh;
    logic [63:0] found;
    int id;
    int cut;
    int written;
    real length;
    step = "hresetn across a microcode write";
    cut = 0;
    written = 0;
    fresh = 64'hFEDC_BA98_7654_3210;
    write_ucode(0, fresh);
    id = ahb_posted - 1;
    length = ahb_done_time_of[id % RING] - ahb_issue_time_of[id % RING];
    current = fresh;
    for (int phase = 0; phase < sweep_phases; phase++) begin
      /* verilator unroll_disable */
      fresh = {32'hC000_0000 + 32'(phase), 32'h3000_0000 + 32'(phase << 8)};
      write_reg(ADDR_UCODE, fresh[31:0]);
      id = ahb_post(ADDR_UCODE + 16'h4, 1'b1, fresh[63:32], EXPECT_ANY);
      wait_into(id, phase, length);
      pulse_hresetn(3.3 * hclk_period);
      ahb_wait(id);

      // the first access after the reset
      read_ucode(0, found);
      if (found !== fresh && found !== current)
        fail($sformatf("microcode word 0 after hresetn in phase %0d of its write: %016h, expected %016h or %016h",
                       phase, found, fresh, current));
      if (!ahb_aborted_of[id % RING] && !ahb_resp_of[id % RING] && found !== fresh)
        fail($sformatf("microcode write ended OKAY in phase %0d but word 0 reads %016h", phase, found));
      cut = cut + int'(ahb_aborted_of[id % RING]);
      written = written + int'(found === fresh);
      current = found;
    end
    $display("%s: %0d phases over %0.2f ns, %0d transfers cut, word 0 written in %0d", step, sweep_phases, length,
             cut, written);
    write_ucode(0, ucode_image[0]);
    check_ucode(0, ucode_image[0]);
  endtask

  // hresetn at eight phases of a STATUS read, with pass p queued and waiting for records
  task automatic sweep_status_read_hresetn(input int p);
    logic [31:0] reference;
    int id;
    int cut;
    real length;
    step = "hresetn across a STATUS read";
    cut = 0;
    start_pass(p, 1'b1, -1);
    clk_cycles(20);
    read_reg(ADDR_STATUS, reference);
    id = ahb_posted - 1;
    length = ahb_done_time_of[id % RING] - ahb_issue_time_of[id % RING];
    if (reference[15:0] !== 16'(status_value(1'b1, 1, 1'b0, 0, 0)))
      fail($sformatf("STATUS with one pass waiting for records: %08h", reference));
    for (int phase = 0; phase < sweep_phases; phase++) begin
      /* verilator unroll_disable */
      id = ahb_post(ADDR_STATUS, 1'b0, '0, EXPECT_ANY);
      wait_into(id, phase, length);
      pulse_hresetn(2.7 * hclk_period);
      ahb_wait(id);
      cut = cut + int'(ahb_aborted_of[id % RING]);
      check_reg(ADDR_STATUS, 32'hFFFF_FFFF, reference);
      check_reg(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0);
    end
    $display("%s: %0d phases over %0.2f ns, %0d transfers cut", step, sweep_phases, length, cut);
  endtask

  task automatic run_reset_ahb();
    load_microcode();
    clear_reset_seen();

    step = "hresetn while pass 0 runs and pass 1 is staged";
    ready_mode = READY_RANDOM;
    stage_pass(0);
    host_post(0, GAP_NONE);
    start_pass(0, 1'b1, -1);
    clk_cycles(150);
    stage_post(1);
    hclk_cycles(7);
    clear_of_edges();
    hresetn = 1'b0;
    hclk_cycles(1);

    // a write offered while the slave is in reset must not land
    intruder_data = 32'h00AB_CDEF;
    intruder = 1'b1;
    hclk_cycles(3);
    intruder = 1'b0;
    hclk_cycles(1);
    clear_of_edges();
    hresetn = 1'b1;
    step = "staging registers after hresetn";
    post_check(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0);
    post_check(ADDR_PROG, 32'hFFFF_FFFF, 32'h0);
    post_check(ADDR_EPS2, 32'hFFFF_FFFF, 32'h0);
    post_check(ADDR_SCALE, 32'hFFFF_FFFF, 32'h0);
    post_check(ADDR_I0, 32'hFFFF_FFFF, 32'h0);
    post_check(ADDR_I1 + 16'h24, 32'hFFFF_FFFF, 32'h0);
    ahb_sync();
    wait_all_results();
    check_idle_status(1'b0);

    sweep_ucode_write_hresetn();
    stage_pass(1);
    sweep_status_read_hresetn(1);
    step = "after the hresetn sweeps";
    host_post(1, GAP_NONE);
    wait_all_results();
    stage_pass(2);
    host_post(2, GAP_NONE);
    start_pass(2, 1'b1, -1);
    wait_all_results();
    run_minimum_hresetn(3);
    finish_run(1'b0);
  endtask

  // hresetn alone and both resets together for exactly the minimum length, from pass base on
  task automatic run_minimum_hresetn(input int base);
    logic [31:0] status;
    ready_mode = READY_RANDOM;

    // the clk domain carries the running pass through hresetn
    step = "hresetn of exactly four hclk cycles while a pass runs";
    stage_pass(base);
    host_post(base, GAP_NONE);
    start_pass(base, 1'b1, -1);
    clk_cycles(150);
    minimum_reset(1'b0, 1'b1);
    post_check(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0);
    post_check(ADDR_I0, 32'hFFFF_FFFF, 32'h0);
    ahb_sync();
    wait_all_results();
    check_idle_status(1'b0);

    step = "pass after a minimum hresetn";
    stage_pass(base + 1);
    host_post(base + 1, GAP_NONE);
    start_pass(base + 1, 1'b1, -1);
    wait_all_results();

    step = "both resets of exactly four hclk cycles";
    minimum_reset(1'b1, 1'b1);
    wait_clk_domain(status);
    if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after both resets at the minimum: %08h", status));
    check_reg(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0);
    clear_reset_seen();

    step = "pass after both resets at the minimum";
    stage_pass(base + 2);
    host_post(base + 2, GAP_NONE);
    start_pass(base + 2, 1'b1, -1);
    wait_all_results();
  endtask

  // rst_n right after the host word w of the newest stream is taken; returns with rst_n released
  task automatic cut_after_word(input int w, input real delay, input real low);
    int stream;
    stream = host_posted - 1;
    while (host_stream == stream && host_word <= w) begin
      @(posedge clk);
      #(delay);
    end
    if (host_stream != stream || host_word != w + 1)
      fail($sformatf("the host moved past word %0d before the cut", w));
    pulse_rst_n(low);
  endtask

  // a host word and a STATUS read in the first cycle after rst_n is released, then pass next
  task automatic first_cycle_after_rst_n(input int next);
    logic [31:0] status;
    int id;
    int taken;
    host_flush();
    host_post(next, GAP_NONE);
    taken = words_accepted;
    id = ahb_post(ADDR_STATUS, 1'b0, '0, EXPECT_ERROR);
    ahb_wait(id);
    wait_clk_domain(status);
    if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after rst_n cut a record: %08h", status));
    clk_cycles(30);
    if (words_accepted != taken)
      fail("host words taken after rst_n before any pass was queued");
    clear_reset_seen();
    stage_pass(next);
    start_pass(next, 1'b1, -1);
    wait_all_results();
  endtask

  // rst_n inside a record and with results at the port, from pass base on
  task automatic run_reset_record(input int base);
    logic [31:0] status;
    ready_mode = READY_ALWAYS;

    step = "rst_n just after the edge that took word 0 of record 13";
    stage_pass(base);
    start_pass(base, 1'b1, -1);
    host_post(base, GAP_NONE);
    cut_after_word(3 * 13, 0.1, 4.0 * hclk_period + 0.4 * clk_period);
    first_cycle_after_rst_n(base + 1);

    step = "rst_n just before the edge after word 2 of record 5";
    stage_pass(base + 2);
    start_pass(base + 2, 1'b1, -1);
    host_post(base + 2, GAP_NONE);
    cut_after_word(3 * 5 + 2, clk_period - 0.15, 4.0 * hclk_period + 0.2 * clk_period);
    first_cycle_after_rst_n(base + 3);

    step = "rst_n with results waiting at the port";
    ready_mode = READY_HOLD;
    host_post(base + 3, GAP_NONE);
    start_pass(base + 3, 1'b1, -1);
    wait (res_valid === 1'b1);
    clk_cycles(60);
    clear_of_edges();
    pulse_rst_n(4.0 * hclk_period + 0.3 * clk_period);
    ready_mode = READY_ALWAYS;
    host_flush();
    wait_clk_domain(status);
    clk_cycles(60);
    clear_reset_seen();

    step = "after the cuts";
    stage_pass(base + 4);
    host_post(base + 4, GAP_WORD_3);
    start_pass(base + 4, 1'b1, -1);
    wait_all_results();
  endtask

  task automatic run_backpressure();
    load_microcode();

    step = "passes held in the FIFO, the next one waiting for room";
    ready_mode = READY_HOLD;
    stage_pass(0);
    for (int p = 0; p <= PASSES_HELD; p++) begin
      /* verilator unroll_disable */
      if (p >= 2)
        wait_queue_room();
      host_post(p, GAP_NONE);
      start_pass(p, 1'b1, p < PASSES_HELD ? p + 1 : -1);
    end
    wait_fifo_level(PASSES_HELD * RESULT_WORDS);
    clk_cycles(600);
    check_status(1'b1, 1, 1'b0, PASSES_HELD * RESULT_WORDS);
    if (res_valid !== 1'b1)
      fail("res_valid low with whole passes in the result FIFO");
    ready_mode = READY_ALWAYS;
    wait_all_results();

    step = "long and random result stalls";
    ready_mode = READY_STALLS;
    run_passes(PASSES_HELD + 1, pass_total - 1, GAP_NONE);
    finish_run(1'b0);
  endtask

  task automatic run_sequence(input int ready, input int mode);
    load_microcode();
    ready_mode = ready;
    step = "passes in sequence";
    run_passes(0, pass_total - 1, mode);
    finish_run(1'b0);
  endtask

  task automatic run_ahb_errors();
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] data;
    logic [15:0] unmapped [0:10];
    int id;
    load_microcode();
    step = "microcode reads in mixed order";
    for (int n = 0; n < 12; n++) begin
      /* verilator unroll_disable */
      addr = 16'(8 * ((n * 37) % (prog_end + 1)) + 4 * (n % 3 == 1 ? 1 : 0));
      post_check(ADDR_UCODE + addr, 32'hFFFF_FFFF,
                 addr[2] ? ucode_image[addr[10:3]][63:32] : ucode_image[addr[10:3]][31:0]);
      if (n % 4 == 3)
        post_check(ADDR_STATUS, 32'h0000_FFFF, status_value(1'b0, 0, 1'b0, 0, 0));
    end
    ahb_sync();

    step = "registers";
    check_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    write_ucode(255, 64'h5A5A_0FF0_A5A5_F00F);
    check_ucode(255, 64'h5A5A_0FF0_A5A5_F00F);
    for (int n = 0; n < 24; n++) begin
      /* verilator unroll_disable */
      addr = staging_addr(n);
      mask = addr == ADDR_PROG ? 32'h0FFF_FFFF : (addr == ADDR_COUNT || addr == ADDR_SCALE ? 32'h00FF_FFFF : 32'hFFFF_FFFF);
      data = 32'h9E37_79B9 * 32'(n + 1);
      void'(ahb_post(addr, 1'b1, data, EXPECT_OKAY));
      post_check(addr, mask, data);
    end
    ahb_sync();

    step = "sizes and alignment";
    write_reg(ADDR_COUNT, 32'h0000_1234);
    for (int size = 0; size < 8; size++) begin
      /* verilator unroll_disable */
      if (size != 2) begin
        post_error(ADDR_COUNT, 1'b1, 3'(size));
        post_error(ADDR_COUNT, 1'b0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      /* verilator unroll_disable */
      post_error(ADDR_COUNT + 16'(offset), 1'b1, SIZE_WORD);
      post_error(ADDR_COUNT + 16'(offset), 1'b0, SIZE_WORD);
    end
    post_error(ADDR_UCODE + 16'h2, 1'b1, SIZE_WORD);
    check_reg(ADDR_COUNT, 32'h00FF_FFFF, 32'h0000_1234);

    step = "unmapped offsets";
    unmapped = '{16'h001C, 16'h0048, 16'h005C, 16'h0088, 16'h00FC, 16'h0100, 16'h03FC, 16'h0C00, 16'h1010,
                 16'h4010, 16'hFFFC};
    for (int n = 0; n < 11; n++) begin
      /* verilator unroll_disable */
      post_error(unmapped[n], 1'b1, SIZE_WORD);
      post_error(unmapped[n], 1'b0, SIZE_WORD);
    end
    check_reg(ADDR_COUNT, 32'h00FF_FFFF, 32'h0000_1234);
    check_ucode(0, ucode_image[0]);

    step = "transfers the slave must ignore";
    void'(ahb_post(ADDR_ID, 1'b1, 32'hFFFF_FFFF, EXPECT_ANY));
    post_check(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    id = ahb_post(ADDR_COUNT, 1'b1, 32'h0000_0BAD, EXPECT_OKAY);
    command_trans[id % RING] = TRANS_IDLE;
    id = ahb_post(ADDR_COUNT, 1'b1, 32'h0000_0BAD, EXPECT_OKAY);
    command_sel[id % RING] = 1'b0;
    command_waits[id % RING] = 3;
    post_check(ADDR_COUNT, 32'h00FF_FFFF, 32'h0000_1234);
    write_reg(ADDR_CTRL, 32'h0000_0000);
    clk_cycles(20);
    check_idle_status(1'b0);

    step = "START right behind a transfer to another slave with wait states";
    stage_pass(3);
    id = ahb_post(ADDR_COUNT, 1'b0, '0, EXPECT_OKAY);
    command_sel[id % RING] = 1'b0;
    command_waits[id % RING] = 5;
    start_pass(3, 1'b1, -1);
    clk_cycles(20);
    check_status(1'b1, 1, 1'b0, 0);
    host_post(3, GAP_NONE);
    wait_all_results();

    step = "full queue, microcode window while passes are queued";
    stage_pass(0);
    start_pass(0, 1'b1, 1);
    start_pass(1, 1'b1, -1);
    clk_cycles(30);
    check_status(1'b1, 2, 1'b0, 0);
    start_pass(1, 1'b0, -1);
    post_error(ADDR_UCODE, 1'b0, SIZE_WORD);
    post_error(ADDR_UCODE + 16'h4, 1'b0, SIZE_WORD);
    post_error(ADDR_UCODE + 16'h28, 1'b1, SIZE_WORD);
    post_error(ADDR_UCODE + 16'h2C, 1'b1, SIZE_WORD);
    ahb_sync();
    check_status(1'b1, 2, 1'b0, 0);
    host_post(0, GAP_NONE);
    host_post(1, GAP_NONE);
    wait_results(results_started - 2);
    expect_error(ADDR_UCODE + 16'h2C, 1'b1, SIZE_WORD);
    wait_all_results();
    clk_cycles(20);
    check_idle_status(1'b0);
    check_ucode(5, ucode_image[5]);
    write_reg(ADDR_UCODE + 16'(8 * 255 + 4), 32'h1234_5678);
    check_ucode(255, 64'h1234_5678_A5A5_F00F);

    step = "clk-domain accesses while rst_n is asserted";
    clear_of_edges();
    rst_n = 1'b0;
    hclk_cycles(4);
    post_error(ADDR_STATUS, 1'b0, SIZE_WORD);
    post_error(ADDR_STATUS, 1'b1, SIZE_WORD);
    ahb_sync();
    start_pass(2, 1'b0, -1);
    post_error(ADDR_UCODE, 1'b0, SIZE_WORD);
    post_error(ADDR_UCODE + 16'h4, 1'b1, SIZE_WORD);
    write_reg(ADDR_COUNT, 32'h0000_4321);
    check_reg(ADDR_COUNT, 32'h00FF_FFFF, 32'h0000_4321);
    check_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    clear_of_edges();
    rst_n = 1'b1;
    wait_clk_domain(data);
    if (data !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after the rst_n errors: %08h", data));
    write_reg(ADDR_STATUS, 32'hFFFF_FFF7);
    check_idle_status(1'b1);
    clear_reset_seen();
    check_idle_status(1'b0);
    check_ucode(0, ucode_image[0]);
    clk_cycles(20);

    step = "pass after the errors";
    stage_pass(2);
    host_post(2, GAP_NONE);
    start_pass(2, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // The clk domain runs slower than hclk here, so a crossing response that came ahead of its data
  // would be read before the data arrived.
  task automatic run_slow_clk();
    load_microcode();

    step = "microcode read back with clk slower than hclk";
    for (int a = 0; a <= prog_end; a++) begin
      /* verilator unroll_disable */
      post_ucode_check(a, ucode_image[a]);
      if (a % 8 == 7)
        post_check(ADDR_STATUS, 32'hFFFF_FFFF, status_value(1'b0, 0, 1'b0, 0, 0));
    end
    ahb_sync();

    step = "passes with clk slower than hclk";
    ready_mode = READY_RANDOM;
    run_passes(0, pass_total - 1, GAP_WORD_2);

    step = "microcode read back after the passes";
    for (int a = prog_end; a >= 0; a = a - 7) begin
      /* verilator unroll_disable */
      post_ucode_check(a, ucode_image[a]);
    end
    ahb_sync();
    finish_run(1'b0);
  endtask

  // passes whose PROG ends with the body: they take their records and count as done, but drain nothing
  task automatic run_no_epilogue();
    load_microcode();
    ready_mode = READY_ALWAYS;

    step = "a pass without epilogue queued behind an ordinary pass";
    stage_pass(0);
    host_post(0, GAP_NONE);
    start_pass(0, 1'b1, 1);
    host_post(1, GAP_NONE);
    start_pass(1, 1'b1, -1);
    wait_all_results();
    wait_queue_empty();
    clk_cycles(100);
    check_idle_status(1'b0);

    step = "an empty pass without epilogue with an ordinary pass queued behind it";
    stage_pass(2);
    start_pass(2, 1'b1, 3);
    host_post(3, GAP_WORD_3);
    start_pass(3, 1'b1, -1);
    wait_all_results();

    step = "a pass without epilogue with host gaps and result stalls, an ordinary pass behind it";
    ready_mode = READY_RANDOM;
    stage_pass(4);
    host_post(4, GAP_WORD_2);
    start_pass(4, 1'b1, 5);
    host_post(5, GAP_WORD_2);
    start_pass(5, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // random passes, gaps and stalls, with rst_n or hresetn now and then in mid-traffic
  task automatic run_mixed();
    logic [31:0] status;
    int resets;
    int host_resets;
    load_microcode();
    ready_mode = READY_STALLS;
    step = "random traffic";
    resets = 0;
    host_resets = 0;
    for (int p = 0; p < pass_total; p++) begin
      /* verilator unroll_disable */
      wait_results(results_started - 2);
      stage_pass(p);
      host_post(p, $urandom_range(5, 0));
      start_pass(p, 1'b1, -1);
      case ($urandom_range(5, 0))
        0: begin
          clk_cycles($urandom_range(1200, 20));
          clear_of_edges();
          pulse_rst_n(real'($urandom_range(12, 2)) * clk_period + 0.3);
          host_flush();
          wait_clk_domain(status);
          if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
            fail($sformatf("STATUS after rst_n in mid-traffic: %08h", status));
          clear_reset_seen();
          resets = resets + 1;
        end
        1: begin
          clk_cycles($urandom_range(600, 20));
          clear_of_edges();
          pulse_hresetn(real'($urandom_range(6, 1)) * hclk_period + 0.7);
          check_reg(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0);
          host_resets = host_resets + 1;
        end
        default: ;
      endcase
    end
    $display("%0d rst_n and %0d hresetn pulses in mid-traffic", resets, host_resets);
    finish_run(1'b0);
  endtask

  // rising hclk edges in (from, to]
  function automatic int hclk_edges_between(input realtime from, input realtime to);
    real first;
    first = hclk_phase + hclk_period / 2.0;
    return int'($floor((to - first) / hclk_period + 0.001)) - int'($floor((from - first) / hclk_period + 0.001));
  endfunction

  // rising clk edges in (from, to]
  function automatic int clk_edges_between(input realtime from, input realtime to);
    real first;
    first = clk_period / 2.0;
    return int'($floor((to - first) / clk_period + 0.001)) - int'($floor((from - first) / clk_period + 0.001));
  endfunction

  // time from t to the next rising hclk edge
  function automatic real to_next_hclk_edge(input realtime t);
    real turns;
    turns = (t - hclk_phase - hclk_period / 2.0) / hclk_period;
    return ($floor(turns) + 1.0 - turns) * hclk_period;
  endfunction

  // rst_n falls at a point of the first two wait states of a transfer to the clk domain
  localparam int CUT_STATUS = 0;
  localparam int CUT_UCODE_READ = 1;
  localparam int CUT_UCODE_WRITE = 2;
  localparam int CUT_START = 3;

  task automatic cut_crossing(input int kind, input int point, input int points, inout logic [63:0] word,
                              inout int served);
    logic [63:0] fresh;
    logic [63:0] found;
    logic [31:0] marker;
    logic [31:0] expected;
    logic [15:0] addr;
    realtime taken;
    realtime fall;
    string name;
    real offset;
    bit unanswered;
    bit meets;
    int ends;
    int id;
    offset = (real'(point) + 0.5) * 2.0 * hclk_period / real'(points);
    fresh = {32'hB000_0000 + 32'(16 * kind + point), 32'h4000_0000 + 32'(point << 8)};
    expected = '0;
    case (kind)
      CUT_STATUS: begin
        name = "STATUS read";
        addr = ADDR_STATUS;
        expected = status_value(1'b0, 0, 1'b0, 0, 0);
      end
      CUT_UCODE_READ: begin
        name = "UCODE read";
        addr = ADDR_UCODE + 16'(8 * 255 + 4 * (point % 2));
        expected = point % 2 == 1 ? word[63:32] : word[31:0];
      end
      CUT_UCODE_WRITE: begin
        name = "UCODE write";
        addr = ADDR_UCODE + 16'(8 * 255 + 4);
        write_reg(ADDR_UCODE + 16'(8 * 255), fresh[31:0]);
      end
      default: begin
        name = "START";
        addr = ADDR_CTRL;
      end
    endcase
    step = $sformatf("rst_n %0.3f ns after the address phase of a %s", offset, name);
    id = ahb_post(addr, kind == CUT_UCODE_WRITE || kind == CUT_START,
                  kind == CUT_START ? 32'h1 : fresh[63:32], EXPECT_ANY);
    wait (ahb_issued_of[id % RING]);
    @(posedge hclk);
    taken = $realtime;
    #(offset);
    if (ahb_completed > id || !data_live || data_id != id || ahb_hreadyout !== 1'b0)
      fail($sformatf("the %s was not waiting when rst_n fell", name));
    fall = $realtime;
    rst_n = 1'b0;

    // The request passes a two-flop synchronizer into the clk domain, so before the second clk edge after
    // the address phase the clk domain cannot have answered it, and the access must get ERROR.
    unanswered = clk_edges_between(taken, fall) < 2;
    meets = to_next_hclk_edge(fall) < 0.25;

    // hclk-side registers are served while the clk domain is in reset
    marker = 32'h0000_0100 + 32'(16 * kind + point);
    post_check(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    void'(ahb_post(ADDR_COUNT, 1'b1, marker, EXPECT_OKAY));
    post_check(ADDR_COUNT, 32'h00FF_FFFF, marker);
    ahb_sync();

    // ERROR: HRESP rises at the third hclk edge after the fall (the fourth if the fall meets the first), and
    // the transfer ends two edges later. An access the clk domain had answered ends OKAY no later.
    ends = hclk_edges_between(fall, ahb_done_time_of[id % RING]);
    if (ahb_resp_of[id % RING]) begin
      if (ends != 5 && !(meets && ends == 6))
        fail($sformatf("ERROR ended at hclk edge %0d after rst_n fell, expected 5%s", ends, meets ? " or 6" : ""));
    end else begin
      served = served + 1;
      if (unanswered)
        fail($sformatf("OKAY, though rst_n fell %0.3f ns after the address phase, before the clk domain could take it",
                       fall - taken));
      if (ends > (meets ? 6 : 5))
        fail($sformatf("OKAY at hclk edge %0d after rst_n fell, after the hclk side had seen the reset", ends));
      if (!command_write[id % RING] && ahb_rdata_of[id % RING] !== expected)
        fail($sformatf("OKAY with %08h, expected %08h", ahb_rdata_of[id % RING], expected));
    end
    hclk_cycles(4);
    clear_of_edges();
    rst_n = 1'b1;

    // the hclk side sees the release four or five hclk edges later, so this address phase at edge 6 is served
    hclk_cycles(4);
    check_reg(ADDR_STATUS, 32'hFFFF_FFFF, status_value(1'b0, 0, 1'b1, 0, 0));
    if (kind == CUT_UCODE_WRITE) begin
      read_ucode(255, found);
      if (found !== word && found !== fresh)
        fail($sformatf("microcode word 255 after a cut write: %016h, expected %016h or %016h", found, word, fresh));
      else if (found !== fresh && !ahb_resp_of[id % RING])
        fail($sformatf("microcode write ended OKAY, but word 255 reads %016h", found));
      else if (found !== word && unanswered)
        fail($sformatf("microcode word 255 written by a write cut before the clk domain could take it: %016h", found));
      word = found;
    end
    clear_reset_seen();
  endtask

  task automatic run_reset_clk_ahb_abort();
    logic [63:0] word;
    int points;
    int served;
    load_microcode();
    ready_mode = READY_ALWAYS;
    wait_limit = 64;
    points = 16;
    served = 0;
    read_ucode(255, word);
    stage_pass(0);
    for (int kind = CUT_STATUS; kind <= CUT_START; kind++) begin
      /* verilator unroll_disable */
      for (int point = 0; point < points; point++) begin
        /* verilator unroll_disable */
        cut_crossing(kind, point, points, word, served);
      end
    end
    $display("rst_n cut %0d transfers at %0d points of their first two wait states, %0d ended OKAY", 4 * points,
             points, served);

    step = "pass after the cuts";
    check_ucode(0, ucode_image[0]);
    check_ucode(prog_end, ucode_image[prog_end]);
    stage_pass(1);
    host_post(1, GAP_NONE);
    start_pass(1, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // one pass alone; returns the clk cycles from its first host word to its last result
  task automatic timed_pass(input int p, input int hold, output longint cycles);
    int stream;
    stage_pass(p);
    stream = host_posted;
    host_post(p, hold < 0 ? GAP_NONE : GAP_HOLD_WORD);
    host_hold_of[stream % SLOTS] = hold < 0 ? 0 : hold;
    start_pass(p, 1'b1, -1);
    wait_all_results();
    cycles = result_end_cycle_of[(results_started - 1) % SLOTS] - host_first_cycle_of[stream % SLOTS];
  endtask

  // The last word of round 2 is held back until a given cycle after the pass's first word, so the
  // sequencer waits at the head of iteration 2. Each cycle of that wait is one bubble and lengthens
  // the pass by one cycle, which is how the bench knows the bubble count from the ports.
  task automatic run_kernel_bubbles();
    longint base;
    longint held;
    longint cycles;
    int limit;
    int extra [0:5];
    bit seen [0:8];
    load_microcode();
    ready_mode = READY_ALWAYS;
    hold_word = 3 * (8 * 2 + 7) + 2;
    for (int n = 0; n <= 8; n++)
      seen[n] = 1'b0;

    step = "pass without a held word";
    timed_pass(0, -1, base);
    step = "round 2 held 400 cycles";
    timed_pass(1, 400, held);
    if (held <= base) begin
      fail($sformatf("holding host word %0d for 400 cycles did not stall the sequencer (%0d and %0d cycles)",
                     hold_word, base, held));
      return;
    end
    limit = 400 - int'(held - base);
    $display("pass of %0d records: %0d cycles, %0d with word %0d held 400 cycles, so a hold up to %0d cycles costs none",
             pass_count(0), base, held, hold_word, limit);

    extra = '{-1, 0, 1, 2, 3, 8};
    for (int n = 0; n < 6; n++) begin
      /* verilator unroll_disable */
      step = $sformatf("round 2 held %0d cycles", limit + extra[n]);
      timed_pass(2 + n, limit + extra[n], cycles);
      $display("%s: %0d cycles, so %0d bubbles at the head of iteration 2", step, cycles, cycles - base);
      if (cycles - base > 8 || cycles < base)
        fail($sformatf("%s: the pass took %0d cycles against %0d without a hold", step, cycles, base));
      else
        seen[int'(cycles - base)] = 1'b1;
      if (cycles - base != longint'(extra[n] > 0 ? extra[n] : 0))
        fail($sformatf("%s: %0d bubbles, expected %0d", step, cycles - base, extra[n] > 0 ? extra[n] : 0));
    end
    if (!seen[1])
      fail("no run starved the sequencer by exactly one cycle at a loop head");
    finish_run(1'b0);
  endtask

  // rst_n after word 0 of a record, then START refused until RESET_SEEN is cleared
  task automatic run_start_after_reset_clk();
    logic [31:0] status;
    int stream;
    load_microcode();
    ready_mode = READY_ALWAYS;

    step = "rst_n after word 0 of record 13 was taken, word 1 offered";
    stage_pass(0);
    start_pass(0, 1'b1, -1);
    stream = host_posted;
    host_post(0, GAP_NONE);
    while (host_stream == stream && host_word <= 3 * 13) begin
      @(posedge clk);
      #0.1;
    end
    if (host_stream != stream || host_word != 3 * 13 + 1 || host_valid !== 1'b1
        || host_data !== pass_host_word(0, 3 * 13 + 1))
      fail("the host does not offer word 1 of record 13 at the cut");
    pulse_rst_n(4.6 * hclk_period);

    // the stream starts again at record 0 and waits for a served START
    host_flush();
    host_post(0, GAP_NONE);
    wait_clk_domain(status);
    if (status !== status_value(1'b0, 0, 1'b1, 0, 0))
      fail($sformatf("STATUS after rst_n cut a record: %08h", status));

    step = "START while RESET_SEEN is set";
    expect_error(ADDR_CTRL, 1'b1, SIZE_WORD);
    clk_cycles(40);
    check_status(1'b0, 0, 1'b1, 0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFF7);
    expect_error(ADDR_CTRL, 1'b1, SIZE_WORD);
    clk_cycles(40);
    check_idle_status(1'b1);
    if (host_word != 0)
      fail("host words taken after a refused START");

    step = "START after RESET_SEEN is cleared";
    clear_reset_seen();
    check_idle_status(1'b0);
    start_pass(0, 1'b1, 1);
    host_post(1, GAP_WORD_2);
    start_pass(1, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // START with two passes queued is refused and changes nothing
  task automatic run_start_queue_full();
    int first;
    load_microcode();
    ready_mode = READY_ALWAYS;

    step = "pass A waits for records, pass B queued";
    stage_pass(0);
    first = results_started;
    start_pass(0, 1'b1, 1);
    start_pass(1, 1'b1, 2);
    clk_cycles(30);
    check_status(1'b1, 2, 1'b0, 0);

    step = "START of pass C while A waits for records";
    post_error(ADDR_CTRL, 1'b1, SIZE_WORD);
    post_check(ADDR_STATUS, 32'h0000_FFFF, status_value(1'b1, 2, 1'b0, 0, 0));
    post_error(ADDR_CTRL, 1'b1, SIZE_WORD);
    ahb_sync();
    check_status(1'b1, 2, 1'b0, 0);

    // A runs for about 500 cycles once its records come, so it cannot end while these are decided
    step = "START of pass C while A runs";
    host_post(0, GAP_NONE);
    clk_cycles(100);
    expect_error(ADDR_CTRL, 1'b1, SIZE_WORD);
    check_status(1'b1, 2, 1'b0, 0);

    step = "A done, B waits for records";
    wait_results(first);
    clk_cycles(30);
    check_status(1'b1, 1, 1'b0, 0);

    step = "records of B, then words of C before C is queued";
    host_post(1, GAP_NONE);
    host_post(2, GAP_NONE);
    wait (host_stream == host_posted - 1);
    clk_cycles(40);
    if (host_word != 0)
      fail($sformatf("%0d words of pass C taken before its START was served", host_word));

    step = "START of pass C with an entry free";
    check_status(1'b1, 1, 1'b0, 0);
    start_pass(2, 1'b1, 3);

    // B runs and C is queued, so D waits until B has left the queue
    step = "START of pass D once B has left the queue";
    wait_queue_room();
    host_post(3, GAP_WORD_3);
    start_pass(3, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // hresetn, then staging writes offered from the first hclk cycle after the release; the COUNT write is
  // checked for the hclk edge that takes its address phase and for its wait states
  task automatic write_after_hresetn(input logic [31:0] value, input int taken_at, input int waits);
    realtime rise;
    int first;
    int sample;
    int edges;
    clear_of_edges();
    hresetn = 1'b0;
    hclk_cycles(5);
    clear_of_edges();
    hresetn = 1'b1;
    rise = $realtime;
    first = ahb_post(ADDR_COUNT, 1'b1, value, EXPECT_OKAY);
    void'(ahb_post(ADDR_EPS2, 1'b1, 32'h3A83_126F, EXPECT_OKAY));
    post_check(ADDR_COUNT, 32'hFFFF_FFFF, value);
    post_check(ADDR_EPS2, 32'hFFFF_FFFF, 32'h3A83_126F);
    post_check(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    void'(ahb_post(ADDR_SCALE, 1'b1, 32'h0028_2420, EXPECT_OKAY));
    post_check(ADDR_SCALE, 32'hFFFF_FFFF, 32'h0028_2420);
    ahb_sync();
    sample = hclk_edges_between(rise, ahb_sample_time_of[first % RING]);
    edges = hclk_edges_between(ahb_sample_time_of[first % RING], ahb_done_time_of[first % RING]);
    $display("%s: address phase taken at hclk edge %0d after the release, %0d wait states", step, sample, edges - 1);
    if (sample != taken_at)
      fail($sformatf("the address phase was taken at hclk edge %0d after hresetn rose, not %0d", sample, taken_at));
    if (edges - 1 != waits)
      fail($sformatf("the write got %0d wait states, expected %0d", edges - 1, waits));
    if (ready_after_release[0] !== 1'b0 || ready_after_release[1] !== 1'b0)
      fail($sformatf("HREADYOUT at the first two hclk edges after hresetn: %b %b, expected low", ready_after_release[0],
                     ready_after_release[1]));
  endtask

  // rst_n, then clk-domain accesses from the first hclk cycle after its release, behind lead reads of ID that
  // move them by one edge; pass next is offered by the host from the release on
  task automatic accesses_after_rst_n(input int lead, input int next);
    logic [63:0] word;
    logic [63:0] found;
    logic [63:0] fresh;
    logic [31:0] held_low;
    logic [31:0] expected;
    realtime rise;
    int first;
    int sample;
    int slot;
    int refused;
    int served;
    held_low = 32'h6000_0055 + 32'(lead);
    write_reg(ADDR_UCODE + 16'(8 * 254), held_low);
    read_ucode(255, word);
    fresh = 64'h7100_0001_7200_0002 + 64'(lead << 4);
    clear_of_edges();
    rst_n = 1'b0;
    host_flush();
    host_post(next, GAP_NONE);
    hclk_cycles(5);
    clear_of_edges();
    if (host_valid !== 1'b1)
      fail("the host does not offer a word when rst_n rises");
    rst_n = 1'b1;
    rise = $realtime;
    for (int n = 0; n < lead; n++)
      post_check(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    first = ahb_posted;
    void'(ahb_post(ADDR_STATUS, 1'b0, '0, EXPECT_ANY));
    void'(ahb_post(ADDR_UCODE + 16'(8 * 3), 1'b0, '0, EXPECT_ANY));
    void'(ahb_post(ADDR_UCODE + 16'(8 * 255), 1'b1, fresh[31:0], EXPECT_ANY));
    void'(ahb_post(ADDR_UCODE + 16'(8 * 255 + 4), 1'b1, fresh[63:32], EXPECT_ANY));
    void'(ahb_post(ADDR_CTRL, 1'b1, 32'h1, EXPECT_ERROR));
    void'(ahb_post(ADDR_UCODE + 16'(8 * 3 + 4), 1'b0, '0, EXPECT_ANY));
    void'(ahb_post(ADDR_STATUS, 1'b0, '0, EXPECT_ANY));
    ahb_sync();

    // ERROR at edges 1 to 4 after the release, either outcome at edge 5, served from edge 6 on
    refused = 0;
    served = 0;
    for (int id = first; id < first + 7; id++) begin
      /* verilator unroll_disable */
      slot = id % RING;
      sample = hclk_edges_between(rise, ahb_sample_time_of[slot]);
      $display("  %s of %04h taken at hclk edge %0d after rst_n rose, HRESP %b", command_write[slot] ? "write" : "read",
               command_addr[slot], sample, ahb_resp_of[slot]);
      if (command_addr[slot] == ADDR_CTRL)
        continue;
      if (sample <= 4 && !ahb_resp_of[slot])
        fail($sformatf("access to %04h taken at hclk edge %0d after rst_n rose was served", command_addr[slot], sample));
      if (sample >= 6 && ahb_resp_of[slot])
        fail($sformatf("access to %04h taken at hclk edge %0d after rst_n rose got ERROR", command_addr[slot], sample));
      refused = refused + int'(sample <= 4);
      served = served + int'(sample >= 6);
      if (!ahb_resp_of[slot] && !command_write[slot]) begin
        expected = command_addr[slot] == ADDR_STATUS ? status_value(1'b0, 0, 1'b1, 0, 0)
                   : (command_addr[slot][2] ? ucode_image[3][63:32] : ucode_image[3][31:0]);
        if (ahb_rdata_of[slot] !== expected)
          fail($sformatf("read of %04h after rst_n: %08h, expected %08h", command_addr[slot], ahb_rdata_of[slot],
                         expected));
      end
    end
    if (refused == 0 || served == 0)
      fail($sformatf("%0d accesses fell before hclk edge 5 and %0d after it, so the bench did not cover both sides",
                     refused, served));
    read_ucode(255, found);
    if (ahb_resp_of[(first + 3) % RING])
      fresh = word;
    else if (ahb_resp_of[(first + 2) % RING])
      fresh[31:0] = held_low;
    if (found !== fresh)
      fail($sformatf("microcode word 255 after writes right after rst_n: %016h, expected %016h", found, fresh));
    clk_cycles(30);
    if (host_word != 0 || host_stream != host_posted - 1)
      fail("host words taken after rst_n before any pass was queued");
  endtask

  // accesses in the first hclk cycles after each reset
  task automatic run_ahb_first_cycle_after_reset();
    load_microcode();
    ready_mode = READY_ALWAYS;
    master_wait_after_reset = 0;
    wait_limit = 64;

    step = "staging write in the first hclk cycle after hresetn, HREADY from the interconnect";
    default_slave = 1'b1;
    write_after_hresetn(32'h0000_0123, 2, 1);
    default_slave = 1'b0;

    step = "staging write in the first hclk cycle after hresetn, HREADY from this slave";
    present_while_waited = 1'b1;
    write_after_hresetn(32'h0000_0321, 3, 0);
    present_while_waited = 1'b0;

    step = "pass after hresetn";
    stage_pass(0);
    host_post(0, GAP_NONE);
    start_pass(0, 1'b1, -1);
    wait_all_results();

    step = "clk-domain accesses from the first hclk cycle after rst_n";
    accesses_after_rst_n(0, 1);
    step = "clk-domain accesses one hclk cycle later after rst_n";
    accesses_after_rst_n(1, 1);

    step = "pass after rst_n, its first word offered since the release";
    clear_reset_seen();
    stage_pass(1);
    start_pass(1, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // hresetn falls offset ns after the START of pass p is put on the bus. The pass must be queued with the
  // descriptor as written, or not at all, and the staging registers must read 0 after the reset.
  task automatic cut_start(input int p, input real offset, output bit queued, output bit cut);
    logic [31:0] status;
    realtime fall;
    bit sampled;
    int id;
    step = $sformatf("hresetn %0.3f ns into the START of pass %0d", offset, p);
    stage_pass(p);

    // host_ready may rise as soon as the pass is queued, so its words are owed from the START on
    words_started = words_started + 3 * pass_count(p);
    id = ahb_post(ADDR_CTRL, 1'b1, 32'h1, EXPECT_OKAY);
    wait (ahb_issued_of[id % RING]);
    #(ahb_issue_time_of[id % RING] + offset - $realtime);
    fall = $realtime;
    sampled = fall > ahb_issue_time_of[id % RING] + hclk_period;
    pulse_hresetn(4.0 * hclk_period + 0.3 * clk_period);
    ahb_wait(id);
    cut = ahb_aborted_of[id % RING];

    // first accesses after the reset
    for (int n = 0; n < 24; n++)
      post_check(staging_addr(n), 32'hFFFF_FFFF, 32'h0);
    read_reg(ADDR_STATUS, status);
    if (status[31:3] !== 29'(status_value(1'b0, 0, 1'b0, 0, passes_since_reset) >> 3)
        || (status[2:0] !== 3'b000 && status[2:0] !== 3'b011))
      fail($sformatf("STATUS after hresetn: %08h, expected %08h or %08h", status,
                     status_value(1'b0, 0, 1'b0, 0, passes_since_reset),
                     status_value(1'b1, 1, 1'b0, 0, passes_since_reset)));
    queued = status[2:0] === 3'b011;

    if (queued) begin
      if (!sampled)
        fail($sformatf("pass %0d queued, though hresetn fell before its START was sampled", p));
      result_pass_of[results_started % SLOTS] = p;
      results_started = results_started + 1;
      host_post(p, GAP_NONE);
      wait_all_results();
    end else begin
      if (!cut)
        fail($sformatf("the START of pass %0d ended OKAY before hresetn fell, but nothing was queued", p));
      words_started = words_started - 3 * pass_count(p);
      repeat (64) begin
        @(posedge clk);
        if (host_ready !== 1'b0 || res_valid !== 1'b0)
          fail($sformatf("host_ready %b, res_valid %b with no pass queued after a dropped START", host_ready,
                         res_valid));
      end
    end
  endtask

  // hresetn swept over a whole START in small steps, from the address phase to half an hclk cycle after the
  // transfer ends, with a fresh pass at each cut
  task automatic run_hresetn_start_sweep();
    real length;
    real offset;
    real first_queued;
    real last_dropped;
    int cuts;
    int queued;
    int ended;
    int id;
    bit taken;
    bit cut;
    load_microcode();
    ready_mode = READY_ALWAYS;
    cuts = pass_total - 2;

    step = "START without a cut";
    stage_pass(0);
    host_post(0, GAP_NONE);
    id = ahb_posted;
    start_pass(0, 1'b1, -1);
    length = ahb_done_time_of[id % RING] - ahb_issue_time_of[id % RING];
    wait_all_results();

    queued = 0;
    ended = 0;
    first_queued = 1.0e9;
    last_dropped = -1.0;
    for (int n = 0; n < cuts; n++) begin
      /* verilator unroll_disable */
      offset = (real'(n) + 0.5) * (length + hclk_period / 2.0) / real'(cuts) + 0.007 * real'(n);
      cut_start(1 + n, offset, taken, cut);
      queued = queued + int'(taken);
      ended = ended + int'(!cut);
      if (taken && offset < first_queued)
        first_queued = offset;
      if (!taken && offset > last_dropped)
        last_dropped = offset;
    end
    step = "after the hresetn sweep";
    $display("hresetn cut a START of %0.2f ns at %0d points, %0d of them after it ended", length, cuts, ended);
    $display("%0d cuts queued their pass, the last drop at %0.3f ns and the first queued pass at %0.3f ns", queued,
             last_dropped, first_queued);

    // the request is raised at a fixed hclk edge after the address phase, so every cut before it drops the
    // pass and every cut after it queues the pass
    if (queued == 0 || queued == cuts)
      fail($sformatf("%0d of %0d cuts queued their pass, so the sweep did not cover both outcomes", queued, cuts));
    if (last_dropped > first_queued)
      fail($sformatf("a cut at %0.3f ns dropped its pass, after a cut at %0.3f ns had queued one", last_dropped,
                     first_queued));

    stage_pass(pass_total - 1);
    host_post(pass_total - 1, GAP_NONE);
    start_pass(pass_total - 1, 1'b1, -1);
    finish_run(1'b0);
  endtask

  // a comma-separated plusarg value
  function automatic string_list split_list(input string text);
    string_list parts;
    int first;
    first = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text.getc(n) == ",") begin
        parts.push_back(text.substr(first, n - 1));
        first = n + 1;
      end
    end
    return parts;
  endfunction

  function automatic string pick(input string_list values, input int n);
    return values[values.size() == 1 ? 0 : n];
  endfunction

  // microcode image and PROG value from <base>.hex and <base>.prog
  task automatic load_kernel(input string base);
    for (int n = 0; n < 256; n++)
      ucode_image[n] = '0;
    prog_image[0] = '0;
    $readmemh({base, ".hex"}, ucode_image);
    $readmemh({base, ".prog"}, prog_image);
    prog_value = prog_image[0];
    prog_end = int'(prog_value[23:16]);
    if (prog_value === '0 || prog_value[7:0] > prog_value[15:8] || prog_value[15:8] > prog_value[23:16]) begin
      $display("error: %s.prog holds no valid PROG value (%08h)", base, prog_value);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // vectors of the scenario test_name
  // A case file with bit 80 of its header set runs its own microcode, which lies beside it.
  task automatic load_case();
    for (int n = 0; n < VECTOR_DEPTH; n++)
      vectors[n] = '0;
    $readmemh($sformatf("tests/cases/%s.hex", test_name), vectors);
    pass_total = int'(vectors[0][31:0]);
    pool_records = int'(vectors[0][63:32]);
    pool_base = 1 + PASS_WORDS * pass_total;
    if (vectors[0][127:96] !== 32'h4650_4331 || pass_total == 0 || pass_total > 64 || pool_records == 0
        || pool_base + 3 * pool_records > VECTOR_DEPTH) begin
      $display("error: tests/cases/%s.hex is missing or not a case file", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (int'(vectors[0][79:64]) != RESULT_WORDS) begin
      $display("error: tests/cases/%s.hex has %0d result words per pass, the bench expects %0d", test_name,
               int'(vectors[0][79:64]), RESULT_WORDS);
      $display("BENCH FAIL");
      $finish;
    end
    if (vectors[0][80])
      load_kernel($sformatf("tests/cases/%s_ucode", test_name));
    else
      load_kernel("microcode/kernel");
    cache_passes();
  endtask

  // One run holds one or more scenarios, named in +test. +seed and +hclk_phase_ps give one value for all
  // of them or one value each.
  initial begin
    string_list tests;
    string_list seeds;
    string_list phases;
    string text;
    int failed_before;
    int clk_ps;
    int hclk_ps;
    text = "workload";
    void'($value$plusargs("test=%s", text));
    tests = split_list(text);
    text = "1";
    void'($value$plusargs("seed=%s", text));
    seeds = split_list(text);
    text = "370";
    void'($value$plusargs("hclk_phase_ps=%s", text));
    phases = split_list(text);
    if ((seeds.size() != 1 && seeds.size() != tests.size()) || (phases.size() != 1 && phases.size() != tests.size())) begin
      $display("error: +seed and +hclk_phase_ps need one value or one for each of the %0d scenarios", tests.size());
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;

    // clk below its target period, for the run with clk slower than hclk
    if ($value$plusargs("clk_ps=%d", clk_ps))
      clk_period = real'(clk_ps) / 1000.0;
    hclk_ps = 2500;
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    hclk_period = real'(hclk_ps) / 1000.0;
    hclk_phase = real'(pick(phases, 0).atoi()) / 1000.0;
    void'($urandom(pick(seeds, 0).atoi()));
    void'($value$plusargs("cycles=%d", cycle_limit));

    test_name = tests[0];
    load_case();
    $display("test %s: %0d passes, PROG %08h, clk %0.3f ns, hclk %0.3f ns at %0.3f ns", test_name, pass_total,
             prog_value, clk_period, hclk_period, hclk_phase);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = !clk;
      end
      // Each hclk edge is placed from hclk_phase and not from the edge before, because a half period such as
      // 1.4165 ns is rounded to the picosecond at every delay and the edges would drift from hclk_edges_between.
      begin
        longint half;
        half = 1;
        forever begin
          #(hclk_phase + real'(half) * hclk_period / 2.0 - $realtime);
          hclk = !hclk;
          half = half + 1;
          if (!hclk && hclk_stretch > 0.0) begin
            hclk_phase = hclk_phase + hclk_stretch;
            hclk_stretch = 0.0;
          end
        end
      end
    join_none

    power_on();
    foreach (tests[n]) begin
      /* verilator unroll_disable */
      if (n > 0)
        restart(tests[n], pick(seeds, n).atoi(), real'(pick(phases, n).atoi()) / 1000.0);
      failed_before = errors;
      clear_power_on_status();
      case (test_name)
        "workload": run_workload();
        "host_gaps": run_gaps();
        "back_to_back": run_back_to_back();
        "reset_clk": run_reset_clk();
        "reset_ahb": run_reset_ahb();
        "backpressure": run_backpressure();
        "values": run_sequence(READY_RANDOM, GAP_WORD_2);
        "ahb_errors": run_ahb_errors();
        "mixed": run_mixed();
        "slow_clk": run_slow_clk();
        "no_epilogue": run_no_epilogue();
        "reset_clk_ahb_abort": run_reset_clk_ahb_abort();
        "kernel_bubbles": run_kernel_bubbles();
        "start_after_reset_clk": run_start_after_reset_clk();
        "start_queue_full": run_start_queue_full();
        "ahb_first_cycle_after_reset": run_ahb_first_cycle_after_reset();
        "hresetn_start_sweep": run_hresetn_start_sweep();
        "custom_kernel": run_sequence(READY_RANDOM, GAP_WORD_2);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (tests.size() > 1)
        $display("scenario %s: %s", test_name, errors == failed_before ? "passed" : $sformatf("%0d errors", errors - failed_before));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

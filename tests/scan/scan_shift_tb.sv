// Scan shift bench for a netlist with inserted chains; the runner generates the DUT and flop lists
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxChains = 16;
  localparam int MaxCycles = 16384;

  // Shift at 100 MHz with test_mode and scan_en held high
  logic                 clock = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [MaxChains-1:0] scan_in = '0;
  wire  [MaxChains-1:0] scan_out;

  `include "scan_dut.svh"

  logic [MaxChains-1:0] pattern [MaxCycles];
  string pattern_path = "";
  string result_path = "";
  int    cycles = 0;
  int    result;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("result=%s", result_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR +pattern, +result and +cycles are needed");
      $finish;
    end
    if (cycles > MaxCycles) begin
      $display("SCAN ERROR %0d cycles, at most %0d", cycles, MaxCycles);
      $finish;
    end
    $readmemb(pattern_path, pattern);
    result = $fopen(result_path, "w");

    // scan_in changes 4 ns before each rising edge, scan_out is read 4 ns after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      scan_in = pattern[cycle];
      #4;
      clock = 1'b1;
      #4;
      $fdisplay(result, "%b", scan_out);
      #1;
      clock = 1'b0;
    end

    // Each chain flop's output after the last edge
    `include "scan_peek.svh"
    $fdisplay(result, "end");
    $fclose(result);
    $finish;
  end

endmodule

// Reset-sweep bench of forcepipe_dual: rst_n at every clk edge of a running pass, from the edge that takes its
// first host word to eight edges after the one that takes its last result word, each cut followed by
// STATUS and the same pass whole, checked against the model (body in tb/reset_sweep.svh).
module forcepipe_dual_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam string CASES = "tests/cases/dual";
  localparam string KERNEL = "microcode/kernel_dual";
  localparam logic [31:0] ID_VALUE = 32'h4650_0101;

`include "tb/reset_sweep.svh"

  // The slave is alone on its bus, so HREADY is its own HREADYOUT
  forcepipe_dual dut (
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
    .res_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

endmodule

// Two short scan chains in the netlist format that OpenROAD writes, for the scan shift check
module scan_shift_case (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire zero;
 wire in_buffered;
 wire \flop[0]_q ;
 wire \flop[1]_q ;
 wire \flop[2]_q ;
 wire flop_3_q;
 wire flop_4_q;

 TIELOx1_ASAP7_75t_R tie (.L(zero));
 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(in_buffered));
 SDFHx1_ASAP7_75t_R \flop[0]$_DFF_P_  (.CLK(clk),
    .QN(\flop[0]_q ),
    .D(zero),
    .SE(scan_en),
    .SI(in_buffered));
 SDFHx1_ASAP7_75t_L \flop[1]$_DFF_P_  (.CLK(clk),
    .QN(\flop[1]_q ),
    .D(zero),
    .SE(scan_en),
    .SI(\flop[0]_q ));
 SDFHx1_ASAP7_75t_R \flop[2]$_DFF_P_  (.CLK(clk),
    .QN(\flop[2]_q ),
    .D(\flop[0]_q ),
    .SE(scan_en),
    .SI(\flop[1]_q ));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk),
    .QN(flop_3_q),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL flop_4 (.CLK(clk),
    .QN(flop_4_q),
    .D(flop_3_q),
    .SE(scan_en),
    .SI(flop_3_q));
 BUFx2_ASAP7_75t_R output_buffer (.A(flop_4_q),
    .Y(scan_out[1]));
 assign scan_out[0] = \flop[2]_q ;
endmodule

// Top netlist whose u_tile_5 links the one-lane tile, which the tile instance check must catch
module forcepipe_dual (clk,
    rst_n);
 input clk;
 input rst_n;

 wire \column_reset[1] ;
 wire \column_reset[2] ;

 DFFHQNx1_ASAP7_75t_R \u_spine_1.reset_q$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(\column_reset[1] ));
 DFFHQNx1_ASAP7_75t_R \u_spine_2.reset_q$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(\column_reset[2] ));
 tile_dual u_tile_0 (.clk(clk),
    .rst_n(\column_reset[1] ));
 tile_dual u_tile_1 (.clk(clk),
    .rst_n(\column_reset[1] ));
 tile_dual u_tile_2 (.clk(clk),
    .rst_n(\column_reset[2] ));
 tile_dual u_tile_3 (.clk(clk),
    .rst_n(\column_reset[2] ));
 tile_dual u_tile_4 (.clk(clk),
    .rst_n(\column_reset[1] ));
 tile u_tile_5 (.clk(clk),
    .rst_n(\column_reset[1] ));
 tile_dual u_tile_6 (.clk(clk),
    .rst_n(\column_reset[2] ));
 tile_dual u_tile_7 (.clk(clk),
    .rst_n(\column_reset[2] ));
endmodule

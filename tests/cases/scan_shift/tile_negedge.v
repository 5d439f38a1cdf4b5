// Small boldo_tile netlist with a falling-edge scan flop in chain 0
module boldo_tile (act_valid,
    clk,
    out_select,
    out_valid,
    rst_n,
    scan_en,
    wgt_first,
    wgt_half,
    wgt_last,
    act_data,
    out_data,
    out_word,
    scan_in,
    scan_out,
    wgt_block,
    wgt_data,
    wgt_param,
    wgt_word);
 input act_valid;
 input clk;
 input out_select;
 output out_valid;
 input rst_n;
 input scan_en;
 input wgt_first;
 input wgt_half;
 input wgt_last;
 input [31:0] act_data;
 output [31:0] out_data;
 input [2:0] out_word;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [2:0] wgt_block;
 input [127:0] wgt_data;
 input [63:0] wgt_param;
 input [2:0] wgt_word;

 wire clk_leaf;
 wire gated_clk;
 wire gate_enable;
 wire chain_in;
 wire \acc_q[0] ;
 wire \acc_q[1] ;
 wire acc_q1_n;
 wire \acc_q[2] ;
 wire \hold_q[0] ;
 wire \hold_q[1] ;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_enable));
 ICGx1_ASAP7_75t_R \column[0].u_column/u_gate/gate  (.CLK(clk_leaf),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L input_buffer (.A(scan_in[0]),
    .Y(chain_in));
 SDFHx1_ASAP7_75t_L \column[0].u_column/acc_q[0]$_SDFF_PN0_  (.CLK(clk_leaf),
    .D(act_data[0]),
    .QN(\acc_q[0] ),
    .SE(scan_en),
    .SI(chain_in));
 SDFLx1_ASAP7_75t_L \column[0].u_column/acc_q[1]$_SDFF_PN0_  (.CLK(gated_clk),
    .D(act_data[1]),
    .QN(\acc_q[1] ),
    .SE(scan_en),
    .SI(\acc_q[0] ));
 INVx1_ASAP7_75t_SL chain_inverter (.A(\acc_q[1] ),
    .Y(acc_q1_n));
 SDFHx2_ASAP7_75t_R \column[0].u_column/acc_q[2]$_SDFF_PN0_  (.CLK(clk_leaf),
    .D(act_data[2]),
    .QN(\acc_q[2] ),
    .SE(scan_en),
    .SI(acc_q1_n));
 BUFx2_ASAP7_75t_L output_buffer_0 (.A(\acc_q[2] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \hold_q[0]$_SDFFE_PN0P_  (.CLK(clk_leaf),
    .D(act_data[3]),
    .QN(\hold_q[0] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \hold_q[1]$_SDFFE_PN0P_  (.CLK(clk_leaf),
    .D(act_data[4]),
    .QN(\hold_q[1] ),
    .SE(scan_en),
    .SI(\hold_q[0] ));
 BUFx2_ASAP7_75t_L output_buffer_1 (.A(\hold_q[1] ),
    .Y(scan_out[1]));
endmodule

// Small boldo_sce netlist: eight tiles, one top flop ahead of each tile chain, two reg_clk flops on chain 16
module boldo_sce (clk,
    rst_n,
    nbr_valid,
    nbr_ready,
    nbr_data,
    ld_valid,
    ld_ready,
    ld_type,
    ld_data,
    res_valid,
    res_ready,
    res_data,
    reg_clk,
    reg_rst_n,
    reg_req,
    reg_ack,
    reg_write,
    reg_addr,
    reg_wdata,
    reg_rdata,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input nbr_valid;
 output nbr_ready;
 input [255:0] nbr_data;
 input ld_valid;
 output ld_ready;
 input [1:0] ld_type;
 input [255:0] ld_data;
 output res_valid;
 input res_ready;
 output [255:0] res_data;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 output reg_ack;
 input reg_write;
 input [7:0] reg_addr;
 input [31:0] reg_wdata;
 output [31:0] reg_rdata;
 input scan_en;
 input scan_mode;
 input [16:0] scan_in;
 output [16:0] scan_out;

 wire \tile_scan_in[0] ;
 wire \tile_scan_in[1] ;
 wire \tile_scan_in[2] ;
 wire \tile_scan_in[3] ;
 wire \tile_scan_in[4] ;
 wire \tile_scan_in[5] ;
 wire \tile_scan_in[6] ;
 wire \tile_scan_in[7] ;
 wire \tile_scan_in[8] ;
 wire \tile_scan_in[9] ;
 wire \tile_scan_in[10] ;
 wire \tile_scan_in[11] ;
 wire \tile_scan_in[12] ;
 wire \tile_scan_in[13] ;
 wire \tile_scan_in[14] ;
 wire \tile_scan_in[15] ;
 wire reset_tie;
 wire \u_core_reset/sync1_q ;
 wire \u_reg_reset/sync1_q ;
 wire \u_reg_port/u_request_sync/stage1_q ;
 wire \u_reg_port/u_answer_sync/stage1_q ;
 wire \u_reg_port/ack_q ;

 TIEHIx1_ASAP7_75t_R reset_tie_cell (.H(reset_tie));
 boldo_tile u_tile_0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[1] ,
    \tile_scan_in[0] }),
    .scan_out({scan_out[1],
    scan_out[0]}));
 boldo_tile u_tile_1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[3] ,
    \tile_scan_in[2] }),
    .scan_out({scan_out[3],
    scan_out[2]}));
 boldo_tile u_tile_2 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[5] ,
    \tile_scan_in[4] }),
    .scan_out({scan_out[5],
    scan_out[4]}));
 boldo_tile u_tile_3 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[7] ,
    \tile_scan_in[6] }),
    .scan_out({scan_out[7],
    scan_out[6]}));
 boldo_tile u_tile_4 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[9] ,
    \tile_scan_in[8] }),
    .scan_out({scan_out[9],
    scan_out[8]}));
 boldo_tile u_tile_5 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[11] ,
    \tile_scan_in[10] }),
    .scan_out({scan_out[11],
    scan_out[10]}));
 boldo_tile u_tile_6 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[13] ,
    \tile_scan_in[12] }),
    .scan_out({scan_out[13],
    scan_out[12]}));
 boldo_tile u_tile_7 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\tile_scan_in[15] ,
    \tile_scan_in[14] }),
    .scan_out({scan_out[15],
    scan_out[14]}));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[0]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[0]),
    .QN(\tile_scan_in[0] ),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[1]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[1]),
    .QN(\tile_scan_in[1] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[2]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[2]),
    .QN(\tile_scan_in[2] ),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[3]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[3]),
    .QN(\tile_scan_in[3] ),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[4]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[4]),
    .QN(\tile_scan_in[4] ),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[5]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[5]),
    .QN(\tile_scan_in[5] ),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[6]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[6]),
    .QN(\tile_scan_in[6] ),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[7]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[7]),
    .QN(\tile_scan_in[7] ),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[8]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[8]),
    .QN(\tile_scan_in[8] ),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[9]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[9]),
    .QN(\tile_scan_in[9] ),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[10]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[10]),
    .QN(\tile_scan_in[10] ),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[11]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[11]),
    .QN(\tile_scan_in[11] ),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[12]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[12]),
    .QN(\tile_scan_in[12] ),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[13]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[13]),
    .QN(\tile_scan_in[13] ),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[14]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[14]),
    .QN(\tile_scan_in[14] ),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L \u_spine/stage_q[15]$_SDFF_PN0_  (.CLK(clk),
    .D(ld_data[15]),
    .QN(\tile_scan_in[15] ),
    .SE(scan_en),
    .SI(scan_in[15]));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset/sync1_q$_DFF_PN0_  (.CLK(clk),
    .D(reset_tie),
    .QN(\u_core_reset/sync1_q ),
    .RESETN(rst_n),
    .SETN(reset_tie));
 DFFASRHQNx1_ASAP7_75t_L \u_reg_reset/sync1_q$_DFF_PN0_  (.CLK(reg_clk),
    .D(reset_tie),
    .QN(\u_reg_reset/sync1_q ),
    .RESETN(reg_rst_n),
    .SETN(reset_tie));
 DFFHQNx1_ASAP7_75t_L \u_reg_port/u_request_sync/stage1_q$_DFF_P_  (.CLK(clk),
    .D(reg_req),
    .QN(\u_reg_port/u_request_sync/stage1_q ));
 DFFHQNx1_ASAP7_75t_L \u_reg_port/u_answer_sync/stage1_q$_DFF_P_  (.CLK(reg_clk),
    .D(reg_write),
    .QN(\u_reg_port/u_answer_sync/stage1_q ));
 SDFHx1_ASAP7_75t_L \u_reg_port/ack_q$_SDFF_PN0_  (.CLK(reg_clk),
    .D(reg_req),
    .QN(\u_reg_port/ack_q ),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_L \u_reg_port/rdata_q[0]$_SDFF_PN0_  (.CLK(reg_clk),
    .D(reg_write),
    .QN(scan_out[16]),
    .SE(scan_en),
    .SI(\u_reg_port/ack_q ));
endmodule

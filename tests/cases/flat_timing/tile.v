// Small boldo_tile netlist: a clock buffer and two flops from act_valid to out_valid
module boldo_tile (clk,
    act_valid,
    out_valid);
 input clk;
 input act_valid;
 output out_valid;

 wire clk_leaf;
 wire stage;

 BUFx4_ASAP7_75t_R clk_buffer (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk_leaf),
    .D(act_valid),
    .QN(stage));
 DFFHQNx1_ASAP7_75t_R out_q (.CLK(clk_leaf),
    .D(stage),
    .QN(out_valid));
endmodule

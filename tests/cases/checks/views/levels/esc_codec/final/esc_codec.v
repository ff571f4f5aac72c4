module esc_codec (clk,
    d_in,
    spare_in,
    q_out);
 input clk;
 input d_in;
 input spare_in;
 output [0:0] q_out;

 wire _0_;

 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(d_in),
    .QN(_0_));
 INVx1_ASAP7_75t_L u_out (.A(_0_),
    .Y(q_out[0]));
endmodule

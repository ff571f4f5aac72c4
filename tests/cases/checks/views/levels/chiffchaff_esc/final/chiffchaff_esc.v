module chiffchaff_esc (clk,
    host_in,
    host_out);
 input clk;
 input host_in;
 output host_out;

 wire _0_;

 esc_codec u_codec0 (.clk(clk),
    .d_in(host_in),
    .q_out({_0_}));
 BUFx2_ASAP7_75t_L u_out (.A(_0_),
    .Y(host_out));
endmodule

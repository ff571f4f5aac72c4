module esc_codec(clk, ing_data, chan_tx0_data);
  input clk;
  input [1:0] ing_data;
  output [1:0] chan_tx0_data;
  wire \u_ingress._0_ ;
  wire \u_ingress._1_ ;
  DFFHQNx1_ASAP7_75t_L \u_ingress.word[0]$_DFF_P_  (
    .QN(\u_ingress._0_ ),
    .CLK(clk),
    .D(ing_data[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.word[1]$_DFF_P_  (
    .QN(\u_ingress._1_ ),
    .CLK(clk),
    .D(ing_data[1])
  );
  INVx1_ASAP7_75t_L _0_ (
    .Y(chan_tx0_data[0]),
    .A(\u_ingress._0_ )
  );
  INVx1_ASAP7_75t_L \gen_tx_port[0].u_port._1_  (
    .Y(chan_tx0_data[1]),
    .A(\u_ingress._1_ )
  );
endmodule

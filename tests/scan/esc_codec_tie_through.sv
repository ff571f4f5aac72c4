// Partition stand-in for the top's scan test, passing each chain straight from scan_in to scan_out.
module esc_codec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [63:0]  ing_data,
  input  logic         ing_first,
  input  logic         ing_last,
  output logic         ing_credit,
  output logic         ing_credit_init,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [63:0]  egr_data,
  output logic         egr_first,
  output logic         egr_last,
  output logic         chan_tx0_valid,
  input  logic         chan_tx0_ready,
  output logic [31:0]  chan_tx0_data,
  output logic         chan_tx0_first,
  output logic         chan_tx0_last,
  output logic         chan_tx1_valid,
  input  logic         chan_tx1_ready,
  output logic [31:0]  chan_tx1_data,
  output logic         chan_tx1_first,
  output logic         chan_tx1_last,
  output logic         chan_tx2_valid,
  input  logic         chan_tx2_ready,
  output logic [31:0]  chan_tx2_data,
  output logic         chan_tx2_first,
  output logic         chan_tx2_last,
  output logic         chan_tx3_valid,
  input  logic         chan_tx3_ready,
  output logic [31:0]  chan_tx3_data,
  output logic         chan_tx3_first,
  output logic         chan_tx3_last,
  input  logic         chan_rx0_valid,
  output logic         chan_rx0_ready,
  input  logic [31:0]  chan_rx0_data,
  input  logic         chan_rx0_first,
  input  logic         chan_rx0_last,
  input  logic         chan_rx1_valid,
  output logic         chan_rx1_ready,
  input  logic [31:0]  chan_rx1_data,
  input  logic         chan_rx1_first,
  input  logic         chan_rx1_last,
  input  logic         chan_rx2_valid,
  output logic         chan_rx2_ready,
  input  logic [31:0]  chan_rx2_data,
  input  logic         chan_rx2_first,
  input  logic         chan_rx2_last,
  input  logic         chan_rx3_valid,
  output logic         chan_rx3_ready,
  input  logic [31:0]  chan_rx3_data,
  input  logic         chan_rx3_first,
  input  logic         chan_rx3_last
);

  assign scan_out = scan_in;

  assign ing_ready = '0;
  assign ing_credit = '0;
  assign ing_credit_init = '0;
  assign egr_valid = '0;
  assign egr_data = '0;
  assign egr_first = '0;
  assign egr_last = '0;
  assign chan_tx0_valid = '0;
  assign chan_tx0_data = '0;
  assign chan_tx0_first = '0;
  assign chan_tx0_last = '0;
  assign chan_tx1_valid = '0;
  assign chan_tx1_data = '0;
  assign chan_tx1_first = '0;
  assign chan_tx1_last = '0;
  assign chan_tx2_valid = '0;
  assign chan_tx2_data = '0;
  assign chan_tx2_first = '0;
  assign chan_tx2_last = '0;
  assign chan_tx3_valid = '0;
  assign chan_tx3_data = '0;
  assign chan_tx3_first = '0;
  assign chan_tx3_last = '0;
  assign chan_rx0_ready = '0;
  assign chan_rx1_ready = '0;
  assign chan_rx2_ready = '0;
  assign chan_rx3_ready = '0;

endmodule

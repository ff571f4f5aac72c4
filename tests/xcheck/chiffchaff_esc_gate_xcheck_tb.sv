// Four-state check of the top netlist: control outputs at their reset levels, then known after release.
`timescale 1ns / 1ps
module chiffchaff_esc_gate_xcheck_tb;

  localparam int CHANNELS = 16;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         host_in_ready;
  logic [3:0]   host_in_credit;
  logic         host_in_credit_init;
  logic         host_out_valid;
  logic [127:0] host_out_data;
  logic         host_out_first;
  logic         host_out_last;
  logic [CHANNELS-1:0] tx_valid;
  logic [31:0]         tx_data [CHANNELS];
  logic [CHANNELS-1:0] tx_first;
  logic [CHANNELS-1:0] tx_last;
  logic [CHANNELS-1:0] rx_ready;
  int           errors = 0;
  bit           reported [string];

  always #0.476 clk = ~clk;

  // DEVICE UNDER TEST
  // Every input sits at its idle level from time 0, while the state starts unknown.
  chiffchaff_esc dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (),
    .host_in_valid       (1'b0),
    .host_in_ready       (host_in_ready),
    .host_in_data        (128'd0),
    .host_in_first       (1'b0),
    .host_in_last        (1'b0),
    .host_in_credit      (host_in_credit),
    .host_in_credit_init (host_in_credit_init),
    .host_out_valid      (host_out_valid),
    .host_out_ready      (1'b1),
    .host_out_data       (host_out_data),
    .host_out_first      (host_out_first),
    .host_out_last       (host_out_last),
    .chan_tx0_valid (tx_valid[0]),
    .chan_tx0_ready (1'b1),
    .chan_tx0_data  (tx_data[0]),
    .chan_tx0_first (tx_first[0]),
    .chan_tx0_last  (tx_last[0]),
    .chan_rx0_valid (1'b0),
    .chan_rx0_ready (rx_ready[0]),
    .chan_rx0_data  (32'd0),
    .chan_rx0_first (1'b0),
    .chan_rx0_last  (1'b0),
    .chan_tx1_valid (tx_valid[1]),
    .chan_tx1_ready (1'b1),
    .chan_tx1_data  (tx_data[1]),
    .chan_tx1_first (tx_first[1]),
    .chan_tx1_last  (tx_last[1]),
    .chan_rx1_valid (1'b0),
    .chan_rx1_ready (rx_ready[1]),
    .chan_rx1_data  (32'd0),
    .chan_rx1_first (1'b0),
    .chan_rx1_last  (1'b0),
    .chan_tx2_valid (tx_valid[2]),
    .chan_tx2_ready (1'b1),
    .chan_tx2_data  (tx_data[2]),
    .chan_tx2_first (tx_first[2]),
    .chan_tx2_last  (tx_last[2]),
    .chan_rx2_valid (1'b0),
    .chan_rx2_ready (rx_ready[2]),
    .chan_rx2_data  (32'd0),
    .chan_rx2_first (1'b0),
    .chan_rx2_last  (1'b0),
    .chan_tx3_valid (tx_valid[3]),
    .chan_tx3_ready (1'b1),
    .chan_tx3_data  (tx_data[3]),
    .chan_tx3_first (tx_first[3]),
    .chan_tx3_last  (tx_last[3]),
    .chan_rx3_valid (1'b0),
    .chan_rx3_ready (rx_ready[3]),
    .chan_rx3_data  (32'd0),
    .chan_rx3_first (1'b0),
    .chan_rx3_last  (1'b0),
    .chan_tx4_valid (tx_valid[4]),
    .chan_tx4_ready (1'b1),
    .chan_tx4_data  (tx_data[4]),
    .chan_tx4_first (tx_first[4]),
    .chan_tx4_last  (tx_last[4]),
    .chan_rx4_valid (1'b0),
    .chan_rx4_ready (rx_ready[4]),
    .chan_rx4_data  (32'd0),
    .chan_rx4_first (1'b0),
    .chan_rx4_last  (1'b0),
    .chan_tx5_valid (tx_valid[5]),
    .chan_tx5_ready (1'b1),
    .chan_tx5_data  (tx_data[5]),
    .chan_tx5_first (tx_first[5]),
    .chan_tx5_last  (tx_last[5]),
    .chan_rx5_valid (1'b0),
    .chan_rx5_ready (rx_ready[5]),
    .chan_rx5_data  (32'd0),
    .chan_rx5_first (1'b0),
    .chan_rx5_last  (1'b0),
    .chan_tx6_valid (tx_valid[6]),
    .chan_tx6_ready (1'b1),
    .chan_tx6_data  (tx_data[6]),
    .chan_tx6_first (tx_first[6]),
    .chan_tx6_last  (tx_last[6]),
    .chan_rx6_valid (1'b0),
    .chan_rx6_ready (rx_ready[6]),
    .chan_rx6_data  (32'd0),
    .chan_rx6_first (1'b0),
    .chan_rx6_last  (1'b0),
    .chan_tx7_valid (tx_valid[7]),
    .chan_tx7_ready (1'b1),
    .chan_tx7_data  (tx_data[7]),
    .chan_tx7_first (tx_first[7]),
    .chan_tx7_last  (tx_last[7]),
    .chan_rx7_valid (1'b0),
    .chan_rx7_ready (rx_ready[7]),
    .chan_rx7_data  (32'd0),
    .chan_rx7_first (1'b0),
    .chan_rx7_last  (1'b0),
    .chan_tx8_valid (tx_valid[8]),
    .chan_tx8_ready (1'b1),
    .chan_tx8_data  (tx_data[8]),
    .chan_tx8_first (tx_first[8]),
    .chan_tx8_last  (tx_last[8]),
    .chan_rx8_valid (1'b0),
    .chan_rx8_ready (rx_ready[8]),
    .chan_rx8_data  (32'd0),
    .chan_rx8_first (1'b0),
    .chan_rx8_last  (1'b0),
    .chan_tx9_valid (tx_valid[9]),
    .chan_tx9_ready (1'b1),
    .chan_tx9_data  (tx_data[9]),
    .chan_tx9_first (tx_first[9]),
    .chan_tx9_last  (tx_last[9]),
    .chan_rx9_valid (1'b0),
    .chan_rx9_ready (rx_ready[9]),
    .chan_rx9_data  (32'd0),
    .chan_rx9_first (1'b0),
    .chan_rx9_last  (1'b0),
    .chan_tx10_valid (tx_valid[10]),
    .chan_tx10_ready (1'b1),
    .chan_tx10_data  (tx_data[10]),
    .chan_tx10_first (tx_first[10]),
    .chan_tx10_last  (tx_last[10]),
    .chan_rx10_valid (1'b0),
    .chan_rx10_ready (rx_ready[10]),
    .chan_rx10_data  (32'd0),
    .chan_rx10_first (1'b0),
    .chan_rx10_last  (1'b0),
    .chan_tx11_valid (tx_valid[11]),
    .chan_tx11_ready (1'b1),
    .chan_tx11_data  (tx_data[11]),
    .chan_tx11_first (tx_first[11]),
    .chan_tx11_last  (tx_last[11]),
    .chan_rx11_valid (1'b0),
    .chan_rx11_ready (rx_ready[11]),
    .chan_rx11_data  (32'd0),
    .chan_rx11_first (1'b0),
    .chan_rx11_last  (1'b0),
    .chan_tx12_valid (tx_valid[12]),
    .chan_tx12_ready (1'b1),
    .chan_tx12_data  (tx_data[12]),
    .chan_tx12_first (tx_first[12]),
    .chan_tx12_last  (tx_last[12]),
    .chan_rx12_valid (1'b0),
    .chan_rx12_ready (rx_ready[12]),
    .chan_rx12_data  (32'd0),
    .chan_rx12_first (1'b0),
    .chan_rx12_last  (1'b0),
    .chan_tx13_valid (tx_valid[13]),
    .chan_tx13_ready (1'b1),
    .chan_tx13_data  (tx_data[13]),
    .chan_tx13_first (tx_first[13]),
    .chan_tx13_last  (tx_last[13]),
    .chan_rx13_valid (1'b0),
    .chan_rx13_ready (rx_ready[13]),
    .chan_rx13_data  (32'd0),
    .chan_rx13_first (1'b0),
    .chan_rx13_last  (1'b0),
    .chan_tx14_valid (tx_valid[14]),
    .chan_tx14_ready (1'b1),
    .chan_tx14_data  (tx_data[14]),
    .chan_tx14_first (tx_first[14]),
    .chan_tx14_last  (tx_last[14]),
    .chan_rx14_valid (1'b0),
    .chan_rx14_ready (rx_ready[14]),
    .chan_rx14_data  (32'd0),
    .chan_rx14_first (1'b0),
    .chan_rx14_last  (1'b0),
    .chan_tx15_valid (tx_valid[15]),
    .chan_tx15_ready (1'b1),
    .chan_tx15_data  (tx_data[15]),
    .chan_tx15_first (tx_first[15]),
    .chan_tx15_last  (tx_last[15]),
    .chan_rx15_valid (1'b0),
    .chan_rx15_ready (rx_ready[15]),
    .chan_rx15_data  (32'd0),
    .chan_rx15_first (1'b0),
    .chan_rx15_last  (1'b0)
  );

  // CHECKS
  // Each signal is reported at the first cycle it is wrong, and counted at every one. The scan
  // outputs come from flops without reset, so they are left out.
  task automatic expect_value(input logic value, input logic level, input string name, input int cycle);
    if (value !== level) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("cycle %0d: %s is %b in reset, %b expected", cycle, name, value, level);
      end
    end
  endtask

  task automatic expect_known(input logic [127:0] value, input string name, input int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("cycle %0d: %s is unknown", cycle, name);
      end
    end
  endtask

  task automatic check_reset_levels(input int cycle);
    expect_value(host_in_ready, 1'b0, "host_in_ready", cycle);
    expect_value(host_out_valid, 1'b0, "host_out_valid", cycle);
    expect_value(host_in_credit_init, 1'b1, "host_in_credit_init", cycle);
    for (int i = 0; i < 4; i++) begin
      expect_value(host_in_credit[i], 1'b0, $sformatf("host_in_credit[%0d]", i), cycle);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_value(tx_valid[c], 1'b0, $sformatf("chan_tx%0d_valid", c), cycle);
      expect_value(rx_ready[c], 1'b0, $sformatf("chan_rx%0d_ready", c), cycle);
    end
  endtask

  task automatic check_outputs(input int cycle);
    expect_known(host_in_ready, "host_in_ready", cycle);
    expect_known(host_in_credit, "host_in_credit", cycle);
    expect_known(host_in_credit_init, "host_in_credit_init", cycle);
    expect_known(host_out_valid, "host_out_valid", cycle);
    expect_known(host_out_first, "host_out_first", cycle);
    expect_known(host_out_last, "host_out_last", cycle);
    if (host_out_valid === 1'b1) begin
      expect_known(host_out_data, "host_out_data", cycle);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_known(tx_valid[c], $sformatf("chan_tx%0d_valid", c), cycle);
      expect_known(tx_first[c], $sformatf("chan_tx%0d_first", c), cycle);
      expect_known(tx_last[c], $sformatf("chan_tx%0d_last", c), cycle);
      expect_known(rx_ready[c], $sformatf("chan_rx%0d_ready", c), cycle);
      if (tx_valid[c] === 1'b1) begin
        expect_known(tx_data[c], $sformatf("chan_tx%0d_data", c), cycle);
      end
    end
  endtask

  // SEQUENCE
  // Outputs are sampled on the falling edge, half a cycle after the registers update.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_reset_levels(RESET_CYCLES);
    check_outputs(RESET_CYCLES);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(RESET_CYCLES + cycle);
    end
    if (errors == 0) begin
      $display("PASS chiffchaff_esc: control outputs at reset levels at cycle %0d and known to cycle %0d", RESET_CYCLES,
               RESET_CYCLES + CHECK_CYCLES);
    end else begin
      $display("FAIL chiffchaff_esc: %0d wrong samples on %0d signals", errors, reported.num());
    end
    $finish;
  end

endmodule

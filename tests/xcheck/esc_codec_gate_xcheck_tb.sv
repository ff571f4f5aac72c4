// Four-state check of the partition netlist: control outputs at their reset levels, then known after release.
`timescale 1ns / 1ps
module esc_codec_gate_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_ready;
  logic        ing_credit;
  logic        ing_credit_init;
  logic        egr_valid;
  logic [63:0] egr_data;
  logic        egr_first;
  logic        egr_last;
  logic [3:0]  tx_valid;
  logic [31:0] tx_data [4];
  logic [3:0]  tx_first;
  logic [3:0]  tx_last;
  logic [3:0]  rx_ready;
  int          errors = 0;
  bit          reported [string];

  always #0.476 clk = ~clk;

  // DEVICE UNDER TEST
  // Every input sits at its idle level from time 0, while the state starts unknown.
  esc_codec dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (),
    .ing_valid       (1'b0),
    .ing_ready       (ing_ready),
    .ing_data        (64'd0),
    .ing_first       (1'b0),
    .ing_last        (1'b0),
    .ing_credit      (ing_credit),
    .ing_credit_init (ing_credit_init),
    .egr_valid       (egr_valid),
    .egr_ready       (1'b1),
    .egr_data        (egr_data),
    .egr_first       (egr_first),
    .egr_last        (egr_last),
    .chan_tx0_valid  (tx_valid[0]),
    .chan_tx0_ready  (1'b1),
    .chan_tx0_data   (tx_data[0]),
    .chan_tx0_first  (tx_first[0]),
    .chan_tx0_last   (tx_last[0]),
    .chan_tx1_valid  (tx_valid[1]),
    .chan_tx1_ready  (1'b1),
    .chan_tx1_data   (tx_data[1]),
    .chan_tx1_first  (tx_first[1]),
    .chan_tx1_last   (tx_last[1]),
    .chan_tx2_valid  (tx_valid[2]),
    .chan_tx2_ready  (1'b1),
    .chan_tx2_data   (tx_data[2]),
    .chan_tx2_first  (tx_first[2]),
    .chan_tx2_last   (tx_last[2]),
    .chan_tx3_valid  (tx_valid[3]),
    .chan_tx3_ready  (1'b1),
    .chan_tx3_data   (tx_data[3]),
    .chan_tx3_first  (tx_first[3]),
    .chan_tx3_last   (tx_last[3]),
    .chan_rx0_valid  (1'b0),
    .chan_rx0_ready  (rx_ready[0]),
    .chan_rx0_data   (32'd0),
    .chan_rx0_first  (1'b0),
    .chan_rx0_last   (1'b0),
    .chan_rx1_valid  (1'b0),
    .chan_rx1_ready  (rx_ready[1]),
    .chan_rx1_data   (32'd0),
    .chan_rx1_first  (1'b0),
    .chan_rx1_last   (1'b0),
    .chan_rx2_valid  (1'b0),
    .chan_rx2_ready  (rx_ready[2]),
    .chan_rx2_data   (32'd0),
    .chan_rx2_first  (1'b0),
    .chan_rx2_last   (1'b0),
    .chan_rx3_valid  (1'b0),
    .chan_rx3_ready  (rx_ready[3]),
    .chan_rx3_data   (32'd0),
    .chan_rx3_first  (1'b0),
    .chan_rx3_last   (1'b0)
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

  task automatic expect_known(input logic [63:0] value, input string name, input int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("cycle %0d: %s is unknown", cycle, name);
      end
    end
  endtask

  task automatic check_reset_levels(input int cycle);
    expect_value(ing_ready, 1'b0, "ing_ready", cycle);
    expect_value(ing_credit, 1'b0, "ing_credit", cycle);
    expect_value(ing_credit_init, 1'b1, "ing_credit_init", cycle);
    expect_value(egr_valid, 1'b0, "egr_valid", cycle);
    for (int k = 0; k < 4; k++) begin
      expect_value(tx_valid[k], 1'b0, $sformatf("chan_tx%0d_valid", k), cycle);
      expect_value(rx_ready[k], 1'b0, $sformatf("chan_rx%0d_ready", k), cycle);
    end
  endtask

  task automatic check_outputs(input int cycle);
    expect_known(ing_ready, "ing_ready", cycle);
    expect_known(ing_credit, "ing_credit", cycle);
    expect_known(ing_credit_init, "ing_credit_init", cycle);
    expect_known(egr_valid, "egr_valid", cycle);
    expect_known(egr_first, "egr_first", cycle);
    expect_known(egr_last, "egr_last", cycle);
    if (egr_valid === 1'b1) begin
      expect_known(egr_data, "egr_data", cycle);
    end
    for (int k = 0; k < 4; k++) begin
      expect_known(tx_valid[k], $sformatf("chan_tx%0d_valid", k), cycle);
      expect_known(tx_first[k], $sformatf("chan_tx%0d_first", k), cycle);
      expect_known(tx_last[k], $sformatf("chan_tx%0d_last", k), cycle);
      expect_known(rx_ready[k], $sformatf("chan_rx%0d_ready", k), cycle);
      if (tx_valid[k] === 1'b1) begin
        expect_known(tx_data[k], $sformatf("chan_tx%0d_data", k), cycle);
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
      $display("PASS esc_codec: control outputs at reset levels at cycle %0d and known to cycle %0d", RESET_CYCLES,
               RESET_CYCLES + CHECK_CYCLES);
    end else begin
      $display("FAIL esc_codec: %0d wrong samples on %0d signals", errors, reported.num());
    end
    $finish;
  end

endmodule

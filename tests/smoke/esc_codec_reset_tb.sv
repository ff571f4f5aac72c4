// Reset smoke test: port levels in reset, start-up latency, drops and credits after reset.
`timescale 1ns / 1ps
module esc_codec_reset_tb;

  localparam int LANES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  // driven on the falling edge by the tasks below
  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [63:0] ing_data = '0;
  logic        ing_first = 1'b0;
  logic        ing_last = 1'b0;
  logic        ing_credit;
  logic        ing_credit_init;
  logic        egr_valid;
  logic [63:0] egr_data;
  logic        egr_first;
  logic        egr_last;
  logic [7:0]  scan_out;
  logic [3:0]  tx_valid;
  logic [3:0]  rx_ready;
  logic [31:0] tx_data [4];
  logic [3:0]  tx_first;
  logic [3:0]  tx_last;
  int          errors = 0;
  int          cycle = 0;

  always #0.476 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  esc_codec #(
    .LANES (LANES)
  ) dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .ing_valid (ing_valid), .ing_ready (ing_ready), .ing_data (ing_data),
    .ing_first (ing_first), .ing_last (ing_last),
    .ing_credit (ing_credit), .ing_credit_init (ing_credit_init),
    .egr_valid (egr_valid), .egr_ready (1'b1), .egr_data (egr_data),
    .egr_first (egr_first), .egr_last (egr_last),
    .chan_tx0_valid (tx_valid[0]), .chan_tx0_ready (1'b1), .chan_tx0_data (tx_data[0]),
    .chan_tx0_first (tx_first[0]), .chan_tx0_last (tx_last[0]),
    .chan_tx1_valid (tx_valid[1]), .chan_tx1_ready (1'b1), .chan_tx1_data (tx_data[1]),
    .chan_tx1_first (tx_first[1]), .chan_tx1_last (tx_last[1]),
    .chan_tx2_valid (tx_valid[2]), .chan_tx2_ready (1'b1), .chan_tx2_data (tx_data[2]),
    .chan_tx2_first (tx_first[2]), .chan_tx2_last (tx_last[2]),
    .chan_tx3_valid (tx_valid[3]), .chan_tx3_ready (1'b1), .chan_tx3_data (tx_data[3]),
    .chan_tx3_first (tx_first[3]), .chan_tx3_last (tx_last[3]),
    .chan_rx0_valid (1'b1), .chan_rx0_ready (rx_ready[0]), .chan_rx0_data (32'd0),
    .chan_rx0_first (1'b0), .chan_rx0_last (1'b0),
    .chan_rx1_valid (1'b0), .chan_rx1_ready (rx_ready[1]), .chan_rx1_data (32'd0),
    .chan_rx1_first (1'b0), .chan_rx1_last (1'b0),
    .chan_rx2_valid (1'b0), .chan_rx2_ready (rx_ready[2]), .chan_rx2_data (32'd0),
    .chan_rx2_first (1'b0), .chan_rx2_last (1'b0),
    .chan_rx3_valid (1'b0), .chan_rx3_ready (rx_ready[3]), .chan_rx3_data (32'd0),
    .chan_rx3_first (1'b0), .chan_rx3_last (1'b0)
  );

  // PORT LEVELS WHILE RESET IS LOW
  // The first edge that samples rst_n low still sees the outputs of the
  // cycle before, since every output comes from a flop.
  logic rst_n_seen = 1'b0;
  always @(posedge clk) rst_n_seen <= rst_n;

  always @(posedge clk) begin
    if (!rst_n && !rst_n_seen && cycle > 0) begin
      if (ing_ready || egr_valid || ing_credit || !ing_credit_init || tx_valid != 4'd0 || rx_ready != 4'd0) begin
        $display("ERROR cycle %0d: a port is active in reset: ing_ready %b egr_valid %b credit %b init %b tx %b rx %b",
                 cycle, ing_ready, egr_valid, ing_credit, ing_credit_init, tx_valid, rx_ready);
        errors++;
      end
    end
  end

  int credits = 0;
  always @(posedge clk) if (ing_credit) credits++;

  int responses = 0;
  always @(posedge clk) begin
    if (egr_valid) begin
      if (egr_first && egr_data[3:0] != 4'hB) begin
        $display("ERROR unexpected egress header %016x", egr_data);
        errors++;
      end
      if (egr_last) responses++;
    end
  end

  // The bench drives on the falling edge and counts transfers on the rising
  // edge, so it reads no port in the cycle where it changes.
  int moved = 0;
  always @(posedge clk) if (ing_valid && ing_ready) moved <= moved + 1;

  task automatic beat(input logic [63:0] data, input bit first, input bit last);
    int target;
    target = moved + 1;
    @(negedge clk);
    ing_valid = 1'b1;
    ing_data = data;
    ing_first = first;
    ing_last = last;
    wait (moved == target);
  endtask

  task automatic idle();
    @(negedge clk);
    ing_valid = 1'b0;
  endtask

  // Edges from the first that samples rst_n high to the first at which
  // ing_ready can accept.
  task automatic reset_and_measure(input int low_cycles);
    int edges;
    @(negedge clk);
    rst_n = 1'b0;
    ing_valid = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (!ing_ready);
    $display("first transfer at edge %0d after rst_n rose (edge 1 samples it high), credit_init %b",
             edges + 1, ing_credit_init);
    if (edges + 1 > 4) begin
      $display("ERROR start-up takes more than 4 cycles");
      errors++;
    end
    if (rx_ready != 4'hF) begin
      $display("ERROR chan_rx ready %b", rx_ready);
      errors++;
    end
  endtask

  initial begin
    reset_and_measure(8);

    // a segment of a page cut by reset is dropped with its credit
    for (int s = 3; s < 6; s++) begin
      beat({24'd0, 16'h0abc, 6'd0, 6'(s), 12'h001}, 1'b1, 1'b0);
      for (int w = 0; w < 32; w++) beat(64'(w), 1'b0, w == 31);
    end
    // an unknown type is dropped whole
    beat({60'd0, 4'h7}, 1'b1, 1'b0);
    beat(64'd1, 1'b0, 1'b1);
    // stray beats without _first are dropped
    beat(64'd2, 1'b0, 1'b0);
    // the flag word
    beat({60'd0, 4'h4}, 1'b1, 1'b1);
    idle();
    repeat (20) @(posedge clk);
    if (credits != 3) begin
      $display("ERROR %0d credits for 3 dropped segments", credits);
      errors++;
    end
    if (responses != 1) begin
      $display("ERROR %0d responses", responses);
      errors++;
    end

    // a second reset in the middle of traffic
    beat({24'd0, 16'h0abc, 6'd0, 6'd9, 12'h001}, 1'b1, 1'b0);
    for (int w = 0; w < 3; w++) beat(64'(w), 1'b0, 1'b0);
    reset_and_measure(8);

    if (errors == 0) $display("PASS esc_codec reset");
    else $display("FAIL esc_codec reset, %0d errors", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("FAIL timeout");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

`include "esc_bench_model.svh"

module esc_codec_tb;

  localparam int NINST = 1;
  localparam int HOST_BITS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int CLOSE_EDGES = 1;               // reset edges before the host ports are closed
  localparam int CHANNEL_CLOSE_EDGES = 1;       // ports close at the first edge
  localparam int READY_CYCLES = 4;
  localparam int RESPONSE_WAIT = 2;             // segment packets that leave between a read and its response
  localparam int PARITY_READ_OFFSET = 19;       // a cycle before the flag read that meets a copy's parity set

  `include "esc_bench_body.svh"

  // DESIGN
  esc_codec dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .ing_valid(host_valid),
    .ing_ready(host_ready),
    .ing_data(host_data),
    .ing_first(host_first),
    .ing_last(host_last),
    .ing_credit(host_credit[0]),
    .ing_credit_init(host_credit_init),
    .egr_valid(out_valid),
    .egr_ready(out_ready),
    .egr_data(out_data),
    .egr_first(out_first),
    .egr_last(out_last),
    `TB_CHANNEL(0),
    `TB_CHANNEL(1),
    `TB_CHANNEL(2),
    `TB_CHANNEL(3)
  );

  // RUNS
  task automatic run_level_test();
    fail($sformatf("no test named %s", test));
    finish_bench();
  endtask

  initial
    run_test();

endmodule

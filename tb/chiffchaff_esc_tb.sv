`timescale 1ns / 1ps

`include "esc_bench_model.svh"

module chiffchaff_esc_tb;

  localparam int NINST = 4;
  localparam int HOST_BITS = 128;
  localparam int RESET_CYCLES = 16;
  localparam int CLOSE_EDGES = 1;               // reset edges before the host ports are closed
  localparam int CHANNEL_CLOSE_EDGES = 4;       // the partitions take the reset through the spine's three-stage pipeline
  localparam int READY_CYCLES = 12;
  localparam int RESPONSE_WAIT = 3;             // the spine egress FIFO holds one more segment packet
  localparam int PARITY_READ_OFFSET = 17;       // a cycle before the flag read that meets a copy's parity set

  `include "esc_bench_body.svh"

  // DESIGN
  chiffchaff_esc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .host_in_valid(host_valid),
    .host_in_ready(host_ready),
    .host_in_data(host_data),
    .host_in_first(host_first),
    .host_in_last(host_last),
    .host_in_credit(host_credit),
    .host_in_credit_init(host_credit_init),
    .host_out_valid(out_valid),
    .host_out_ready(out_ready),
    .host_out_data(out_data),
    .host_out_first(out_first),
    .host_out_last(out_last),
    `TB_CHANNEL(0),
    `TB_CHANNEL(1),
    `TB_CHANNEL(2),
    `TB_CHANNEL(3),
    `TB_CHANNEL(4),
    `TB_CHANNEL(5),
    `TB_CHANNEL(6),
    `TB_CHANNEL(7),
    `TB_CHANNEL(8),
    `TB_CHANNEL(9),
    `TB_CHANNEL(10),
    `TB_CHANNEL(11),
    `TB_CHANNEL(12),
    `TB_CHANNEL(13),
    `TB_CHANNEL(14),
    `TB_CHANNEL(15)
  );

  // STEERING, CREDITS AND MERGE
  task automatic test_steering();
    tb_table_t rows;
    longint block_end;
    load_tables();

    // Configuration by instance field, then by broadcast
    for (int i = 0; i < NINST; i++) begin
      rows = library_table(i);
      queue_row_write(i, 7, 3, rows[64 * 3 +: 64] | {i[0], 63'b0});
    end
    for (int i = 0; i < NINST; i++)
      queue_row_read(i, 7, 3);
    wait_reads();
    queue_row_read(2, 7, 3, 1);
    wait_reads();
    rows = library_table(9);
    queue_row_write(1, 7, 4, rows[64 * 4 +: 64], 1);
    queue_row_read(3, 7, 4, 1);
    wait_reads();
    queue_flag_read(1, 1);
    wait_reads();
    load_set(0, 7, 7, 1);

    // Instance 0 stalls on its channels while the spine keeps serving the others
    block_end = cycle + 16000;
    for (int p = 0; p < 4; p++) begin
      tx_block_from[p] = cycle;
      tx_block_to[p] = block_end;
    end
    out_ready_pct = 70;
    host_gap_pct = 10;
    for (int i = 0; i < NINST; i++) begin
      queue_read(stored_read(i, (i + 1) % 4, 2));
      fork
        automatic int inst = i;
        feed(inst, 2, 3 - inst);
      join_none
    end
    for (int i = 1; i < NINST; i++)
      wait_encoded(i, 2);
    if (cycle >= block_end || enc_pages[0] != 0)
      fail($sformatf("instances 1 to 3 waited for the stalled instance 0 (cycle %0d)", cycle));
    for (int i = 0; i < NINST; i++)
      wait_decoded(i, 3);
    finish_run();
  endtask

  task automatic run_level_test();
    if (test == "steering")
      test_steering();
    else begin
      fail($sformatf("no test named %s", test));
      finish_bench();
    end
  endtask

  initial
    run_test();

endmodule

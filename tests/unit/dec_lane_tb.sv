module dec_lane_tb;

  localparam int MAX_ROUNDS = 64;
  localparam int STEPS = 1664;
  localparam int ROUND_LIMIT = 400000;   // cycles before a round counts as hung

  // DUT
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [1007:0] table_rows = '0;
  logic          round_start = 1'b0;
  logic          step = 1'b0;
  logic [2:0]    symbol = '0;
  logic          ready;
  logic          flushed;
  logic [1:0]    underrun;
  logic [1:0]    tail;
  logic          store_req;
  logic          store_seg;
  logic [4:0]    store_word;
  logic [63:0]   store_data;
  logic          store_gnt = 1'b0;

  always #5 clk = ~clk;

  esc_dec_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_rows  (table_rows),
    .round_start (round_start),
    .step        (step),
    .symbol      (symbol),
    .ready       (ready),
    .flushed     (flushed),
    .underrun    (underrun),
    .tail        (tail),
    .store_req   (store_req),
    .store_seg   (store_seg),
    .store_word  (store_word),
    .store_data  (store_data),
    .store_gnt   (store_gnt)
  );

  // VECTORS
  logic [31:0] count_mem [1];
  logic [63:0] table_mem [MAX_ROUNDS * 16];
  logic [2:0]  symbol_mem [MAX_ROUNDS * STEPS];
  logic [63:0] expect_mem [MAX_ROUNDS * 65];
  int          rounds;

  // RANDOM
  logic [31:0] rand_state;

  function automatic int unsigned next_rand();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int unsigned pick(int unsigned n);
    return next_rand() % n;
  endfunction

  // ROUND STATE
  int          round_index = -1;
  logic [63:0] stored;
  int          errors = 0;
  int          round_errors;
  int          gap_mode;
  int          grant_mode;
  int          grant_hold = 0;
  int          passed = 0;
  int          failed = 0;

  function automatic void fail(string what);
    errors++;
    round_errors++;
    $error("round %0d: %s", round_index, what);
  endfunction

  // STORE GRANTS
  always @(negedge clk) begin
    store_gnt <= 1'b0;
    if (store_req) begin
      if (grant_hold > 0) begin
        grant_hold--;
      end else if (grant_mode == 0) begin
        store_gnt <= 1'b1;
      end else if (grant_mode == 1) begin
        store_gnt <= pick(2) == 0;
      end else if (pick(8) == 0) begin
        grant_hold = pick(60);
      end else begin
        store_gnt <= pick(3) != 0;
      end
    end
  end

  // STORE CHECK
  logic        held_valid = 1'b0;
  logic        held_seg;
  logic [4:0]  held_word;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_n && round_index >= 0) begin
      if (held_valid && !(store_req && store_seg == held_seg && store_word == held_word && store_data == held_data)) begin
        fail("store request changed before its grant");
      end
      held_valid <= store_req && !store_gnt;
      held_seg <= store_seg;
      held_word <= store_word;
      held_data <= store_data;
      if (store_gnt && !store_req) begin
        fail("grant without request");
      end
      if (store_req && store_gnt) begin
        check_store(store_seg, store_word, store_data);
      end
    end
  end

  task automatic check_store(logic seg, logic [4:0] word, logic [63:0] data);
    int slot;
    logic [63:0] want;
    slot = 32 * int'(seg) + int'(word);
    want = expect_mem[65 * round_index + slot];
    if (flushed) begin
      fail($sformatf("store of %0d/%0d while flushed", seg, word));
    end
    if (stored[slot]) begin
      fail($sformatf("word %0d of segment %0d stored twice", word, seg));
    end
    if (data !== want) begin
      fail($sformatf("segment %0d word %0d: got %016h, want %016h", seg, word, data, want));
    end
    stored[slot] = 1'b1;
  endtask

  // COVERAGE
  int max_run = 0;
  int pending_carries = 0;
  int run_carries = 0;
  int longest_carry_run = 0;
  int round_ups = 0;
  int stalls = 0;
  int busy_steps = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.g_segment[0].run_count_q) > max_run) begin
        max_run = int'(dut.g_segment[0].run_count_q);
      end
      if (int'(dut.g_segment[1].run_count_q) > max_run) begin
        max_run = int'(dut.g_segment[1].run_count_q);
      end
      pending_carries += int'(dut.g_segment[0].carry_out) + int'(dut.g_segment[1].carry_out);
      if (dut.g_segment[0].carry_out && dut.g_segment[0].run_count_q != 0) begin
        run_carries++;
        if (int'(dut.g_segment[0].run_count_q) > longest_carry_run) begin
          longest_carry_run = int'(dut.g_segment[0].run_count_q);
        end
      end
      if (dut.g_segment[1].carry_out && dut.g_segment[1].run_count_q != 0) begin
        run_carries++;
        if (int'(dut.g_segment[1].run_count_q) > longest_carry_run) begin
          longest_carry_run = int'(dut.g_segment[1].run_count_q);
        end
      end
      if (dut.g_segment[0].round_update && dut.g_segment[0].carry_in) begin
        round_ups++;
      end
      if (dut.g_segment[1].round_update && dut.g_segment[1].carry_in) begin
        round_ups++;
      end
      if (step && dut.drain_busy[dut.step_segment]) begin
        busy_steps++;
      end
    end
  end

  // ROUNDS
  task automatic run_round(int r);
    int t;
    int gap;
    int cycles;
    int first_cycle;
    int last_cycle;
    logic [63:0] flags;
    round_errors = 0;
    gap_mode = r % 3;
    grant_mode = (r / 3) % 3;
    cycles = 0;
    while (!flushed) begin
      @(negedge clk);
      cycles++;
      if (cycles > ROUND_LIMIT) begin
        fail("lane never flushed before round start");
        return;
      end
    end
    @(negedge clk);
    for (int q = 0; q < 16; q++) begin
      table_rows[63 * q +: 63] = table_mem[16 * r + q][62:0];
    end
    round_index = r;
    stored = '0;
    round_start = 1'b1;
    @(negedge clk);
    round_start = 1'b0;
    t = 0;
    gap = 0;
    cycles = 0;
    first_cycle = 0;
    last_cycle = 0;
    while (t < STEPS) begin
      cycles++;
      if (cycles > ROUND_LIMIT) begin
        fail("steps stalled");
        step = 1'b0;
        return;
      end
      if (flushed) begin
        fail("flushed before the last step");
      end
      if (gap > 0) begin
        step = 1'b0;
        gap--;
      end else if (ready) begin
        step = 1'b1;
        symbol = symbol_mem[STEPS * r + t];
        if (t == 0) begin
          first_cycle = cycles;
        end
        last_cycle = cycles;
        t++;
        if (gap_mode == 1) begin
          gap = pick(16) == 0 ? pick(3) + 1 : 0;
        end else if (gap_mode == 2) begin
          gap = pick(3) == 0 ? pick(12) : 0;
        end
      end else begin
        step = 1'b0;
        stalls++;
      end
      @(negedge clk);
    end
    step = 1'b0;
    symbol = '0;
    cycles = 0;
    while (!flushed) begin
      @(negedge clk);
      cycles++;
      if (cycles > ROUND_LIMIT) begin
        fail("lane never flushed");
        return;
      end
    end
    if (stored !== '1) begin
      fail($sformatf("flushed with words missing: %016h", stored));
    end
    flags = expect_mem[65 * r + 64];
    if (underrun !== flags[1:0]) begin
      fail($sformatf("underrun %b, want %b", underrun, flags[1:0]));
    end
    if (tail !== flags[3:2]) begin
      fail($sformatf("tail %b, want %b", tail, flags[3:2]));
    end
    if (gap_mode == 0 && grant_mode == 0) begin
      $display("round %0d: %0d steps in %0d cycles", r, STEPS, last_cycle - first_cycle + 1);
    end
    if (round_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    string dir;
    int seed;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit/dec_lane";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rand_state = 32'h9E3779B9 ^ seed;
    $readmemh({dir, "/count.hex"}, count_mem);
    rounds = count_mem[0];
    if (rounds < 1 || rounds > MAX_ROUNDS) begin
      $fatal(1, "bad round count %0d in %s", rounds, dir);
    end
    $readmemh({dir, "/tables.hex"}, table_mem, 0, 16 * rounds - 1);
    $readmemh({dir, "/symbols.hex"}, symbol_mem, 0, STEPS * rounds - 1);
    $readmemh({dir, "/expect.hex"}, expect_mem, 0, 65 * rounds - 1);
    repeat (8) begin
      @(negedge clk);
      if (ready || store_req) begin
        fail("ready or store request during reset");
      end
    end
    rst_n = 1'b1;
    for (int r = 0; r < rounds; r++) begin
      run_round(r);
    end
    repeat (4) @(negedge clk);
    $display("coverage: longest run %0d words, %0d carries past the filled bits (%0d through a run, longest %0d words), %0d round-ups, %0d stall cycles, %0d steps with a busy drain",
             max_run, pending_carries, run_carries, longest_carry_run, round_ups, stalls, busy_steps);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "decoder lane unit test failed");
    end
    $finish;
  end

endmodule

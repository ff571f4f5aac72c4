`timescale 1ns / 1ps

module enc_lane_tb;

  localparam int MAX_ROUNDS = 24;
  localparam int ROUND_WORDS = 81;
  localparam int STEPS = 1664;
  localparam int ROUND_LIMIT = 40000;

  // DUT
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [1007:0] table_rows;
  logic          round_start = 1'b0;
  logic          next_avail = 1'b0;
  logic          step;
  logic          ready;
  logic [2:0]    symbol;
  logic [1:0]    overrun;
  logic          fetch_req;
  logic          fetch_seg;
  logic          fetch_next;
  logic [4:0]    fetch_word;
  logic          fetch_gnt;
  logic          fill_valid = 1'b0;
  logic [63:0]   fill_data = '0;

  esc_enc_lane dut (.*);

  always #0.5 clk = ~clk;

  // VECTORS
  logic [63:0] vector_words [MAX_ROUNDS*ROUND_WORDS+1];
  logic [3:0]  vector_symbols [MAX_ROUNDS*STEPS];
  string       folder;
  int          rounds;           // cases in the vector files
  int          passes;
  int          total;            // rounds run, every case once a pass
  int unsigned seed;

  function automatic logic [1007:0] round_table(int r);
    logic [1007:0] rows;
    for (int q = 0; q < 16; q++) begin
      rows[63*q +: 63] = vector_words[1 + r*ROUND_WORDS + q][62:0];
    end
    return rows;
  endfunction

  function automatic logic [63:0] round_word(int r, int segment, int word);
    return vector_words[1 + r*ROUND_WORDS + 16 + 32*segment + word];
  endfunction

  function automatic logic [1:0] round_overrun(int r);
    return vector_words[1 + r*ROUND_WORDS + 80][1:0];
  endfunction

  // ROUND STATE
  int current = -1;          // round being coded, -1 before the first
  int table_round = 0;
  int available = -1;        // last round whose words are in the bank
  int steps_done = 0;
  int last_step_cycle = 0;
  int cycle = 0;
  int round_errors = 0;
  int symbols_checked = 0;
  int overrun_checked = 0;
  int passed = 0;
  int late_grants = 0;       // old-round words still in flight at round_start
  int held_across = 0;       // next-round requests still waiting at round_start
  int stalled_steps = 0;     // cycles with ready low inside a round
  int failed = 0;
  int step_percent = 100;
  int grant_percent = 100;
  int stall_length = 0;
  int end_mode = 0;          // 0 free grants, 1 grant just before round_start, 2 in its cycle, 3 after it
  int grant_mode = 0;        // 0 random, 1 blocked, 2 every request
  int overrun_rounds = 0;
  int next_word [4][2];      // by round mod 4
  logic step_enable = 1'b0;
  logic grant_enable = 1'b0;
  logic in_round = 1'b0;

  assign step = ready & step_enable & in_round & (steps_done < STEPS);
  assign fetch_gnt = fetch_req & (grant_mode == 2 || (grant_mode == 0 && grant_enable));
  assign table_rows = round_table(table_round);

  task automatic fail(string text);
    $error("cycle %0d round %0d: %s", cycle, current, text);
    round_errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STEPS AND SYMBOLS
  logic step_seen = 1'b0;
  int   step_index = 0;
  int   not_ready = 0;

  always @(posedge clk) begin
    not_ready <= ready ? 0 : not_ready + 1;
    if (in_round && steps_done < STEPS && !ready) begin
      stalled_steps <= stalled_steps + 1;
    end
    step_enable <= ($urandom_range(99) < step_percent);
    step_seen <= step;
    if (step) begin
      step_index <= steps_done;
      steps_done <= steps_done + 1;
      last_step_cycle <= cycle;
    end
    if (step_seen) begin
      symbols_checked <= symbols_checked + 1;
      if ({1'b0, symbol} !== vector_symbols[(current % rounds)*STEPS + step_index]) begin
        fail($sformatf("step %0d: symbol %0d, expected %0d", step_index, symbol, vector_symbols[(current % rounds)*STEPS + step_index]));
      end
    end
  end

  // BANK
  logic        granted_valid = 1'b0;
  logic        granted_next;
  logic [63:0] granted_data;
  logic        held = 1'b0;
  logic        held_segment;
  logic        held_next;
  logic [4:0]  held_word;
  logic        start_seen = 1'b0;

  always @(posedge clk) begin
    if (stall_length > 0) begin
      stall_length <= stall_length - 1;
      grant_enable <= 1'b0;
    end else if ($urandom_range(999) < 20) begin
      stall_length <= $urandom_range(200, 10);
      grant_enable <= 1'b0;
    end else begin
      grant_enable <= ($urandom_range(99) < grant_percent);
    end
    granted_valid <= fetch_req & fetch_gnt;
    granted_next <= fetch_next;
    fill_valid <= granted_valid;
    fill_data <= granted_data;
    start_seen <= round_start;
    if (round_start && ((granted_valid && !granted_next) || (fetch_req && fetch_gnt && !fetch_next))) begin
      late_grants <= late_grants + 1;
    end
    if (round_start && fetch_req && !fetch_gnt && fetch_next) begin
      held_across <= held_across + 1;
    end
    if (rst_n && held) begin
      if (!fetch_req || fetch_seg != held_segment || fetch_word != held_word) begin
        if (!(start_seen && !held_next)) begin
          fail("fetch request changed before its grant");
        end
      end else if (fetch_next != held_next && !(start_seen && held_next)) begin
        fail("fetch_next changed before its grant");
      end
    end
    held <= rst_n & fetch_req & ~fetch_gnt;
    held_segment <= fetch_seg;
    held_next <= fetch_next;
    held_word <= fetch_word;
    if (fetch_req && fetch_gnt) begin
      int r;
      r = current + int'(fetch_next);
      if (r < 0 || r > available || r >= total) begin
        fail($sformatf("fetch of round %0d segment %0d word %0d whose words are not in the bank", r, fetch_seg, fetch_word));
        granted_data <= '0;
      end else begin
        if (int'(fetch_word) != next_word[r % 4][fetch_seg]) begin
          fail($sformatf("round %0d segment %0d: word %0d fetched, expected %0d", r, fetch_seg, fetch_word, next_word[r % 4][fetch_seg]));
        end
        next_word[r % 4][fetch_seg] <= int'(fetch_word) + 1;
        granted_data <= round_word(r % rounds, int'(fetch_seg), int'(fetch_word));
      end
    end
  end

  // OVERRUN
  always @(posedge clk) begin
    if (in_round && steps_done == STEPS && cycle >= last_step_cycle + 4 && !round_start) begin
      overrun_checked <= overrun_checked + 1;
      if (overrun !== round_overrun(current % rounds)) begin
        fail($sformatf("overrun %b, expected %b", overrun, round_overrun(current % rounds)));
      end
    end
  end

  // ROUNDS
  task automatic run_round(int r);
    int vector;
    int wait_cycles;
    int prefetch_at;
    int start_cycle;
    // next round's words reach the bank early, late in the round, or only after it
    case ($urandom_range(2))
      0: prefetch_at = $urandom_range(200);
      1: prefetch_at = $urandom_range(3400, 1600);
      default: prefetch_at = -1;
    endcase
    case ($urandom_range(3))
      0: step_percent = 100;
      1: step_percent = 90;
      2: step_percent = 60;
      default: step_percent = 30;
    endcase
    case ($urandom_range(2))
      0: grant_percent = 100;
      1: grant_percent = 50;
      default: grant_percent = 15;
    endcase
    // requests left over from the last round are granted around round_start
    case (end_mode)
      1: begin
        grant_mode <= 2;
        @(posedge clk);
        grant_mode <= 1;
      end
      2: grant_mode <= 2;
      default: ;
    endcase
    vector = r % rounds;
    round_errors = 0;
    table_round <= vector;
    next_word[(r + 1) % 4][0] <= 0;
    next_word[(r + 1) % 4][1] <= 0;
    round_start <= 1'b1;
    @(posedge clk);
    // the lane switches rounds at the end of the round_start cycle, and so does the bank
    round_start <= 1'b0;
    if (end_mode == 3) begin
      grant_mode <= 1;
      repeat (3) @(posedge clk);
    end
    grant_mode <= 0;
    // rounds that overrun end with old-round words still to fetch, so they take every end mode in turn
    if (round_overrun(vector) != 2'b00) begin
      end_mode = 1 + (overrun_rounds + overrun_rounds / 3) % 3;
      overrun_rounds++;
    end else begin
      end_mode = $urandom_range(3);
    end
    current <= r;
    available <= r;
    next_avail <= 1'b0;
    steps_done <= 0;
    symbols_checked <= 0;
    overrun_checked <= 0;
    in_round <= 1'b1;
    start_cycle = cycle;
    do begin
      @(posedge clk);
      if (steps_done < STEPS) begin
        wait_cycles = $urandom_range(12);
      end
      // hold back the last words, unless the lane waits for them
      if (end_mode != 0 && steps_done >= STEPS - (round_overrun(vector) != 2'b00 ? 400 : 40)) begin
        grant_mode <= (steps_done < STEPS && not_ready > 30) ? 0 : 1;
      end
      if (prefetch_at >= 0 && cycle - start_cycle == prefetch_at && r + 1 < total) begin
        available <= r + 1;
        next_avail <= 1'b1;
      end
      if (cycle - start_cycle > ROUND_LIMIT) begin
        fail($sformatf("timeout after %0d of %0d steps", steps_done, STEPS));
        break;
      end
    end while (steps_done < STEPS || overrun_checked == 0 || cycle < last_step_cycle + 4 + wait_cycles);
    if (symbols_checked != STEPS || overrun_checked == 0) begin
      fail($sformatf("%0d symbols and %0d overrun values checked", symbols_checked, overrun_checked));
    end
    for (int x = 0; x < 2; x++) begin
      if (!round_overrun(vector)[x] && next_word[r % 4][x] != 32) begin
        fail($sformatf("segment %0d: %0d words fetched, expected 32", x, next_word[r % 4][x]));
      end
    end
    if (round_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    $display("round %0d (case %0d): %0d symbols, overrun %b, %0d cycles, steps %0d%%, grants %0d%%, next round words at %0d, %s", r, vector, symbols_checked, round_overrun(vector), cycle - start_cycle, step_percent, grant_percent, prefetch_at, round_errors == 0 ? "pass" : "FAIL");
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/enc_lane";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 3;
    end
    void'($urandom(seed));
    $readmemh({folder, "/enc_lane_words.hex"}, vector_words);
    $readmemh({folder, "/enc_lane_symbols.hex"}, vector_symbols);
    rounds = int'(vector_words[0]);
    if (rounds < 1 || rounds > MAX_ROUNDS || $isunknown(vector_words[rounds*ROUND_WORDS]) || $isunknown(vector_symbols[rounds*STEPS - 1])) begin
      $error("no usable vectors in %s", folder);
      $display("0 passed, 1 failed");
      $finish;
    end
    total = passes * rounds;
    for (int r = 0; r < 4; r++) begin
      next_word[r][0] = 0;
      next_word[r][1] = 0;
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    // first round's words may already be in the bank before its start
    if ($urandom_range(1) == 1) begin
      available <= 0;
      next_avail <= 1'b1;
    end
    repeat ($urandom_range(80, 2)) @(posedge clk);
    for (int r = 0; r < total; r++) begin
      run_round(r);
      in_round <= 1'b0;
    end
    $display("cycles with ready low in a round %0d, old-round words in flight at round_start %0d, next-round requests waiting at round_start %0d", stalled_steps, late_grants, held_across);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "enc_lane_tb failed");
    end
    $finish;
  end

endmodule

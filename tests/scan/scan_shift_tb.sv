// Shift test of every scan chain of one level, against the lengths and polarities traced from its netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST - 1 + PATTERN_BITS;
  localparam int WALK_BITS = 256;
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                stimulus [CHAINS][CYCLES];
  logic              response [CHAINS][CYCLES];
  int unsigned       seed = 1;
  int                failed = 0;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  // scan_en is high and rst_n low for the whole run, and every other input is low.
  `include "scan_dut.svh"

  // PATTERNS
  // A walking one, then a walking zero, in bytes whose marked bit moves by one each byte and
  // starts at the chain's number, then pseudo-random bits from a seed of the chain's own.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = seed * 32'h9e3779b9 + 32'h7f4a7c15 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int marked = ((cycle / 8) + chain) % 8;
        if (cycle < WALK_BITS / 2) begin
          stimulus[chain][cycle] = (cycle % 8) == marked;
        end else if (cycle < WALK_BITS) begin
          stimulus[chain][cycle] = (cycle % 8) != marked;
        end else begin
          int unsigned word = next_random(state);
          stimulus[chain][cycle] = word[16];
        end
      end
    end
  endtask

  // CHECKS
  // Flops start unknown and have no reset, so the first known bit at scan_out marks the
  // measured length, which names the fault when the expected bits do not come out.
  task automatic check_chain(input int chain);
    int length = LENGTH[chain];
    int wrong = 0;
    int first_known = -1;
    int as_true = 0;
    int as_inverted = 0;
    int ones = 0;
    int known = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - length + 1] ^ INVERT[chain])) wrong++;
    end
    if (wrong == 0) begin
      $display("PASS chain %0d: %0d flops, %0d lockup latches, %s, %0d bits checked", chain, length,
               LOCKUPS[chain], INVERT[chain] ? "inverting" : "not inverting", CYCLES - length + 1);
      return;
    end
    failed++;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (!$isunknown(response[chain][cycle])) begin
        if (first_known < 0) first_known = cycle;
        known++;
        ones += response[chain][cycle];
      end
    end
    if (first_known < 0) begin
      $error("FAIL chain %0d: does not shift, scan_out[%0d] stays unknown for %0d cycles", chain, chain, CYCLES);
      return;
    end
    for (int cycle = first_known; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] === stimulus[chain][cycle - first_known]) as_true++;
      if (response[chain][cycle] === !stimulus[chain][cycle - first_known]) as_inverted++;
    end
    if (as_true == CYCLES - first_known || as_inverted == CYCLES - first_known) begin
      if (first_known + 1 != length) begin
        $error("FAIL chain %0d: wrong length, shifts through %0d flops where %0d are expected", chain,
               first_known + 1, length);
      end else begin
        $error("FAIL chain %0d: wrong polarity, %s where the netlist gives %s", chain,
               as_inverted > as_true ? "inverting" : "not inverting", INVERT[chain] ? "inverting" : "not inverting");
      end
    end else if (known == CYCLES - first_known && (ones == 0 || ones == known)) begin
      $error("FAIL chain %0d: does not shift, scan_out[%0d] is stuck at %0d from cycle %0d", chain, chain,
             ones != 0, first_known);
    end else begin
      $error("FAIL chain %0d: does not shift the pattern, %0d of %0d bits wrong, first known bit at cycle %0d",
             chain, wrong, CYCLES - length + 1, first_known);
    end
  endtask

  // SEQUENCE
  // Inputs change a quarter period after the rising edge and outputs are sampled at three
  // quarters, while the lockup latches are open.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][0];
    $display("%s: %0d chains, longest %0d flops, %0d shift cycles", LEVEL, CHAINS, LONGEST, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 < CYCLES) scan_in[chain] = stimulus[chain][cycle + 1];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) response[chain][cycle] = scan_out[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);
    if (failed == 0) begin
      $display("PASS scan %s: %0d chains shift with the traced lengths and polarities", LEVEL, CHAINS);
    end else begin
      $display("FAIL scan %s: %0d of %0d chains", LEVEL, failed, CHAINS);
    end
    $finish;
  end

endmodule

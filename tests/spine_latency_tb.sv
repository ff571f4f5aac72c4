`timescale 1ns / 1ps

`include "esc_bench_model.svh"

module spine_latency_tb;

  localparam int GAP = 10;                       // idle cycles around every beat

  logic clk = 0;
  logic rst_n = 0;
  logic [7:0] scan_out;
  logic host_valid = 0;
  logic host_ready;
  logic [127:0] host_data = '0;
  logic host_first = 0;
  logic host_last = 0;
  logic [3:0] host_credit;
  logic host_credit_init;
  logic out_valid;
  logic [127:0] out_data;
  logic out_first;
  logic out_last;
  logic tx_valid [16];
  logic tx_ready [16];
  logic [31:0] tx_data [16];
  logic tx_first [16];
  logic tx_last [16];
  logic rx_valid [16];
  logic rx_ready [16];
  logic [31:0] rx_data [16];
  logic rx_first [16];
  logic rx_last [16];
  real period_ns = 0.952;
  longint cycle = 0;
  int errors = 0;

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
    .host_out_ready(1'b1),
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

  // CAPTURE AT THE INGRESS INPUT REGISTERS
  // The partition registers ing_* on the first edge where valid and ready are both high, so that edge
  // is the cycle in which a beat is in the ingress input register.
  logic ing_valid [4];
  logic ing_ready [4];
  logic [63:0] ing_data [4];
  assign ing_valid[0] = dut.u_codec0.ing_valid;
  assign ing_ready[0] = dut.u_codec0.ing_ready;
  assign ing_data[0] = dut.u_codec0.ing_data;
  assign ing_valid[1] = dut.u_codec1.ing_valid;
  assign ing_ready[1] = dut.u_codec1.ing_ready;
  assign ing_data[1] = dut.u_codec1.ing_data;
  assign ing_valid[2] = dut.u_codec2.ing_valid;
  assign ing_ready[2] = dut.u_codec2.ing_ready;
  assign ing_data[2] = dut.u_codec2.ing_data;
  assign ing_valid[3] = dut.u_codec3.ing_valid;
  assign ing_ready[3] = dut.u_codec3.ing_ready;
  assign ing_data[3] = dut.u_codec3.ing_data;

  logic [63:0] seen_word [4][64];
  longint seen_cycle [4][64];
  int seen_count [4] = '{0, 0, 0, 0};
  longint accept_cycle [$];
  logic [63:0] words [$];
  int results [4][3][33];

  // Handshakes are sampled in mid-cycle, where no edge can race the reads, and belong to the next edge
  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (rst_n && host_valid && host_ready)
      accept_cycle.push_back(cycle + 1);
    for (int i = 0; i < 4; i++)
      if (rst_n && ing_valid[i] && ing_ready[i] && seen_count[i] < 64) begin
        seen_word[i][seen_count[i]] = ing_data[i];
        seen_cycle[i][seen_count[i]] = cycle + 1;
        seen_count[i]++;
      end
  end

  // HOST BEATS
  task automatic send_beat(logic [127:0] data, bit first, bit last, int gap);
    host_data <= data;
    host_first <= first;
    host_last <= last;
    host_valid <= 1;
    @(posedge clk);
    while (!host_ready)
      @(posedge clk);
    host_valid <= 0;
    repeat (gap)
      @(posedge clk);
  endtask

  // Sends one packet and returns each instance word's latency from its host beat's acceptance
  task automatic measure(int inst, int kind, int gap);
    logic [63:0] high;
    int beats;
    int beat_of [$];
    accept_cycle.delete();
    seen_count[inst] = 0;
    high = {$urandom, $urandom};
    beats = 1 + words.size() / 2;
    send_beat({high, words[0]}, 1, beats == 1, gap);
    beat_of.push_back(0);
    for (int k = 1; k < words.size(); k += 2) begin
      send_beat({words[k + 1], words[k]}, 0, k + 2 >= words.size(), gap);
      beat_of.push_back((k + 1) / 2);
      beat_of.push_back((k + 1) / 2);
    end
    repeat (80)
      @(posedge clk);
    if (seen_count[inst] != words.size()) begin
      $display("ERROR instance %0d: %0d words arrived of %0d", inst, seen_count[inst], words.size());
      errors++;
      return;
    end
    for (int k = 0; k < words.size(); k++) begin
      if (seen_word[inst][k] !== words[k]) begin
        $display("ERROR instance %0d word %0d: %016h, expected %016h", inst, k, seen_word[inst][k], words[k]);
        errors++;
      end
      results[inst][kind][k] = int'(seen_cycle[inst][k] - accept_cycle[beat_of[k]]);
    end
  endtask

  // RUN
  int lengths [3] = '{1, 3, 33};
  string line;

  initial begin
    for (int p = 0; p < 16; p++) begin
      tx_ready[p] = 1;
      rx_valid[p] = 0;
      rx_data[p] = 0;
      rx_first[p] = 0;
      rx_last[p] = 0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    repeat (16)
      @(posedge clk);
    rst_n <= 1;
    while (host_credit_init !== 1'b0)
      @(posedge clk);
    repeat (20)
      @(posedge clk);

    for (int i = 0; i < 4; i++) begin
      words.delete();
      words.push_back(tb_header(TB_FLAG_READ, 0, 0, 0, 16'(i), 2'(i)));
      measure(i, 0, GAP);
      words.delete();
      words.push_back(tb_header(TB_ROW_WRITE, 0, 3'd7, 6'd1, 16'(i), 2'(i)));
      words.push_back(64'h0123_4567_89AB_CDEF);
      words.push_back(64'h0);
      measure(i, 1, GAP);
      words.delete();
      words.push_back(tb_header(TB_SEG_WRITE, 4'(4 * i), 3'd0, 6'd5, 16'(i)));
      for (int w = 0; w < 32; w++)
        words.push_back({$urandom, $urandom});
      measure(i, 2, GAP);
    end

    for (int i = 0; i < 4; i++) begin
      line = "";
      for (int k = 0; k < lengths[2]; k++)
        line = {line, $sformatf(" %0d", results[i][2][k])};
      $display("instance %0d: header %0d, row word %0d (low half), reserved word %0d (high half), segment words%s", i,
               results[i][0][0], results[i][1][1], results[i][1][2], line);
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < lengths[kind]; k++) begin
          if (results[i][kind][k] > 4) begin
            $display("ERROR instance %0d packet %0d word %0d: %0d cycles", i, kind, k, results[i][kind][k]);
            errors++;
          end
          if (results[i][kind][k] != results[0][kind][k]) begin
            $display("ERROR instance %0d packet %0d word %0d: %0d cycles, instance 0 took %0d", i, kind, k,
                     results[i][kind][k], results[0][kind][k]);
            errors++;
          end
        end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000 * 1ns);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule

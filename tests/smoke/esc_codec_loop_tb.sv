// Loop-back smoke test: pages in, coded frames out and back in, decoded segments out.
`timescale 1ns / 1ps
module esc_codec_loop_tb;

  parameter int LANES = 8;
  parameter int PAGES = 2;
  parameter int EGRESS_STALL = 0;       // percent of cycles with egr_ready low

  localparam int FRAME_WORDS = 3 + 4992;
  localparam int SEGMENTS = 64 * PAGES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [63:0] ing_data = '0;
  logic        ing_first = 1'b0;
  logic        ing_last = 1'b0;
  logic        ing_credit;
  logic        ing_credit_init;
  logic        egr_valid;
  logic        egr_ready = 1'b1;
  logic [63:0] egr_data;
  logic        egr_first;
  logic        egr_last;
  logic [7:0]  scan_out;
  logic [3:0]  tx_valid;
  logic [3:0]  tx_ready;
  logic [31:0] tx_data [4];
  logic [3:0]  tx_first;
  logic [3:0]  tx_last;

  always #0.476 clk = ~clk;

  esc_codec #(
    .LANES (LANES)
  ) dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .ing_valid (ing_valid), .ing_ready (ing_ready), .ing_data (ing_data),
    .ing_first (ing_first), .ing_last (ing_last),
    .ing_credit (ing_credit), .ing_credit_init (ing_credit_init),
    .egr_valid (egr_valid), .egr_ready (egr_ready), .egr_data (egr_data),
    .egr_first (egr_first), .egr_last (egr_last),
    .chan_tx0_valid (tx_valid[0]), .chan_tx0_ready (tx_ready[0]), .chan_tx0_data (tx_data[0]),
    .chan_tx0_first (tx_first[0]), .chan_tx0_last (tx_last[0]),
    .chan_tx1_valid (tx_valid[1]), .chan_tx1_ready (tx_ready[1]), .chan_tx1_data (tx_data[1]),
    .chan_tx1_first (tx_first[1]), .chan_tx1_last (tx_last[1]),
    .chan_tx2_valid (tx_valid[2]), .chan_tx2_ready (tx_ready[2]), .chan_tx2_data (tx_data[2]),
    .chan_tx2_first (tx_first[2]), .chan_tx2_last (tx_last[2]),
    .chan_tx3_valid (tx_valid[3]), .chan_tx3_ready (tx_ready[3]), .chan_tx3_data (tx_data[3]),
    .chan_tx3_first (tx_first[3]), .chan_tx3_last (tx_last[3]),
    .chan_rx0_valid (tx_valid[0]), .chan_rx0_ready (tx_ready[0]), .chan_rx0_data (tx_data[0]),
    .chan_rx0_first (tx_first[0]), .chan_rx0_last (tx_last[0]),
    .chan_rx1_valid (tx_valid[1]), .chan_rx1_ready (tx_ready[1]), .chan_rx1_data (tx_data[1]),
    .chan_rx1_first (tx_first[1]), .chan_rx1_last (tx_last[1]),
    .chan_rx2_valid (tx_valid[2]), .chan_rx2_ready (tx_ready[2]), .chan_rx2_data (tx_data[2]),
    .chan_rx2_first (tx_first[2]), .chan_rx2_last (tx_last[2]),
    .chan_rx3_valid (tx_valid[3]), .chan_rx3_ready (tx_ready[3]), .chan_rx3_data (tx_data[3]),
    .chan_rx3_first (tx_first[3]), .chan_rx3_last (tx_last[3])
  );

  // STIMULUS FILES
  logic [63:0] rows [128];
  logic [63:0] pages [64 * 32 * PAGES];
  logic [31:0] frames [FRAME_WORDS * PAGES];
  logic [15:0] meta [3 * PAGES];
  bit          check_frames;
  string       dir;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/part/smoke/l8";
    check_frames = $test$plusargs("check_frames");
    $readmemh({dir, "/rows.hex"}, rows);
    $readmemh({dir, "/pages.hex"}, pages);
    $readmemh({dir, "/frames.hex"}, frames);
    $readmemh({dir, "/meta.hex"}, meta);
  end

  // INGRESS DRIVER
  logic [65:0] beats [$];
  int          credits = 0;
  int          cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end
    else begin
      if (ing_valid && ing_ready) begin
        void'(beats.pop_front());
      end
      if (beats.size() > 0) begin
        ing_valid <= 1'b1;
        {ing_last, ing_first, ing_data} <= beats[0];
      end
      else begin
        ing_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (ing_credit) credits <= credits + 1;
    if (rst_n && $fell(ing_credit_init)) credits <= 4 * LANES;
    if (EGRESS_STALL > 0) egr_ready <= ($urandom_range(99) >= EGRESS_STALL);
  end

  task automatic send_header(input logic [63:0] header, input bit last);
    beats.push_back({last, 1'b1, header});
  endtask

  task automatic send_beat(input logic [63:0] data, input bit last);
    beats.push_back({last, 1'b0, data});
  endtask

  // EXPECTED RESPONSES
  logic [63:0] responses [$];           // header then data word

  // INGRESS SEQUENCE
  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    wait (ing_credit_init == 1'b0);
    @(posedge clk);
    for (int a = 0; a < 128; a++) begin
      send_header({24'd0, 16'h0a00 + 16'(a), 6'd0, 2'd0, a[3:0], 1'b0, a[6:4], 4'd0, 4'h2}, 1'b0);
      send_beat(rows[a], 1'b0);
      send_beat(64'd0, 1'b1);
    end
    send_header({24'd0, 16'h0bbb, 6'd0, 2'd0, 4'd7, 1'b0, 3'd5, 4'd0, 4'h3}, 1'b1);
    responses.push_back({24'd0, 16'h0bbb, 6'd0, 2'd0, 4'd7, 1'b0, 3'd5, 4'd0, 4'hA});
    responses.push_back(rows[5 * 16 + 7]);
    for (int p = 0; p < PAGES; p++) begin
      for (int s = 0; s < 64; s++) begin
        wait (credits > 0);
        credits = credits - 1;
        send_header({24'd0, meta[3*p], 6'd0, 6'(s), 1'b0, meta[3*p + 2][2:0], meta[3*p + 1][3:0], 4'h1}, 1'b0);
        for (int w = 0; w < 32; w++) begin
          send_beat(pages[2048*p + 32*s + w], w == 31);
        end
        @(posedge clk);
      end
    end
  end

  // CHANNEL MONITOR
  int tx_words = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && tx_valid[k] && tx_ready[k]) begin
        automatic int page = tx_words / FRAME_WORDS;
        automatic int index = tx_words % FRAME_WORDS;
        if (k != int'(meta[3*page + 1][1:0])) begin
          $display("ERROR tx word %0d on port %0d, expected port %0d", tx_words, k, meta[3*page + 1][1:0]);
          errors++;
        end
        if (tx_first[k] != (index == 0) || tx_last[k] != (index == FRAME_WORDS - 1)) begin
          $display("ERROR tx word %0d first/last %b%b", tx_words, tx_first[k], tx_last[k]);
          errors++;
        end
        if (index == 0 && tx_data[k][31:8] != {meta[3*page], 5'd0, meta[3*page + 2][2:0]}) begin
          $display("ERROR frame %0d header %08x", page, tx_data[k]);
          errors++;
        end
        if (check_frames && tx_data[k] != frames[tx_words]) begin
          if (errors < 20) $display("ERROR tx word %0d (page %0d word %0d): %08x expected %08x",
                                    tx_words, page, index, tx_data[k], frames[tx_words]);
          errors++;
        end
        tx_words++;
      end
    end
  end

  // EGRESS MONITOR
  int segments_seen = 0;
  int beat_index = 0;
  logic [63:0] header_seen;
  int responses_seen = 0;

  always @(posedge clk) begin
    if (rst_n && egr_valid && egr_ready) begin
      if (egr_first) begin
        header_seen = egr_data;
        beat_index = 0;
        if (egr_data[3:0] == 4'h9) begin
          automatic int page = segments_seen / 64;
          automatic int s = segments_seen % 64;
          automatic logic [63:0] expected = {24'd0, meta[3*page], 6'd0, 6'(s), 1'b0, meta[3*page + 2][2:0],
                                             2'd0, meta[3*page + 1][1:0], 4'h9};
          if (egr_data != expected) begin
            $display("ERROR segment header %016x expected %016x", egr_data, expected);
            errors++;
          end
        end
        else begin
          if (responses.size() < 2 || egr_data != responses[0]) begin
            $display("ERROR response header %016x", egr_data);
            errors++;
          end
        end
      end
      else begin
        if (header_seen[3:0] == 4'h9) begin
          automatic int page = segments_seen / 64;
          automatic int s = segments_seen % 64;
          if (egr_data != pages[2048*page + 32*s + beat_index]) begin
            if (errors < 20) $display("ERROR segment %0d word %0d: %016x expected %016x", segments_seen, beat_index,
                                      egr_data, pages[2048*page + 32*s + beat_index]);
            errors++;
          end
        end
        else if (responses.size() >= 2) begin
          if (egr_data != responses[1]) begin
            $display("ERROR response data %016x expected %016x", egr_data, responses[1]);
            errors++;
          end
        end
        beat_index++;
      end
      if (egr_last) begin
        if (header_seen[3:0] == 4'h9) begin
          if (beat_index != 32) begin
            $display("ERROR segment packet of %0d data beats", beat_index);
            errors++;
          end
          segments_seen++;
        end
        else begin
          responses_seen++;
          void'(responses.pop_front());
          void'(responses.pop_front());
        end
      end
    end
  end

  // LANE RATES
  int enc_steps = 0;
  int enc_first = -1;
  int enc_last = 0;
  int dec_steps = 0;
  int dec_first = -1;
  int dec_last = 0;
  bit show_gaps;

  initial show_gaps = $test$plusargs("show_gaps");

  always @(posedge clk) begin
    if (dut.u_encoder.step) begin
      if (show_gaps && enc_first >= 0 && cycle - enc_last > 1) $display("enc gap %0d cycles at %0d", cycle - enc_last - 1, cycle);
      enc_steps++;
      if (enc_first < 0) enc_first = cycle;
      enc_last = cycle;
    end
    if (dut.u_decoder.step) begin
      if (show_gaps && dec_first >= 0 && cycle - dec_last > 1) $display("dec gap %0d cycles at %0d", cycle - dec_last - 1, cycle);
      dec_steps++;
      if (dec_first < 0) dec_first = cycle;
      dec_last = cycle;
    end
  end

  // END
  initial begin
    wait (segments_seen == SEGMENTS);
    repeat (20) @(posedge clk);
    send_header({24'd0, 16'h0f1a, 24'd0, 4'h4}, 1'b1);
    responses.push_back({24'd0, 16'h0f1a, 24'd0, 4'hB});
    responses.push_back(64'd0);
    wait (responses.size() == 0);
    repeat (10) @(posedge clk);
    if (tx_words != FRAME_WORDS * PAGES) begin
      $display("ERROR %0d frame words, expected %0d", tx_words, FRAME_WORDS * PAGES);
      errors++;
    end
    if (responses_seen != 2) begin
      $display("ERROR %0d responses", responses_seen);
      errors++;
    end
    $display("enc steps %0d over %0d cycles, rate %0.4f", enc_steps, enc_last - enc_first + 1,
             real'(enc_steps) / real'(enc_last - enc_first + 1));
    $display("dec steps %0d over %0d cycles, rate %0.4f", dec_steps, dec_last - dec_first + 1,
             real'(dec_steps) / real'(dec_last - dec_first + 1));
    if (errors == 0) $display("PASS esc_codec loop-back, %0d lanes, %0d pages, %0d cycles", LANES, PAGES, cycle);
    else $display("FAIL esc_codec loop-back, %0d errors", errors);
    $finish;
  end

  initial begin
    #(200000 * PAGES);
    $display("FAIL timeout: %0d segments, %0d frame words", segments_seen, tx_words);
    $finish;
  end

endmodule

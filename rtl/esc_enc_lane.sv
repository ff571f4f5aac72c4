// Encoder lane that codes the A and B segments of a round into symbols, one per step.
module esc_enc_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1007:0] table_rows,
  input  logic          round_start,
  input  logic          next_avail,
  input  logic          step,
  output logic          ready,
  output logic [2:0]    symbol,
  output logic [1:0]    overrun,
  output logic          fetch_req,
  output logic          fetch_seg,
  output logic          fetch_next,
  output logic [4:0]    fetch_word,
  input  logic          fetch_gnt,
  input  logic          fill_valid,
  input  logic [63:0]   fill_data
);

  localparam logic [11:0] CUTOFF = 12'd2057;
  localparam logic [11:0] DATA_BITS = 12'd2048;

  // SEGMENT STATE
  logic        step_segment;        // segment that the next step codes
  logic [8:0]  front_range;         // R and V of step_segment
  logic [8:0]  front_value;
  logic [8:0]  back_range;          // R and V of the other segment while it waits
  logic [8:0]  back_value;
  logic [11:0] absorbed [2];
  logic [1:0]  cut;
  logic [1:0]  start_pending;       // V not yet loaded from the first data bits
  logic        running;

  // STAGE 2 REGISTERS
  logic        update_valid;
  logic        update_segment;
  logic        update_cut;
  logic [8:0]  update_low;
  logic [8:0]  update_high;
  logic [8:0]  update_value;

  // WORD BUFFERS
  logic [63:0] buffer [2][2];       // [segment][slot], word w sits in slot w mod 2
  logic [5:0]  fetched [2];         // words granted, 32 and 33 are the next round's 0 and 1
  logic [5:0]  landed [2];          // words written into the buffer, same count
  logic [7:0]  fresh [2];           // next 8 data bits after the absorbed ones
  logic [3:0]  cutoff_gap [2];      // bits still to absorb before the cut-off, 15 when more than 8
  logic        granted_valid;
  logic        granted_segment;
  logic        granted_next;
  logic        granted_keep;
  logic        arriving_valid;
  logic        arriving_segment;
  logic        arriving_keep;

  // STAGE 1: ROW SELECT AND COMPARE
  logic [62:0] rows [16];
  logic [62:0] row;
  logic [8:0]  bound [9];
  logic [8:0]  above;
  logic [7:0]  pick;
  logic [8:0]  low;
  logic [8:0]  high;
  logic [2:0]  code;

  for (genvar q = 0; q < 16; q++) begin : g_rows
    assign rows[q] = table_rows[63*q +: 63];
  end

  assign row = rows[front_range[7:4]];

  always_comb begin
    bound[0] = '0;
    for (int i = 1; i < 8; i++) begin
      bound[i] = row[9*(i-1) +: 9];
    end
    bound[8] = front_range;
  end

  // thermometer of B_i <= V
  always_comb begin
    above[0] = 1'b1;
    for (int i = 1; i < 8; i++) begin
      above[i] = front_value >= bound[i];
    end
    above[8] = 1'b0;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pick[s] = above[s] & ~above[s+1];
    end
  end

  always_comb begin
    low = '0;
    high = '0;
    for (int s = 0; s < 8; s++) begin
      low = low | ({9{pick[s]}} & bound[s]);
      high = high | ({9{pick[s]}} & bound[s+1]);
    end
  end

  assign code[2] = above[4];
  assign code[1] = (above[2] & ~above[4]) | above[6];
  assign code[0] = pick[1] | pick[3] | pick[5] | pick[7];

  // STAGE 2: WIDTH, OFFSET, NORMALIZE
  logic [8:0]  width;
  logic [8:0]  offset;
  logic [3:0]  shift;
  logic [16:0] shifted_value;
  logic [8:0]  range_next;
  logic [8:0]  value_next;
  logic [11:0] absorbed_now;
  logic [11:0] absorbed_next;
  logic        cut_next;

  assign width = update_high - update_low;
  assign offset = update_value - update_low;

  // leading zeros of the 9-bit width, a zero width counts as 8
  always_comb begin
    casez (width[8:1])
      8'b1???????: shift = 4'd0;
      8'b01??????: shift = 4'd1;
      8'b001?????: shift = 4'd2;
      8'b0001????: shift = 4'd3;
      8'b00001???: shift = 4'd4;
      8'b000001??: shift = 4'd5;
      8'b0000001?: shift = 4'd6;
      8'b00000001: shift = 4'd7;
      default:     shift = 4'd8;
    endcase
  end

  assign range_next = width << shift;
  assign shifted_value = {offset, fresh[update_segment]} << shift;
  assign value_next = shifted_value[16:8];
  assign absorbed_now = absorbed[update_segment];
  assign absorbed_next = absorbed_now + 12'(shift);
  assign cut_next = shift >= cutoff_gap[update_segment];

  // STEP CONTROL
  logic       segment_after;
  logic       to_front;
  logic       to_back;
  logic [1:0] start_now;

  assign segment_after = step_segment ^ step;
  assign to_front = update_valid & (update_segment == segment_after);
  assign to_back = update_valid & (update_segment != segment_after);

  // load V of a new round through stage 2 as width 1 at offset 0, which also sets R = 256 and A = 8
  assign start_now[0] = running & start_pending[0] & (landed[0] != 6'd0) & ~round_start;
  assign start_now[1] = running & start_pending[1] & (landed[1] != 6'd0) & ~round_start & ~start_now[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_segment <= 1'b0;
      running <= 1'b0;
      start_pending <= 2'b00;
    end else if (round_start) begin
      step_segment <= 1'b0;
      running <= 1'b1;
      start_pending <= 2'b11;
    end else begin
      step_segment <= segment_after;
      start_pending <= start_pending & ~start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (to_front) begin
      front_range <= range_next;
      front_value <= value_next;
    end else if (step) begin
      front_range <= back_range;
      front_value <= back_value;
    end
  end

  always_ff @(posedge clk) begin
    if (to_back) begin
      back_range <= range_next;
      back_value <= value_next;
    end
  end

  // Out of reset both segments look finished, so the first round's words can be prefetched.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (!rst_n) begin
        absorbed[x] <= DATA_BITS;
        cut[x] <= 1'b1;
      end else if (round_start) begin
        absorbed[x] <= '0;
        cut[x] <= 1'b0;
      end else if (update_valid && update_segment == 1'(x) && !update_cut) begin
        absorbed[x] <= absorbed_next;
        cut[x] <= cut_next;
      end
    end
  end

  // STAGE 1 TO STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= step | (start_now != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      update_segment <= step_segment;
      update_cut <= cut[step_segment];
      update_low <= low;
      update_high <= high;
      update_value <= front_value;
    end else begin
      update_segment <= start_now[1];
      update_cut <= 1'b0;
      update_low <= 9'd0;
      update_high <= 9'd1;
      update_value <= 9'd0;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol <= '0;
    end else if (step) begin
      symbol <= cut[step_segment] ? 3'd0 : code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= '0;
    end else begin
      overrun <= ~cut;
    end
  end

  // READY
  // A step is safe when the words holding the next 8 bits are in. If the segment is in stage 2 now,
  // A can still grow by 8, so the next word is asked for from offset 49 on.
  logic [1:0] busy;
  logic [1:0] upper;
  logic [5:0] needed [2];
  logic [1:0] data_ok;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      busy[x] = update_valid & (update_segment == 1'(x));
      upper[x] = (absorbed[x][5:0] >= 6'd57) | (busy[x] & (absorbed[x][5:0] >= 6'd49));
      needed[x] = absorbed[x][11:6] + 6'(upper[x]);
      data_ok[x] = cut[x] | (needed[x] >= 6'd32) | (needed[x] < landed[x]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= running & ~round_start & (start_pending == 2'b00) & data_ok[segment_after];
    end
  end

  // BIT EXTRACTION
  // Runs every cycle from the current A, so the bits are ready when the segment's next stage 2 comes.
  logic [127:0] ring [2];
  logic [134:0] window [2];
  logic [7:0]   keep [2];
  logic [11:0]  remaining [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      ring[x] = {buffer[x][0], buffer[x][1]};
      window[x] = {ring[x], ring[x][127:121]} << absorbed[x][6:0];
      remaining[x] = CUTOFF - absorbed[x];
      if (absorbed[x][11]) begin
        keep[x] = 8'h00;
      end else if (&absorbed[x][10:3]) begin
        keep[x] = 8'hff << absorbed[x][2:0];
      end else begin
        keep[x] = 8'hff;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      fresh[x] <= window[x][134:127] & keep[x];
      cutoff_gap[x] <= (remaining[x] <= 12'd8) ? remaining[x][3:0] : 4'd15;
    end
  end

  // WORD FETCH
  logic       taken;
  logic [1:0] landing;
  logic [5:0] fetched_after [2];
  logic [5:0] landed_after [2];
  logic [5:0] fetched_new [2];
  logic [5:0] landed_new [2];
  logic [5:0] count_now [2];
  logic [5:0] word_now [2];
  logic [1:0] wanted;
  logic       hold;
  logic       choice;

  assign taken = fetch_req & fetch_gnt;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      landing[x] = fill_valid & arriving_keep & (arriving_segment == 1'(x));
      fetched_after[x] = fetched[x] + 6'(taken & (fetch_seg == 1'(x)));
      landed_after[x] = landed[x] + 6'(landing[x]);
      if (round_start) begin
        fetched_new[x] = fetched_after[x][5] ? {1'b0, fetched_after[x][4:0]} : 6'd0;
        landed_new[x] = landed_after[x][5] ? {1'b0, landed_after[x][4:0]} : 6'd0;
        count_now[x] = fetched[x][5] ? {1'b0, fetched[x][4:0]} : 6'd0;
        word_now[x] = 6'd0;
      end else begin
        fetched_new[x] = fetched_after[x];
        landed_new[x] = landed_after[x];
        count_now[x] = fetched[x];
        word_now[x] = absorbed[x][11:6];
      end
      // word w replaces word w-2, free once A has passed the end of word w-2
      wanted[x] = (count_now[x] < 6'd34) & (~count_now[x][5] | next_avail) & ((count_now[x] < 6'd2) | (word_now[x] + 6'd1 >= count_now[x]));
    end
  end

  // The request drops for a cycle after its grant, which keeps fetch_gnt out of the next choice.
  // At round_start a waiting next-round request stays up as the same word of the new round,
  // and a waiting old-round request is withdrawn.
  assign hold = fetch_req & ~fetch_gnt & (~round_start | fetch_next);
  assign choice = (wanted == 2'b11) ? ~fetch_seg : wanted[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_seg <= 1'b0;
      fetch_next <= 1'b0;
      fetch_word <= '0;
    end else if (taken) begin
      fetch_req <= 1'b0;
    end else if (hold) begin
      fetch_next <= fetch_next & ~round_start;
    end else begin
      fetch_req <= wanted != 2'b00;
      fetch_seg <= choice;
      fetch_next <= count_now[choice][5];
      fetch_word <= count_now[choice][4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (!rst_n) begin
        fetched[x] <= 6'd32;
        landed[x] <= 6'd32;
      end else begin
        fetched[x] <= fetched_new[x];
        landed[x] <= landed_new[x];
      end
    end
  end

  // words granted in the old round are dropped if round_start comes before they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      granted_valid <= taken;
      arriving_valid <= granted_valid;
    end
  end

  always_ff @(posedge clk) begin
    granted_segment <= fetch_seg;
    granted_next <= fetch_next & ~round_start;
    granted_keep <= ~round_start | fetch_next;
    arriving_segment <= granted_segment;
    arriving_keep <= granted_keep & (~round_start | granted_next);
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (landing[x]) begin
        buffer[x][landed[x][0]] <= fill_data;
      end
    end
  end

  // CHECKS
  step_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) step |-> ready);
  fill_when_granted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_valid == arriving_valid);

endmodule

// Decoder lane that turns the symbols of its A and B segments back into stored data words.
module esc_dec_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1007:0] table_rows,
  input  logic          round_start,
  input  logic          step,
  input  logic [2:0]    symbol,
  output logic          ready,
  output logic          flushed,
  output logic [1:0]    underrun,
  output logic [1:0]    tail,
  output logic          store_req,
  output logic          store_seg,
  output logic [4:0]    store_word,
  output logic [63:0]   store_data,
  input  logic          store_gnt
);

  localparam logic [10:0] ROUND_STEPS = 11'd1664;
  localparam logic [9:0]  LAST_SYMBOL = 10'd831;
  localparam logic [5:0]  OFFSET_RISK = 6'd46;   // two more steps can complete the word

  typedef enum logic [2:0] {
    PHASE_RUN,
    PHASE_ROUND,
    PHASE_UNDERRUN,
    PHASE_STORE_PENDING,
    PHASE_STORE_REST,
    PHASE_DONE
  } phase_t;

  // STEP COUNT
  logic [10:0] step_count;
  logic        step_segment;         // segment of the next step
  logic        step_last;

  assign step_segment = step_count[0];
  assign step_last = step_count[10:1] == LAST_SYMBOL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= ROUND_STEPS;
    end else if (round_start) begin
      step_count <= '0;
    end else if (step) begin
      step_count <= step_count + 11'd1;
    end
  end

  // SEGMENT STATE
  logic [8:0]  range_q [2];
  logic [8:0]  low_q [2];
  logic [12:0] position_q [2];       // word (12:6) and offset (5:0) of the next data bit
  logic [1:0]  cut_q;
  logic [1:0]  tail_q;
  logic [1:0]  underrun_q;

  // STAGE 1
  logic [8:0]  select_range;
  logic [62:0] select_row;
  logic [8:0]  bound [9];
  logic        select_valid;

  assign select_range = step_segment ? range_q[1] : range_q[0];
  assign select_row = table_rows[63 * select_range[7:4] +: 63];
  assign bound[0] = '0;
  for (genvar i = 1; i < 8; i++) begin : g_bound
    assign bound[i] = select_row[9 * i - 9 +: 9];
  end
  assign bound[8] = select_range;
  assign select_valid = step & ~cut_q[step_segment];

  // every width of the row is formed before the late symbol picks one
  logic [8:0]  candidate_width [8];

  for (genvar i = 0; i < 8; i++) begin : g_width
    assign candidate_width[i] = bound[i + 1] - bound[i];
  end

  logic        update_valid;
  logic        update_segment;
  logic        update_last;
  logic [8:0]  update_low;
  logic [8:0]  update_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= select_valid & ~round_start;
    end
  end

  always_ff @(posedge clk) begin
    update_segment <= step_segment;
    update_last <= step_last;
    update_low <= bound[{1'b0, symbol}];
    update_width <= candidate_width[symbol];
  end

  // symbols after the cut-off must be zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (round_start) begin
      tail_q <= '0;
    end else if (step && cut_q[step_segment] && symbol != 3'd0) begin
      tail_q[step_segment] <= 1'b1;
    end
  end

  // STAGE 2
  logic [3:0]  shift;
  logic [9:0]  sum;
  logic [8:0]  shifted_low;
  logic [8:0]  shifted_range;
  logic [8:0]  leaving_bits;             // bits leaving L, first at bit 8
  logic [12:0] old_position;
  logic [12:0] new_position;
  logic        near_cut;
  logic [4:0]  cut_sum;
  logic        new_cut;

  always_comb begin
    shift = 4'd9;
    for (int i = 0; i < 9; i++) begin
      if (update_width[i]) begin
        shift = 4'(8 - i);
      end
    end
  end

  assign sum = {1'b0, low_q[update_segment]} + {1'b0, update_low};
  assign shifted_low = sum[8:0] << shift;
  assign shifted_range = update_width << shift;
  assign leaving_bits = sum[8:0] & ~(9'h1FF >> shift);
  assign old_position = position_q[update_segment];
  assign new_position = old_position + {9'd0, shift};
  assign near_cut = old_position[12:4] == 9'd127;
  assign cut_sum = {1'b0, old_position[3:0]} + {1'b0, shift};
  assign new_cut = near_cut & (cut_sum >= 5'd16);

  for (genvar g = 0; g < 2; g++) begin : g_interval
    always_ff @(posedge clk) begin
      if (round_start) begin
        range_q[g] <= 9'd256;
        low_q[g] <= '0;
        position_q[g] <= '1;
      end else if (update_valid && update_segment == g) begin
        range_q[g] <= shifted_range;
        low_q[g] <= shifted_low;
        position_q[g] <= new_position;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cut_q[g] <= 1'b0;
      end else if (round_start) begin
        cut_q[g] <= 1'b0;
      end else if (update_valid && update_segment == g) begin
        cut_q[g] <= new_cut;
      end
    end
  end

  logic        emit_valid;
  logic        emit_segment;
  logic        emit_carry;
  logic        emit_cut;
  logic        emit_last;
  logic [3:0]  emit_count;
  logic [8:0]  emit_bits;
  logic [5:0]  emit_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= update_valid & ~round_start;
    end
  end

  always_ff @(posedge clk) begin
    emit_segment <= update_segment;
    emit_carry <= sum[9];
    emit_cut <= new_cut;
    emit_last <= update_last;
    emit_count <= shift;
    emit_bits <= leaving_bits;
    emit_offset <= old_position[5:0];
  end

  // WORD ASSEMBLY AND STORE DRAIN
  // Each segment holds the word being filled, the last completed word that is not all ones
  // (pending) and the count of completed all-ones words after it. A carry past the filled bits
  // turns that run into zeros and is kept as a flag on the pending word until it settles. An
  // ordered row gives no all-ones word right after such a carry, so the run never mixes values.
  phase_t      phase_q [2];
  logic [63:0] drain_data_q [2];
  logic [4:0]  drain_word_q [2];
  logic [5:0]  drain_count_q [2];   // words left to store
  logic [1:0]  drain_ones_q;        // value of the run words after the first
  logic [1:0]  drain_busy;
  logic [1:0]  grant;
  logic [1:0]  done;
  logic        store_select;

  for (genvar g = 0; g < 2; g++) begin : g_segment
    logic [63:0] word_q;
    logic [5:0]  word_index_q;       // -1 at the start, for the dropped bit 0
    logic [63:0] pending_q;
    logic [5:0]  pending_index_q;    // negative while no data word is pending
    logic        pending_carry_q;
    logic [5:0]  run_count_q;
    logic        run_zero_q;

    logic        step_update;
    logic        round_update;
    logic        underrun_update;
    logic        update;
    logic        sticky;
    logic        carry_in;
    logic [3:0]  count_in;
    logic [8:0]  bits_in;
    logic [5:0]  offset_in;

    assign step_update = emit_valid & (emit_segment == g);
    assign round_update = phase_q[g] == PHASE_ROUND;
    assign underrun_update = (phase_q[g] == PHASE_UNDERRUN) & ~drain_busy[g];
    assign update = step_update | round_update | underrun_update;
    assign sticky = (|word_q) | (|low_q[g]);

    // Round-up enters as a carry below the completed last data word. The inputs follow the phase
    // alone, so the drain state only enables the update.
    always_comb begin
      carry_in = 1'b0;
      count_in = 4'd0;
      bits_in = '0;
      offset_in = '0;
      if (step_update) begin
        carry_in = emit_carry;
        count_in = emit_count;
        bits_in = emit_bits;
        offset_in = emit_offset;
      end else if (round_update) begin
        carry_in = sticky;
      end else if (phase_q[g] == PHASE_UNDERRUN) begin
        count_in = 4'd9;
        bits_in = low_q[g];
        offset_in = position_q[g][5:0];
      end
    end

    // carry into the filled bits
    logic [63:0] open_mask;          // positions not yet filled
    logic [63:0] last_mask;          // last filled position
    logic        filled_ones;
    logic        carry_out;
    logic [63:0] word_plus;
    logic [63:0] word_carried;

    assign open_mask = {64{1'b1}} >> offset_in;
    assign last_mask = ~open_mask & {open_mask[62:0], 1'b1};
    assign filled_ones = &(word_q | open_mask);
    assign carry_out = carry_in & filled_ones;
    assign word_plus = (word_q | open_mask) + 64'd1;
    assign word_carried = carry_in ? word_plus : word_q;

    // append the new bits
    logic [72:0] placed;
    logic [63:0] word_filled;
    logic [6:0]  fill_sum;
    logic [6:0]  open_count;
    logic        head_ones;
    logic        filled_ones_after;
    logic        complete;
    logic        word_ones;

    assign placed = {bits_in, 64'd0} >> offset_in;
    assign word_filled = word_carried | placed[72:9];
    assign fill_sum = {1'b0, offset_in} + {3'd0, count_in};
    assign complete = update & (fill_sum >= 7'd64);

    // all-ones test of the completed word, without waiting for the increment
    assign open_count = 7'd64 - {1'b0, offset_in};
    assign head_ones = &(bits_in | (9'h1FF >> open_count));
    assign filled_ones_after = &(word_q | open_mask | last_mask) & ~|(word_q & last_mask);
    assign word_ones = head_ones & (carry_in ? filled_ones_after : filled_ones);

    // a completed word joins the run or settles the pending word
    logic        settle;
    logic        settle_now;
    logic        pending_virtual;
    logic        pending_plus;
    logic        run_zero_carried;
    logic [5:0]  settle_count;
    logic [63:0] settle_first;
    logic        rest_load;
    logic        drain_load;

    assign settle = complete & ~word_ones;
    assign settle_now = settle | ((phase_q[g] == PHASE_STORE_PENDING) & ~drain_busy[g]);
    assign pending_virtual = pending_index_q[5];
    assign pending_plus = pending_carry_q | carry_out;
    assign run_zero_carried = run_zero_q | carry_out;
    assign settle_count = run_count_q + {5'd0, ~pending_virtual};
    assign settle_first = pending_virtual ? {64{~run_zero_carried}} : (pending_plus ? pending_q + 64'd1 : pending_q);
    assign rest_load = (phase_q[g] == PHASE_STORE_REST) & ~drain_busy[g] & ~word_index_q[5];
    assign drain_load = (settle_now & (settle_count != 6'd0)) | rest_load;

    always_ff @(posedge clk) begin
      if (round_start) begin
        word_q <= '0;
        word_index_q <= '1;
        pending_index_q <= '1;
        pending_carry_q <= 1'b0;
        run_count_q <= '0;
        run_zero_q <= 1'b0;
      end else if (update) begin
        word_q <= complete ? {placed[8:0], 55'd0} : word_filled;
        word_index_q <= word_index_q + {5'd0, complete};
        run_zero_q <= ~complete & run_zero_carried;
        if (settle) begin
          pending_index_q <= word_index_q;
          pending_carry_q <= 1'b0;
          run_count_q <= '0;
        end else begin
          pending_carry_q <= pending_plus;
          run_count_q <= run_count_q + {5'd0, complete};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (settle) begin
        pending_q <= word_filled;
      end
    end

    // DRAIN
    always_ff @(posedge clk) begin
      if (rest_load) begin
        drain_data_q[g] <= word_q;
        drain_word_q[g] <= word_index_q[4:0];
        drain_ones_q[g] <= 1'b0;
      end else if (drain_load) begin
        drain_data_q[g] <= settle_first;
        drain_word_q[g] <= pending_virtual ? 5'd0 : pending_index_q[4:0];
        drain_ones_q[g] <= ~run_zero_carried;
      end else if (grant[g]) begin
        drain_data_q[g] <= {64{drain_ones_q[g]}};
        drain_word_q[g] <= drain_word_q[g] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_count_q[g] <= '0;
      end else if (rest_load) begin
        drain_count_q[g] <= 6'd32 - word_index_q;
      end else if (drain_load) begin
        drain_count_q[g] <= settle_count;
      end else if (grant[g]) begin
        drain_count_q[g] <= drain_count_q[g] - 6'd1;
      end
    end

    assign drain_busy[g] = drain_count_q[g] != 6'd0;
    assign grant[g] = store_gnt & (store_select == g) & drain_busy[g];
    assign done[g] = (phase_q[g] == PHASE_DONE) & ~drain_busy[g];

    // PHASE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q[g] <= PHASE_DONE;
        underrun_q[g] <= 1'b0;
      end else if (round_start) begin
        phase_q[g] <= PHASE_RUN;
        underrun_q[g] <= 1'b0;
      end else begin
        case (phase_q[g])
          PHASE_RUN: begin
            if (step_update && emit_cut) begin
              phase_q[g] <= PHASE_ROUND;
            end else if (step_update && emit_last) begin
              phase_q[g] <= PHASE_UNDERRUN;
            end
          end
          PHASE_ROUND: begin
            phase_q[g] <= PHASE_STORE_PENDING;
          end
          PHASE_UNDERRUN: begin
            if (underrun_update) begin
              phase_q[g] <= PHASE_STORE_PENDING;
              underrun_q[g] <= 1'b1;
            end
          end
          PHASE_STORE_PENDING: begin
            if (!drain_busy[g]) begin
              phase_q[g] <= PHASE_STORE_REST;
            end
          end
          PHASE_STORE_REST: begin
            if (!drain_busy[g]) begin
              phase_q[g] <= PHASE_DONE;
            end
          end
          default: begin
            phase_q[g] <= phase_q[g];
          end
        endcase
      end
    end

`ifndef SYNTHESIS
    drain_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) settle |-> !drain_busy[g]);
`endif
  end

  // STORE PORT
  // The selected drain stays on the port until its word is granted, then the other drain gets a
  // turn.
  assign store_req = store_select ? drain_busy[1] : drain_busy[0];
  assign store_seg = store_select;
  assign store_word = store_select ? drain_word_q[1] : drain_word_q[0];
  assign store_data = store_select ? drain_data_q[1] : drain_data_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_select <= 1'b0;
    end else if ((!store_req || store_gnt) && drain_busy[~store_select]) begin
      store_select <= ~store_select;
    end
  end

  // READY AND FLUSH
  // A step may complete a word only when the offset is near the word end, and the drain must then
  // be empty. The check allows for one earlier step of the same segment still in stage 2.
  logic [1:0] store_risk;
  logic       ready_next;

  for (genvar g = 0; g < 2; g++) begin : g_risk
    assign store_risk[g] = drain_busy[g] & ~cut_q[g] & (position_q[g][5:0] >= OFFSET_RISK);
  end

  assign ready_next = step ? ~store_risk[~step_segment] : ~store_risk[step_segment];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      flushed <= 1'b0;
    end else begin
      ready <= ready_next;
      if (round_start) begin
        flushed <= 1'b0;
      end else if (step_count == ROUND_STEPS && done == 2'b11) begin
        flushed <= 1'b1;
      end
    end
  end

  assign underrun = underrun_q;
  assign tail = tail_q;

endmodule

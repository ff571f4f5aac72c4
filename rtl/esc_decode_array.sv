// Decoder lane array with its round sequencing and table copy control.
module esc_decode_array #(
  parameter int LANES = 8,
  localparam int ROUND_BITS = (LANES == 8) ? 2 : 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // table register file
  input  logic [1007:0]         table_rows,
  input  logic [7:0]            table_checksum,
  input  logic                  table_done,
  output logic                  copy_req,
  output logic [2:0]            copy_set,
  input  logic                  copy_gnt,
  // received frames
  input  logic                  frame_valid,
  input  logic [1:0]            frame_port,
  input  logic [2:0]            frame_set,
  input  logic [15:0]           frame_tag,
  input  logic [7:0]            frame_checksum,
  output logic                  frame_pop,
  input  logic                  group_valid,
  input  logic [3*LANES-1:0]    group,
  output logic                  group_take,
  // decode banks
  output logic [LANES-1:0]      store_req,
  output logic [8*LANES-1:0]    store_address,
  output logic [64*LANES-1:0]   store_data,
  input  logic [LANES-1:0]      store_gnt,
  // decoded rounds, one slot set per round parity
  output logic [1:0]            slot_full,
  output logic [3:0]            slot_port,
  output logic [5:0]            slot_set,
  output logic [31:0]           slot_tag,
  output logic [1:0]            slot_checksum_bad,
  output logic [2*ROUND_BITS-1:0] slot_round,
  output logic [4*LANES-1:0]    slot_errors,
  input  logic                  slot_release,
  input  logic                  slot_release_parity,
  // flags
  output logic                  underrun_set,
  output logic                  tail_set,
  output logic                  checksum_set
);

  localparam logic [ROUND_BITS-1:0] LAST_ROUND = '1;
  localparam logic [10:0] LAST_STEP = 11'd1663;

  logic                  frame_active;
  logic                  copy_busy;
  logic                  checksum_bad;
  logic                  checksum_mismatch;
  logic                  stepping;
  logic                  draining;
  logic                  started;
  logic                  round_start;
  logic                  current_parity;
  logic [10:0]           step_count;
  logic [2:0]            end_wait;
  logic [ROUND_BITS-1:0] round_in_frame;
  logic [2:0]            clock_tail;
  logic                  frame_ready;
  logic                  running;
  logic                  last_step;
  logic                  start_now;
  logic                  ending;
  logic                  step;
  logic                  all_flushed;
  logic                  busy;
  logic                  lane_clock_enable;
  logic                  all_ready;
  logic [LANES-1:0]      lane_round_start;     // one copy per lane
  logic [LANES-1:0]      lane_go;              // one copy per lane
  logic [LANES-1:0]      lane_reset_n;         // one copy per lane
  logic                  final_step;
  logic [2*LANES-1:0]    segment_errors;
  logic [1:0]            round_port;
  logic [2:0]            round_set;
  logic [15:0]           round_tag;
  logic                  round_checksum_bad;
  logic [ROUND_BITS-1:0] round_index;
  logic                  round_parity;

  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_flushed;
  logic [2*LANES-1:0]    lane_underrun;
  logic [2*LANES-1:0]    lane_tail;
  logic [LANES-1:0]      lane_store_seg;
  logic [5*LANES-1:0]    lane_store_word;

  // FRAME AND TABLE COPY
  assign copy_req = frame_valid & ~frame_active & ~copy_busy;
  assign copy_set = frame_set;
  assign frame_ready = copy_busy & table_done;
  assign checksum_mismatch = table_checksum != frame_checksum;
  assign checksum_set = frame_ready & checksum_mismatch;

  // ROUND SEQUENCING
  // Each lane takes round_start and the step enable from its own flop, so
  // only the ready and symbol terms cross the array in the step cycle.
  // A round starts once the lanes have stored every word of the previous
  // one and egress has read the slots of the round before that. The frame
  // leaves the queue at its last step, so the next frame's table copy can
  // start while the lanes still store; they read the table only in stage 1.
  assign running = stepping | draining;
  assign all_flushed = &lane_flushed;
  assign last_step = step & final_step;
  assign ending = draining & end_wait == 3'd0 & all_flushed;
  assign start_now = (frame_ready | frame_active)
                   & ~round_start
                   & ~slot_full[~current_parity]
                   & (~running | ending)
                   & (all_flushed | ~started);
  assign all_ready = &lane_ready;
  assign step = lane_go[0] & all_ready & group_valid;
  assign group_take = step;

  assign frame_pop = last_step & round_in_frame == LAST_ROUND;
  assign segment_errors = lane_underrun | lane_tail;
  assign underrun_set = ending & (|lane_underrun);
  assign tail_set = ending & (|lane_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      copy_busy <= 1'b0;
      checksum_bad <= 1'b0;
      stepping <= 1'b0;
      draining <= 1'b0;
      started <= 1'b0;
      round_start <= 1'b0;
      lane_round_start <= '0;
      lane_go <= '0;
      current_parity <= 1'b1;
      step_count <= 11'd0;
      final_step <= 1'b0;
      end_wait <= 3'd0;
      round_in_frame <= '0;
    end
    else begin
      round_start <= start_now;
      lane_round_start <= {LANES{start_now}};
      lane_go <= {LANES{stepping & ~last_step & ~start_now}};
      if (copy_gnt) begin
        copy_busy <= 1'b1;
      end
      else if (frame_ready) begin
        copy_busy <= 1'b0;
      end
      if (frame_ready) begin
        frame_active <= 1'b1;
        checksum_bad <= checksum_mismatch;
      end
      else if (frame_pop) begin
        frame_active <= 1'b0;
      end
      if (frame_ready) begin
        round_in_frame <= '0;
      end
      else if (last_step) begin
        round_in_frame <= round_in_frame + 1'b1;
      end
      if (start_now) begin
        stepping <= 1'b1;
        started <= 1'b1;
        current_parity <= ~current_parity;
        step_count <= 11'd0;
      end
      else if (step) begin
        step_count <= step_count + 11'd1;
        final_step <= step_count == LAST_STEP - 11'd1;
        if (last_step) begin
          stepping <= 1'b0;
        end
      end
      if (last_step) begin
        draining <= 1'b1;
        end_wait <= 3'd4;
      end
      else if (ending) begin
        draining <= 1'b0;
      end
      else if (end_wait != 3'd0) begin
        end_wait <= end_wait - 3'd1;
      end
    end
  end

  // ROUND FIELDS
  // The fields are taken at the round's start, since the frame may leave
  // the queue before the round ends.
  always_ff @(posedge clk) begin
    if (start_now) begin
      round_port <= frame_port;
      round_set <= frame_set;
      round_tag <= frame_tag;
      round_checksum_bad <= frame_ready ? checksum_mismatch : checksum_bad;
      round_index <= frame_ready ? '0 : round_in_frame;
      round_parity <= ~current_parity;
    end
  end

  // DECODED ROUND SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        if (ending && round_parity == p[0]) begin
          slot_full[p] <= 1'b1;
        end
        else if (slot_release && slot_release_parity == p[0]) begin
          slot_full[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      if (round_parity) begin
        slot_port[3:2] <= round_port;
        slot_set[5:3] <= round_set;
        slot_tag[31:16] <= round_tag;
        slot_checksum_bad[1] <= round_checksum_bad;
        slot_round[2*ROUND_BITS-1:ROUND_BITS] <= round_index;
        slot_errors[4*LANES-1:2*LANES] <= segment_errors;
      end
      else begin
        slot_port[1:0] <= round_port;
        slot_set[2:0] <= round_set;
        slot_tag[15:0] <= round_tag;
        slot_checksum_bad[0] <= round_checksum_bad;
        slot_round[ROUND_BITS-1:0] <= round_index;
        slot_errors[2*LANES-1:0] <= segment_errors;
      end
    end
  end

  // LANE CLOCK ENABLE
  assign busy = frame_valid | frame_active | copy_busy | running;
  assign lane_clock_enable = ~rst_n | busy | clock_tail != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_tail <= 3'd4;
    end
    else if (busy) begin
      clock_tail <= 3'd4;
    end
    else if (clock_tail != 3'd0) begin
      clock_tail <= clock_tail - 3'd1;
    end
  end

  // LANE RESET
  // A local copy per lane keeps the reset net short, and the lanes leave
  // reset one cycle after the array.
  always_ff @(posedge clk) begin
    lane_reset_n <= {LANES{rst_n}};
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic lane_clk;

    esc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    esc_dec_lane u_lane (
      .clk         (lane_clk),
      .rst_n       (lane_reset_n[i]),
      .table_rows  (table_rows),
      .round_start (lane_round_start[i]),
      .step        (lane_go[i] & all_ready & group_valid),
      .symbol      (group[3*i +: 3]),
      .ready       (lane_ready[i]),
      .flushed     (lane_flushed[i]),
      .underrun    (lane_underrun[2*i +: 2]),
      .tail        (lane_tail[2*i +: 2]),
      .store_req   (store_req[i]),
      .store_seg   (lane_store_seg[i]),
      .store_word  (lane_store_word[5*i +: 5]),
      .store_data  (store_data[64*i +: 64]),
      .store_gnt   (store_gnt[i])
    );

    // Bank address: lane group, round parity, segment, word.
    assign store_address[8*i +: 8] = {i >= 4,
                                      current_parity,
                                      lane_store_seg[i],
                                      lane_store_word[5*i +: 5]};
  end

endmodule

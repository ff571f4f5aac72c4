// Encoder lane array with its round sequencing and table copy control.
module esc_encode_array #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // table register file
  input  logic [1007:0]     table_rows,
  input  logic [7:0]        table_checksum,
  input  logic              table_done,
  output logic              copy_req,
  output logic [2:0]        copy_set,
  input  logic              copy_gnt,
  // pages and segment slots
  input  logic              page_valid,
  input  logic [15:0]       page_tag,
  input  logic [1:0]        page_port,
  input  logic [2:0]        page_set,
  output logic              page_pop,
  input  logic [1:0]        round_ready,
  output logic              round_release,
  output logic              round_release_parity,
  // encode banks
  output logic [LANES-1:0]    fetch_req,
  output logic [8*LANES-1:0]  fetch_address,
  input  logic [LANES-1:0]    fetch_gnt,
  input  logic [LANES-1:0]    fill_valid,
  input  logic [64*LANES-1:0] fill_data,
  // packer
  output logic              frame_start,
  output logic [15:0]       frame_tag,
  output logic [2:0]        frame_set,
  output logic [7:0]        frame_checksum,
  output logic [1:0]        frame_port,
  input  logic              packer_room,
  output logic              group_valid,
  output logic [3*LANES-1:0] group,
  // flags
  output logic              overrun_set
);

  localparam int ROUND_BITS = (LANES == 8) ? 2 : 3;
  localparam logic [ROUND_BITS-1:0] LAST_ROUND = '1;
  localparam logic [10:0] LAST_STEP = 11'd1663;

  logic                  page_active;
  logic                  copy_busy;
  logic                  stepping;
  logic                  draining;
  logic                  round_start;
  logic                  current_parity;
  logic                  ending_parity;
  logic [10:0]           step_count;
  logic [2:0]            end_wait;
  logic [ROUND_BITS-1:0] round_in_page;
  logic [2:0]            clock_tail;
  logic                  running;
  logic                  last_step;
  logic                  start_now;
  logic                  ending;
  logic                  step;
  logic                  next_avail;
  logic                  fetch_allowed;
  logic                  fetch_allowed_next;
  logic                  busy;
  logic                  lane_clock_enable;
  logic                  all_ready;
  logic [LANES-1:0]      lane_round_start;     // one copy per lane
  logic [LANES-1:0]      lane_go;              // one copy per lane
  logic [LANES-1:0]      lane_reset_n;         // one copy per lane
  logic                  final_step;

  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_fetch_req;
  logic [LANES-1:0]      lane_fetch_seg;
  logic [LANES-1:0]      lane_fetch_next;
  logic [5*LANES-1:0]    lane_fetch_word;
  logic [2*LANES-1:0]    lane_overrun;

  // PAGE AND TABLE COPY
  assign copy_req = page_valid & ~page_active & ~copy_busy;
  assign copy_set = page_set;
  assign frame_start = copy_busy & table_done;
  assign frame_tag = page_tag;
  assign frame_set = page_set;
  assign frame_checksum = table_checksum;
  assign frame_port = page_port;

  // ROUND SEQUENCING
  // Each lane takes round_start and the step enable from its own flop, so
  // only the ready and room terms cross the array in the step cycle.
  // The lanes give their overrun bits 4 cycles after the last step, and the
  // next round of the same page starts in that very cycle. At the last step
  // of a page the page leaves the queue, so the next page's table copy can
  // start at once; the lanes read the table only in stage 1.
  assign running = stepping | draining;
  assign last_step = step & final_step;
  assign start_now = round_ready[~current_parity] & ~round_start
                   & ((frame_start & ~running)
                    | (page_active & ~running)
                    | (page_active & draining & end_wait == 3'd1));
  assign ending = draining & end_wait == 3'd0;
  assign all_ready = &lane_ready;
  assign step = lane_go[0] & all_ready & packer_room;
  assign next_avail = running & round_ready[~current_parity];

  assign fetch_allowed_next = ~start_now & (stepping | (draining & ~ending));
  assign page_pop = last_step & round_in_page == LAST_ROUND;
  assign round_release = ending;
  assign round_release_parity = ending_parity;
  assign overrun_set = ending & (|lane_overrun);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      copy_busy <= 1'b0;
      stepping <= 1'b0;
      draining <= 1'b0;
      round_start <= 1'b0;
      fetch_allowed <= 1'b0;
      lane_round_start <= '0;
      lane_go <= '0;
      current_parity <= 1'b1;
      ending_parity <= 1'b0;
      step_count <= 11'd0;
      final_step <= 1'b0;
      end_wait <= 3'd0;
      round_in_page <= '0;
      group_valid <= 1'b0;
    end
    else begin
      round_start <= start_now;
      fetch_allowed <= fetch_allowed_next;
      group_valid <= step;
      lane_round_start <= {LANES{start_now}};
      lane_go <= {LANES{stepping & ~last_step & ~start_now}};
      if (copy_gnt) begin
        copy_busy <= 1'b1;
      end
      else if (frame_start) begin
        copy_busy <= 1'b0;
      end
      if (frame_start) begin
        page_active <= 1'b1;
      end
      else if (page_pop) begin
        page_active <= 1'b0;
      end
      if (frame_start) begin
        round_in_page <= '0;
      end
      else if (last_step) begin
        round_in_page <= round_in_page + 1'b1;
      end
      if (start_now) begin
        stepping <= 1'b1;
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
        ending_parity <= current_parity;
        end_wait <= 3'd3;
      end
      else if (ending) begin
        draining <= 1'b0;
      end
      else if (end_wait != 3'd0) begin
        end_wait <= end_wait - 3'd1;
      end
    end
  end

  // LANE CLOCK ENABLE
  // The clock runs on for a few cycles after the array goes idle, so that
  // fill data granted at the end of a round still reach their lane.
  assign busy = page_valid | page_active | copy_busy | running;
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

    esc_enc_lane u_lane (
      .clk         (lane_clk),
      .rst_n       (lane_reset_n[i]),
      .table_rows  (table_rows),
      .round_start (lane_round_start[i]),
      .next_avail  (next_avail),
      .step        (lane_go[i] & all_ready & packer_room),
      .ready       (lane_ready[i]),
      .symbol      (group[3*i +: 3]),
      .overrun     (lane_overrun[2*i +: 2]),
      .fetch_req   (lane_fetch_req[i]),
      .fetch_seg   (lane_fetch_seg[i]),
      .fetch_next  (lane_fetch_next[i]),
      .fetch_word  (lane_fetch_word[5*i +: 5]),
      .fetch_gnt   (fetch_gnt[i]),
      .fill_valid  (fill_valid[i]),
      .fill_data   (fill_data[64*i +: 64])
    );

    // Bank address: lane group, round parity, segment, word.
    assign fetch_req[i] = lane_fetch_req[i] & fetch_allowed;
    assign fetch_address[8*i +: 8] = {i >= 4,
                                      lane_fetch_next[i] ^ current_parity,
                                      lane_fetch_seg[i],
                                      lane_fetch_word[5*i +: 5]};
  end

endmodule

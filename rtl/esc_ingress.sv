// Ingress packet handling: segment slots, pages, configuration and credits.
module esc_ingress #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  // stream head from the input port
  input  logic        head_valid,
  input  logic [65:0] head_data,
  output logic        head_take,
  // credits
  output logic        credit,
  output logic        credit_init,
  // encode bank writes
  output logic [3:0]  write_req,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic [3:0]  write_gnt,
  // page queue
  output logic        page_valid,
  output logic [15:0] page_tag,
  output logic [1:0]  page_port,
  output logic [2:0]  page_set,
  input  logic        page_pop,
  input  logic        page_copy_gnt,
  // segment slots
  output logic [1:0]  round_ready,
  input  logic        round_release,
  input  logic        round_release_parity,
  // table store
  output logic        access_req,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [63:0] access_data,
  input  logic        access_gnt,
  // configuration responses
  input  logic        response_busy,
  output logic        response_load,
  output logic [63:0] response_header,
  output logic        response_data_now,
  output logic [63:0] response_data,
  // flags
  output logic        flag_read,
  input  logic [4:0]  flags
);

  localparam int SEGMENT_BITS = (LANES == 8) ? 4 : 3;
  localparam int ROUND_SEGMENTS = 2 * LANES;
  localparam logic [5:0] FULL_COUNT = 6'(ROUND_SEGMENTS);
  localparam logic [7:0] RELEASE_CREDITS = 8'(ROUND_SEGMENTS);

  localparam logic [3:0] TYPE_SEG_WRITE = 4'h1;
  localparam logic [3:0] TYPE_ROW_WRITE = 4'h2;
  localparam logic [3:0] TYPE_ROW_READ = 4'h3;
  localparam logic [3:0] TYPE_FLAG_READ = 4'h4;
  localparam logic [3:0] TYPE_ROW_DATA = 4'hA;
  localparam logic [3:0] TYPE_FLAG_DATA = 4'hB;

  typedef enum logic [1:0] {
    HEADER,
    SEGMENT,
    ROW,
    DROP
  } state_t;

  state_t      state;
  logic        seeking;
  logic [2:0]  segment_lane;
  logic        segment_half;
  logic        segment_parity;
  logic [5:0]  segment_word;
  logic [6:0]  row_address;
  logic [5:0]  filled [2];
  logic [1:0]  queue_count;
  logic [15:0] queue_tag [2];
  logic [1:0]  queue_port [2];
  logic [2:0]  queue_set [2];
  logic        head_copied;
  logic [7:0]  credits_owed;

  logic        beat_first;
  logic        beat_last;
  logic [3:0]  beat_type;
  logic [5:0]  beat_index;
  logic        beat_parity;
  logic [2:0]  beat_lane;
  logic        copy_pending;
  logic        queue_full;
  logic        header_beat;
  logic        drop_segment;
  logic        start_segment;
  logic        segment_write;
  logic        segment_written;
  logic        segment_done;
  logic        header_done;
  logic        page_push;
  logic        credit_add;
  logic        next_packet;

  // HEADER FIELDS
  assign beat_first = head_data[64];
  assign beat_last = head_data[65];
  assign beat_type = head_data[3:0];
  assign beat_index = head_data[17:12];
  assign beat_parity = beat_index[SEGMENT_BITS];
  assign beat_lane = 3'(beat_index[SEGMENT_BITS-1:1]);

  assign queue_full = queue_count == 2'd2;
  assign copy_pending = queue_full | (queue_count == 2'd1 & ~head_copied);
  assign header_beat = state == HEADER & head_valid & beat_first;

  // PACKET DECISIONS
  // After reset a page is taken only from its segment 0, and every segment
  // dropped before it returns its credit.
  assign drop_segment = header_beat & beat_type == TYPE_SEG_WRITE & seeking & beat_index != 6'd0;
  assign start_segment = header_beat & beat_type == TYPE_SEG_WRITE & ~drop_segment
                       & ~(beat_index == 6'd0 & queue_full)
                       & filled[beat_parity] != FULL_COUNT;
  assign page_push = start_segment & beat_index == 6'd0;

  assign segment_write = state == SEGMENT & head_valid & ~segment_word[5];
  assign segment_written = |(write_req & write_gnt);
  // A segment's slot counts at its last data word, or at its packet's last beat if that
  // comes earlier; a SEG_WRITE of its header alone counts at the header.
  assign segment_done = segment_written & (segment_word == 6'd31 | beat_last);
  assign header_done = start_segment & beat_last;

  assign access_req = (header_beat & beat_type == TYPE_ROW_READ & ~response_busy)
                    | (state == ROW & head_valid & ~copy_pending);
  assign access_write = state == ROW;
  assign access_address = (state == ROW) ? row_address : {head_data[10:8], head_data[15:12]};
  assign access_data = head_data[63:0];

  assign flag_read = header_beat & beat_type == TYPE_FLAG_READ & ~response_busy;
  assign response_load = flag_read | (header_beat & beat_type == TYPE_ROW_READ & access_gnt);
  assign response_header = {head_data[63:4], (beat_type == TYPE_FLAG_READ) ? TYPE_FLAG_DATA : TYPE_ROW_DATA};
  assign response_data_now = beat_type == TYPE_FLAG_READ;
  assign response_data = {59'd0, flags};

  always_comb begin
    head_take = 1'b0;
    case (state)
      HEADER: begin
        if (head_valid && !beat_first) begin
          head_take = 1'b1;
        end
        else if (header_beat) begin
          case (beat_type)
            TYPE_SEG_WRITE: head_take = drop_segment | start_segment;
            TYPE_ROW_READ: head_take = access_gnt;
            TYPE_FLAG_READ: head_take = flag_read;
            default: head_take = 1'b1;
          endcase
        end
      end
      SEGMENT: head_take = head_valid & (segment_word[5] | segment_written);
      ROW: head_take = access_gnt;
      default: head_take = head_valid;
    endcase
  end

  assign next_packet = head_take & beat_last;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      seeking <= 1'b1;
    end
    else begin
      if (state == HEADER && header_beat && head_take && !beat_last) begin
        case (beat_type)
          TYPE_SEG_WRITE: state <= drop_segment ? DROP : SEGMENT;
          TYPE_ROW_WRITE: state <= ROW;
          default: state <= DROP;
        endcase
      end
      else if (state == ROW && head_take) begin
        state <= beat_last ? HEADER : DROP;
      end
      else if (state != HEADER && next_packet) begin
        state <= HEADER;
      end
      if (page_push) begin
        seeking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_segment) begin
      segment_lane <= beat_lane;
      segment_half <= beat_index[0];
      segment_parity <= beat_parity;
    end
    if (header_beat && beat_type == TYPE_ROW_WRITE) begin
      row_address <= {head_data[10:8], head_data[15:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (start_segment) begin
      segment_word <= 6'd0;
    end
    else if (state == SEGMENT && head_take) begin
      segment_word <= segment_word + {5'd0, ~segment_word[5]};
    end
  end

  // BANK WRITES
  always_comb begin
    write_req = 4'b0000;
    write_req[segment_lane[1:0]] = segment_write;
  end

  assign write_address = {(LANES == 8) ? segment_lane[2] : 1'b0, segment_parity, segment_half, segment_word[4:0]};
  assign write_data = head_data[63:0];

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled[0] <= 6'd0;
      filled[1] <= 6'd0;
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        if (round_release && round_release_parity == p[0]) begin
          filled[p] <= 6'd0;
        end
        else if ((segment_done && segment_parity == p[0]) || (header_done && beat_parity == p[0])) begin
          filled[p] <= filled[p] + 6'd1;
        end
      end
    end
  end

  assign round_ready[0] = filled[0] == FULL_COUNT;
  assign round_ready[1] = filled[1] == FULL_COUNT;

  // PAGE QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      head_copied <= 1'b0;
    end
    else begin
      queue_count <= queue_count + {1'b0, page_push} - {1'b0, page_pop};
      if (page_pop) begin
        head_copied <= 1'b0;
      end
      else if (page_copy_gnt) begin
        head_copied <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_pop) begin
      queue_tag[0] <= queue_tag[1];
      queue_port[0] <= queue_port[1];
      queue_set[0] <= queue_set[1];
    end
    if (page_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && page_pop)) begin
        queue_tag[0] <= head_data[39:24];
        queue_port[0] <= head_data[5:4];
        queue_set[0] <= head_data[10:8];
      end
      else begin
        queue_tag[1] <= head_data[39:24];
        queue_port[1] <= head_data[5:4];
        queue_set[1] <= head_data[10:8];
      end
    end
  end

  assign page_valid = queue_count != 2'd0;
  assign page_tag = queue_tag[0];
  assign page_port = queue_port[0];
  assign page_set = queue_set[0];

  // CREDITS
  assign credit_add = drop_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 8'd0;
    end
    else begin
      credits_owed <= credits_owed
                    + {7'd0, credit_add}
                    + (round_release ? RELEASE_CREDITS : 8'd0)
                    - {7'd0, credits_owed != 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit <= 1'b0;
      credit_init <= 1'b1;
    end
    else begin
      credit <= credits_owed != 8'd0;
      credit_init <= 1'b0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(page_pop && queue_count == 2'd0));
    end
  end

endmodule

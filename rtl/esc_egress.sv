// Egress: decoded segment packets in page order and configuration responses.
module esc_egress #(
  parameter int LANES = 8,
  localparam int SEGMENT_BITS = (LANES == 8) ? 4 : 3,
  localparam int ROUND_BITS = 6 - SEGMENT_BITS
) (
  input  logic               clk,
  input  logic               rst_n,
  // decoded rounds
  input  logic [1:0]         slot_full,
  input  logic [3:0]         slot_port,
  input  logic [5:0]         slot_set,
  input  logic [31:0]        slot_tag,
  input  logic [1:0]         slot_checksum_bad,
  input  logic [2*ROUND_BITS-1:0] slot_round,
  input  logic [4*LANES-1:0] slot_errors,
  output logic               slot_release,
  output logic               slot_release_parity,
  // decode bank reads
  output logic [3:0]         read_req,
  output logic [7:0]         read_address,
  input  logic [3:0]         read_gnt,
  input  logic [255:0]       read_data,
  // configuration responses
  output logic               response_busy,
  input  logic               response_load,
  input  logic [63:0]        response_header,
  input  logic               response_data_now,
  input  logic [63:0]        response_data,
  input  logic               row_data_valid,
  input  logic [63:0]        row_data,
  // towards the egress port
  output logic               out_valid,
  output logic [65:0]        out_data,
  input  logic               out_take
);

  localparam logic [SEGMENT_BITS-1:0] LAST_SEGMENT = '1;
  localparam logic [3:0] TYPE_SEG_READ = 4'h9;

  typedef enum logic [1:0] {
    IDLE,
    SEGMENT,
    RESPONSE
  } state_t;

  state_t                  state;
  logic                    parity;
  logic [SEGMENT_BITS-1:0] segment;
  logic [4:0]              word;
  logic                    response_valid;
  logic                    response_complete;
  logic [63:0]             response_head;
  logic [63:0]             response_word;

  logic                    room;
  logic                    issue;
  logic                    issue_read;
  logic                    issue_first;
  logic                    issue_last;
  logic [63:0]             issue_data;
  logic                    read_granted;
  logic [2:0]              lane;
  logic [1:0]              bank;
  logic                    segment_error;
  logic [63:0]             segment_header;
  logic [1:0]              round_port;
  logic [2:0]              round_set;
  logic [15:0]             round_tag;
  logic [ROUND_BITS-1:0]   round_index;

  logic                    stage1_valid;
  logic                    stage1_read;
  logic [1:0]              stage1_bank;
  logic [1:0]              stage1_flags;
  logic [63:0]             stage1_data;
  logic                    stage2_valid;
  logic                    stage2_read;
  logic [1:0]              stage2_bank;
  logic [1:0]              stage2_flags;
  logic [63:0]             stage2_data;
  logic [63:0]             stage2_word;
  logic [2:0]              fifo_count;

  // RESPONSE BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_complete <= 1'b0;
    end
    else if (response_load) begin
      response_valid <= 1'b1;
      response_complete <= response_data_now;
    end
    else if (state == RESPONSE && issue) begin
      response_valid <= 1'b0;
      response_complete <= 1'b0;
    end
    else if (row_data_valid) begin
      response_complete <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_head <= response_header;
    end
    if (response_load && response_data_now) begin
      response_word <= response_data;
    end
    else if (row_data_valid) begin
      response_word <= row_data;
    end
  end

  assign response_busy = response_valid;

  // SEGMENT FIELDS
  assign lane = 3'(segment[SEGMENT_BITS-1:1]);
  assign bank = lane[1:0];
  assign round_port = parity ? slot_port[3:2] : slot_port[1:0];
  assign round_set = parity ? slot_set[5:3] : slot_set[2:0];
  assign round_tag = parity ? slot_tag[31:16] : slot_tag[15:0];
  assign round_index = parity ? slot_round[2*ROUND_BITS-1:ROUND_BITS] : slot_round[ROUND_BITS-1:0];
  assign segment_error = slot_checksum_bad[parity] | slot_errors[2*LANES*parity + 32'(segment)];

  assign segment_header = {24'd0,
                           round_tag,
                           6'd0,
                           round_index, segment,
                           segment_error,
                           round_set,
                           2'd0,
                           round_port,
                           TYPE_SEG_READ};

  assign read_address = {(LANES == 8) ? lane[2] : 1'b0, parity, segment[0], word};

  // ISSUE
  // Entries in the FIFO and in the two read stages never exceed its depth.
  assign room = {1'b0, fifo_count} + {3'd0, stage1_valid} + {3'd0, stage2_valid} < 4'd4;

  always_comb begin
    read_req = 4'b0000;
    read_req[bank] = state == SEGMENT & room;
  end

  assign read_granted = |(read_req & read_gnt);

  always_comb begin
    issue = 1'b0;
    issue_read = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_data = response_word;
    case (state)
      IDLE: begin
        issue = room & (response_complete | slot_full[parity]);
        issue_first = 1'b1;
        issue_data = response_complete ? response_head : segment_header;
      end
      SEGMENT: begin
        issue = read_granted;
        issue_read = 1'b1;
        issue_last = word == 5'd31;
      end
      default: begin
        issue = room;
        issue_last = 1'b1;
      end
    endcase
  end

  // Responses go only between segment packets, so one waits for at most one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      parity <= 1'b0;
      segment <= '0;
      word <= 5'd0;
    end
    else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state <= response_complete ? RESPONSE : SEGMENT;
            word <= 5'd0;
          end
        end
        SEGMENT: begin
          if (issue) begin
            word <= word + 5'd1;
            if (word == 5'd31) begin
              state <= IDLE;
              segment <= segment + 1'b1;
              if (segment == LAST_SEGMENT) begin
                parity <= ~parity;
              end
            end
          end
        end
        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign slot_release = state == SEGMENT & issue & word == 5'd31 & segment == LAST_SEGMENT;
  assign slot_release_parity = parity;

  // READ STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end
    else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_read <= issue_read;
      stage1_bank <= bank;
      stage1_flags <= {issue_last, issue_first};
      stage1_data <= issue_data;
    end
    if (stage1_valid) begin
      stage2_read <= stage1_read;
      stage2_bank <= stage1_bank;
      stage2_flags <= stage1_flags;
      stage2_data <= stage1_data;
    end
  end

  assign stage2_word = stage2_read ? read_data[64*stage2_bank +: 64] : stage2_data;

  // OUTPUT FIFO
  esc_fifo #(
    .WIDTH        (66),
    .ADDRESS_BITS (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stage2_valid),
    .push_data ({stage2_flags[1], stage2_flags[0], stage2_word}),
    .pop       (out_take),
    .head_valid(out_valid),
    .head_data (out_data),
    .count     (fifo_count)
  );

endmodule

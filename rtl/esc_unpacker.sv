// Unpacker: whole frames round robin from the four receive ports into symbol groups.
module esc_unpacker #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  // receive port heads, {first, data} each
  input  logic [3:0]         head_valid,
  input  logic [131:0]       head_data,
  output logic [3:0]         head_take,
  // frame headers
  output logic               frame_valid,
  output logic [1:0]         frame_port,
  output logic [2:0]         frame_set,
  output logic [15:0]        frame_tag,
  output logic [7:0]         frame_checksum,
  input  logic               frame_pop,
  // symbol groups
  output logic               group_valid,
  output logic [3*LANES-1:0] group,
  input  logic               group_take
);

  localparam int GROUP_BITS = 3 * LANES;
  localparam int INSERT_STEP = (LANES == 8) ? 8 : 4;
  localparam logic [12:0] LAST_WORD = 13'd4994;       // 3 header and 4992 symbol words at any lane count
  localparam logic [6:0] GROUP_COUNT = 7'(GROUP_BITS);

  logic        in_frame;
  logic [1:0]  selected;
  logic [1:0]  next_port;
  logic [12:0] word_index;
  logic [3:0]  offering;
  logic [3:0]  stray;
  logic        pick_valid;
  logic [1:0]  pick;
  logic        word_valid;
  logic [31:0] word;
  logic        word_take;
  logic        header_take;
  logic        data_take;

  logic [1:0]  queue_count;
  logic [28:0] queue_entry [2];
  logic [28:0] new_entry;
  logic        queue_push;

  logic [63:0] bits;
  logic [6:0]  bit_count;
  logic [6:0]  kept_count;
  logic [63:0] kept_bits;
  logic [63:0] word_placed;
  logic        emit;
  logic [2:0]  group_count;
  logic        fifo_valid;
  logic [GROUP_BITS-1:0] fifo_head;
  logic        head_load;

  // PORT SELECTION
  // Between frames every word without _first is dropped, which also covers
  // the drop after reset.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offering[k] = head_valid[k] & head_data[33*k + 32];
      stray[k] = head_valid[k] & ~head_data[33*k + 32] & ~(in_frame & selected == 2'(k));
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = next_port;
    for (int j = 3; j >= 0; j--) begin
      if (offering[2'(next_port + 2'(j))]) begin
        pick_valid = 1'b1;
        pick = 2'(next_port + 2'(j));
      end
    end
  end

  assign word_valid = in_frame & head_valid[selected];
  assign word = head_data[33*selected +: 32];

  always_comb begin
    head_take = stray;
    head_take[selected] = head_take[selected] | word_take;
  end

  // FRAME WORDS
  assign header_take = word_valid & word_index == 13'd0 & queue_count != 2'd2;
  assign queue_push = header_take;
  assign word_take = header_take
                   | (word_valid & (word_index == 13'd1 | word_index == 13'd2))
                   | data_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      selected <= 2'd0;
      next_port <= 2'd0;
      word_index <= 13'd0;
    end
    else if (!in_frame) begin
      if (pick_valid) begin
        in_frame <= 1'b1;
        selected <= pick;
        word_index <= 13'd0;
      end
    end
    else if (word_take) begin
      word_index <= word_index + 13'd1;
      if (word_index == LAST_WORD) begin
        in_frame <= 1'b0;
        next_port <= selected + 2'd1;
      end
    end
  end

  // FRAME HEADER QUEUE
  assign new_entry = {selected, word[10:8], word[31:16], word[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end
    else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, frame_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && frame_pop)) begin
        queue_entry[0] <= new_entry;
      end
      else begin
        queue_entry[1] <= new_entry;
      end
    end
  end

  assign frame_valid = queue_count != 2'd0;
  assign frame_port = queue_entry[0][28:27];
  assign frame_set = queue_entry[0][26:24];
  assign frame_tag = queue_entry[0][23:8];
  assign frame_checksum = queue_entry[0][7:0];

  // BIT ACCUMULATOR
  // A group leaves whenever the group FIFO has room, and a word enters when
  // it fits in 64 bits.
  assign emit = bit_count >= GROUP_COUNT & group_count != 3'd4;
  assign kept_count = emit ? bit_count - GROUP_COUNT : bit_count;
  assign kept_bits = emit ? (bits >> GROUP_BITS) : bits;
  assign data_take = word_valid & word_index > 13'd2 & kept_count <= 7'd32;

  always_comb begin
    word_placed = 64'd0;
    for (int k = 0; k <= 32; k += INSERT_STEP) begin
      if (kept_count[5:0] == 6'(k)) begin
        word_placed = 64'(word) << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count <= 7'd0;
    end
    else begin
      bit_count <= kept_count + (data_take ? 7'd32 : 7'd0);
    end
  end

  // Bits above the count stay zero from reset on, so a word is merged in
  // with a plain OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits <= 64'd0;
    end
    else if (data_take) begin
      bits <= kept_bits | word_placed;
    end
    else if (emit) begin
      bits <= kept_bits;
    end
  end

  // GROUP FIFO
  esc_fifo #(
    .WIDTH        (GROUP_BITS),
    .ADDRESS_BITS (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (emit),
    .push_data (bits[GROUP_BITS-1:0]),
    .pop       (head_load),
    .head_valid(fifo_valid),
    .head_data (fifo_head),
    .count     (group_count)
  );

  // GROUP REGISTER
  // The lanes use the symbols deep in their first stage, so they come
  // straight from flops.
  assign head_load = fifo_valid & (~group_valid | group_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end
    else if (~group_valid | group_take) begin
      group_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      group <= fifo_head;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_pop && queue_count == 2'd0));
    end
  end

endmodule

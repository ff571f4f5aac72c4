// Packer: frame header and symbol groups into 32-bit channel words.
module esc_packer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  // frame header
  input  logic               frame_start,
  input  logic [15:0]        frame_tag,
  input  logic [2:0]         frame_set,
  input  logic [7:0]         frame_checksum,
  input  logic [1:0]         frame_port,
  // symbol groups
  output logic               room,
  input  logic               group_valid,
  input  logic [3*LANES-1:0] group,
  // words towards the channel ports
  output logic               word_valid,
  output logic [1:0]         word_port,
  output logic               word_first,
  output logic               word_last,
  output logic [31:0]        word_data,
  input  logic               word_take
);

  localparam int GROUP_BITS = 3 * LANES;
  localparam int INSERT_STEP = (LANES == 8) ? 8 : 4;
  localparam logic [12:0] LAST_WORD = 13'd4994;       // 3 header and 4992 symbol words at any lane count
  localparam logic [6:0] GROUP_COUNT = 7'(GROUP_BITS);

  logic [63:0] bits;
  logic [6:0]  bit_count;
  logic [6:0]  kept_count;
  logic [63:0] kept_bits;
  logic [63:0] group_placed;
  logic        emit;
  logic [1:0]  header_left;
  logic [31:0] header_word;
  logic [1:0]  port;
  logic [12:0] word_index;
  logic        header_push;
  logic        push;
  logic [35:0] push_data;
  logic [3:0]  fifo_count;
  logic        fifo_valid;
  logic [35:0] fifo_head;
  logic        head_load;
  logic [35:0] head_data;

  // BIT ACCUMULATOR
  // At most 55 bits are held, and a group always lands below bit 32 on a
  // multiple of the step, so the insert shifter has few positions.
  assign emit = bit_count >= 7'd32;
  assign kept_count = emit ? bit_count - 7'd32 : bit_count;
  assign kept_bits = emit ? {32'd0, bits[63:32]} : bits;

  always_comb begin
    group_placed = 64'd0;
    for (int k = 0; k < 32; k += INSERT_STEP) begin
      if (kept_count[4:0] == 5'(k)) begin
        group_placed = 64'(group) << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count <= 7'd0;
    end
    else begin
      bit_count <= kept_count + (group_valid ? GROUP_COUNT : 7'd0);
    end
  end

  // Bits above the count stay zero from reset on, so a group is merged in
  // with a plain OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits <= 64'd0;
    end
    else if (group_valid) begin
      bits <= kept_bits | group_placed;
    end
    else if (emit) begin
      bits <= kept_bits;
    end
  end

  // FRAME HEADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_left <= 2'd0;
    end
    else if (frame_start) begin
      header_left <= 2'd3;
    end
    else if (header_push) begin
      header_left <= header_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      header_word <= {frame_tag, 5'd0, frame_set, frame_checksum};
      port <= frame_port;
    end
    else if (header_push) begin
      header_word <= 32'd0;
    end
  end

  assign header_push = header_left != 2'd0 & ~emit & ~fifo_count[3];

  // WORD FIFO
  assign push = emit | header_push;
  assign push_data = {port,
                      header_push & header_left == 2'd3,
                      emit & word_index == LAST_WORD,
                      emit ? bits[31:0] : header_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 13'd0;
    end
    else if (frame_start) begin
      word_index <= 13'd0;
    end
    else if (push) begin
      word_index <= word_index + 13'd1;
    end
  end

  esc_fifo #(
    .WIDTH        (36),
    .ADDRESS_BITS (3)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (head_load),
    .head_valid(fifo_valid),
    .head_data (fifo_head),
    .count     (fifo_count)
  );

  // OUTPUT REGISTER
  // The port ready inputs then reach only the pop of this register and of
  // the FIFO, not the FIFO's read multiplexer.
  assign head_load = fifo_valid & (~word_valid | word_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end
    else if (~word_valid | word_take) begin
      word_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= fifo_head;
    end
  end

  assign word_port = head_data[35:34];
  assign word_first = head_data[33];
  assign word_last = head_data[32];
  assign word_data = head_data[31:0];

  // ROOM
  // Words from steps already taken fit in the four entries kept free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end
    else begin
      room <= fifo_count <= 4'd3 & header_left == 2'd0 & ~frame_start;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && bit_count != 7'd0));
    end
  end

endmodule

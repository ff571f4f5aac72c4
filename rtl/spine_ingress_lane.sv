// Ingress lane of one instance: packet FIFO, 128-to-64 gearbox and credit stage.
module spine_ingress_lane #(
  parameter int DEPTH = 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [127:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  output logic         room,
  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [63:0]  ing_data,
  output logic         ing_first,
  output logic         ing_last,
  input  logic         ing_credit,
  input  logic         ing_credit_init,
  output logic         lane_credit,
  output logic         lane_credit_init
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [127:0]            storage_data [DEPTH];
  logic                    storage_first [DEPTH];
  logic                    storage_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    stored;
  logic                    out_free;
  logic                    take;
  logic                    read;
  logic                    store;
  logic                    source_valid;
  logic [127:0]            source_data;
  logic                    source_first;
  logic                    source_last;
  logic                    high_valid;
  logic [63:0]             high_data;
  logic                    high_last;

  // PACKET FIFO
  // The entry at the write pointer is always free when a beat arrives, so it
  // is written even when the beat bypasses the FIFO into the gearbox.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [127:0] entry_data;
    logic         entry_first;
    logic         entry_last;

    assign entry_write = write & (write_pointer == POINTER_BITS'(i));

    esc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
      entry_first <= beat_first;
      entry_last <= beat_last;
    end

    assign storage_data[i] = entry_data;
    assign storage_first[i] = entry_first;
    assign storage_last[i] = entry_last;
  end

  assign stored = count != '0;
  assign read = take & stored;
  assign store = write & (stored | ~take);
  assign count_next = count + COUNT_BITS'(store) - COUNT_BITS'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
    end
    else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      room <= count_next != FULL_COUNT;
    end
  end

  // SOURCE SELECT
  // An empty FIFO passes the arriving beat straight to the gearbox.
  assign source_valid = stored | write;
  assign source_data = stored ? storage_data[read_pointer] : beat_data;
  assign source_first = stored ? storage_first[read_pointer] : beat_first;
  assign source_last = stored ? storage_last[read_pointer] : beat_last;

  // GEARBOX
  // A header beat leaves as its low half alone; every other beat leaves as
  // its low half and then its high half.
  assign out_free = ~ing_valid | ing_ready;
  assign take = out_free & ~high_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
      high_valid <= 1'b0;
    end
    else if (out_free) begin
      ing_valid <= high_valid | source_valid;
      high_valid <= ~high_valid & source_valid & ~source_first;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (high_valid) begin
        ing_data <= high_data;
        ing_first <= 1'b0;
        ing_last <= high_last;
      end
      else if (source_valid) begin
        ing_data <= source_data[63:0];
        ing_first <= source_first;
        ing_last <= source_first & source_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && source_valid) begin
      high_data <= source_data[127:64];
      high_last <= source_last;
    end
  end

  // CREDIT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
      lane_credit_init <= 1'b1;
    end
    else begin
      lane_credit <= ing_credit;
      lane_credit_init <= ing_credit_init;
    end
  end

endmodule

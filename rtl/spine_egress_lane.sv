// Egress lane of one instance: station, header stamp, 64-to-128 gearbox and packet FIFO.
module spine_egress_lane #(
  parameter logic [1:0] INSTANCE = 2'd0,
  parameter int         DEPTH = 17
) (
  input  logic                         clk,
  input  logic                         lane_rst_n,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         egr_valid,
  output logic                         egr_ready,
  input  logic [63:0]                  egr_data,
  input  logic                         egr_first,
  input  logic                         egr_last,
  output logic [127:0]                 head_data,
  output logic                         head_first,
  output logic                         head_last,
  output logic [$clog2(DEPTH+1)-1:0]   packets,
  input  logic                         read
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [3:0] SEG_READ = 4'h9;
  localparam logic [3:0] ROW_DATA = 4'hA;
  localparam logic [3:0] FLAG_DATA = 4'hB;

  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic                    beat_first;
  logic                    beat_last;
  logic                    room;
  logic                    accept;
  logic                    in_packet;
  logic                    pending_valid;
  logic [63:0]             pending_data;
  logic [63:0]             stamped_header;
  logic                    write;
  logic [127:0]            write_data;
  logic                    write_last;
  logic [127:0]            storage_data [DEPTH];
  logic                    storage_first [DEPTH];
  logic                    storage_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  // STATION
  spine_skid #(
    .WIDTH(66)
  ) u_station (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_valid),
    .in_hold(1'b0),
    .in_ready(egr_ready),
    .in_data({egr_first, egr_last, egr_data}),
    .out_valid(beat_valid),
    .out_ready(room),
    .out_data({beat_first, beat_last, beat_data})
  );

  assign accept = beat_valid & room;

  // HEADER STAMP
  always_comb begin
    stamped_header = beat_data;
    if (beat_data[3:0] == SEG_READ) begin
      stamped_header[7:6] = INSTANCE;
    end
    else if (beat_data[3:0] == ROW_DATA || beat_data[3:0] == FLAG_DATA) begin
      stamped_header[41:40] = INSTANCE;
    end
  end

  // GEARBOX
  // Beats outside a packet are dropped until the next header.
  always_comb begin
    write = 1'b0;
    write_data = {64'd0, pending_data};
    write_last = beat_last;
    if (accept && beat_first) begin
      write = 1'b1;
      write_data = {64'd0, stamped_header};
    end
    else if (accept && in_packet && pending_valid) begin
      write = 1'b1;
      write_data = {beat_data, pending_data};
    end
    else if (accept && in_packet && beat_last) begin
      write = 1'b1;
      write_data = {64'd0, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      pending_valid <= 1'b0;
    end
    else if (accept) begin
      in_packet <= (beat_first | in_packet) & ~beat_last;
      pending_valid <= ~beat_first & in_packet & ~pending_valid & ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_data <= beat_data;
    end
  end

  // PACKET FIFO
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
      entry_data <= write_data;
      entry_first <= beat_first;
      entry_last <= write_last;
    end

    assign storage_data[i] = entry_data;
    assign storage_first[i] = entry_first;
    assign storage_last[i] = entry_last;
  end

  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
      packets <= '0;
    end
    else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      room <= count_next != FULL_COUNT;
      packets <= packets + COUNT_BITS'(write & write_last) - COUNT_BITS'(read & head_last);
    end
  end

  assign head_data = storage_data[read_pointer];
  assign head_first = storage_first[read_pointer];
  assign head_last = storage_last[read_pointer];

endmodule

// Host input station, packet steering to the four ingress lanes, and credit outputs.
module spine_host_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  input  logic         host_in_first,
  input  logic         host_in_last,
  output logic [3:0]   host_in_credit,
  output logic         host_in_credit_init,
  input  logic [3:0]   lane_room,
  output logic [3:0]   lane_write,
  output logic [127:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  input  logic [3:0]   lane_credit,
  input  logic [3:0]   lane_credit_init
);

  localparam logic [3:0] SEG_WRITE = 4'h1;

  logic       beat_valid;
  logic       beat_ready;
  logic [3:0] header_type;
  logic [1:0] header_channel_instance;
  logic [1:0] header_instance;
  logic       header_broadcast;
  logic [3:0] header_target;
  logic [3:0] beat_header_target;
  logic [3:0] packet_target;
  logic [3:0] beat_target;
  logic       beat_moves;

  // HEADER DECODE
  // The target is decoded ahead of the input station, so the station's
  // output reaches the lane FIFOs through little more than the room check.
  assign header_type = host_in_data[3:0];
  assign header_channel_instance = host_in_data[7:6];
  assign header_instance = host_in_data[41:40];
  assign header_broadcast = host_in_data[42];

  always_comb begin
    if (header_type == SEG_WRITE) begin
      header_target = 4'b0001 << header_channel_instance;
    end
    else if (header_broadcast) begin
      header_target = 4'b1111;
    end
    else begin
      header_target = 4'b0001 << header_instance;
    end
  end

  // INPUT STATION
  // Its ready is registered from the same term as host_in_credit_init, so no beat is taken
  // while host_in_credit_init is high and the host's count matches the slots.
  spine_skid #(
    .WIDTH(134)
  ) u_input (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(host_in_valid),
    .in_hold(|lane_credit_init),
    .in_ready(host_in_ready),
    .in_data({host_in_first, host_in_last, header_target, host_in_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_first, beat_last, beat_header_target, beat_data})
  );

  // STEERING
  // A beat outside a packet has no target and is dropped at once.
  assign beat_target = beat_first ? beat_header_target : packet_target;
  assign beat_ready = &(lane_room | ~beat_target);
  assign beat_moves = beat_valid & beat_ready;
  assign lane_write = beat_target & {4{beat_moves}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_target <= 4'b0000;
    end
    else if (beat_moves) begin
      packet_target <= beat_last ? 4'b0000 : beat_target;
    end
  end

  // CREDIT OUTPUTS
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_in_credit <= 4'b0000;
      host_in_credit_init <= 1'b1;
    end
    else begin
      host_in_credit <= lane_credit;
      host_in_credit_init <= |lane_credit_init;
    end
  end

endmodule

// Round-robin merge of whole packets from the four egress lanes onto host_out.
module spine_host_out #(
  parameter int COUNT_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic [127:0]          head_data [4],
  input  logic [3:0]            head_first,
  input  logic [3:0]            head_last,
  input  logic [COUNT_BITS-1:0] packets [4],
  output logic [3:0]            lane_read,
  output logic                  host_out_valid,
  input  logic                  host_out_ready,
  output logic [127:0]          host_out_data,
  output logic                  host_out_first,
  output logic                  host_out_last
);

  logic         busy;
  logic [1:0]   current;
  logic [3:0]   selected;
  logic         merge_ready;
  logic         send;
  logic         send_last;
  logic [3:0]   available;
  logic [2:0]   rotated;
  logic [1:0]   offset;
  logic [1:0]   chosen;
  logic         choose;
  logic [129:0] merge_data;

  // SEND
  // A packet is started only when it is whole in its FIFO, so it goes out on
  // consecutive cycles whenever host_out is ready.
  assign send = busy & merge_ready;
  assign send_last = send & |(head_last & selected);
  assign lane_read = selected & {4{send}};

  // ROUND ROBIN
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (send_last && current == 2'(i)) begin
        available[i] = packets[i] > COUNT_BITS'(1);
      end
      else begin
        available[i] = packets[i] != '0;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      rotated[j] = available[2'(current + 2'(j) + 2'd1)];
    end
  end

  always_comb begin
    offset = 2'd3;
    if (rotated[0]) begin
      offset = 2'd0;
    end
    else if (rotated[1]) begin
      offset = 2'd1;
    end
    else if (rotated[2]) begin
      offset = 2'd2;
    end
  end

  assign chosen = current + 2'd1 + offset;
  assign choose = ~busy | send_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      current <= 2'd3;
      selected <= 4'b0000;
    end
    else if (choose) begin
      busy <= |available;
      if (|available) begin
        current <= chosen;
        selected <= 4'b0001 << chosen;
      end
    end
  end

  // A one-hot copy of the current instance drives the wide output select.
  always_comb begin
    merge_data = '0;
    for (int i = 0; i < 4; i++) begin
      merge_data = merge_data | ({head_first[i], head_last[i], head_data[i]} & {130{selected[i]}});
    end
  end

  // OUTPUT STATION
  spine_skid #(
    .WIDTH(130),
    .CONTROL_BITS(2)
  ) u_output (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(send),
    .in_hold(1'b0),
    .in_ready(merge_ready),
    .in_data(merge_data),
    .out_valid(host_out_valid),
    .out_ready(host_out_ready),
    .out_data({host_out_first, host_out_last, host_out_data})
  );

endmodule

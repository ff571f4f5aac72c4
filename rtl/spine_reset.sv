// Reset distribution with equal depth to the spine and to every partition.
module spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] codec_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       south_rst_n,
  output logic       port_rst_n
);

  logic       rst_registered;
  logic [3:0] instance_stage;
  logic       south_stage;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    rst_registered <= rst_n;
  end

  // ONE COPY PER INSTANCE
  always_ff @(posedge clk) begin
    instance_stage <= {4{rst_registered}};
    codec_rst_n <= instance_stage;
    lane_rst_n <= instance_stage;
  end

  // HOST SIDE COPY
  always_ff @(posedge clk) begin
    south_stage <= rst_registered;
    south_rst_n <= south_stage;
  end

  // Port-facing flops also see the raw input, so they stop offering and
  // accepting transfers from the first cycle of a reset.
  assign port_rst_n = rst_n & south_rst_n;

endmodule

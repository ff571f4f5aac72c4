// Two-entry pipeline station with a registered ready towards its sender.
module spine_skid #(
  parameter int WIDTH = 64,
  parameter int CONTROL_BITS = 0  // top bits that are reset, for first and last at a port
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_hold,   // ready stays low in the cycle after one with in_hold high
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SPARE_GROUPS = (WIDTH + 129) / 130;

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;
  logic             spare_valid_next;
  logic             spare_load;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // SPARE ENTRY
  always_comb begin
    spare_valid_next = spare_valid;
    if (out_free) begin
      spare_valid_next = 1'b0;
    end
    else if (in_fire) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next & ~in_hold;
    end
  end

  // The spare entry loads only while the output stalls. Its clock is gated in
  // groups of at most 130 bits.
  assign spare_load = ~out_free & in_fire;

  for (genvar g = 0; g < SPARE_GROUPS; g++) begin : g_spare
    localparam int LOW = g * WIDTH / SPARE_GROUPS;
    localparam int HIGH = (g + 1) * WIDTH / SPARE_GROUPS - 1;

    logic            group_clk;
    logic [HIGH:LOW] group_data;

    esc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(spare_load),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= in_data[HIGH:LOW];
    end

    assign spare_data[HIGH:LOW] = group_data;
  end

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= spare_valid | in_fire;
    end
  end

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        out_data[DATA_BITS-1:0] <= spare_data[DATA_BITS-1:0];
      end
      else if (in_fire) begin
        out_data[DATA_BITS-1:0] <= in_data[DATA_BITS-1:0];
      end
    end
  end

  if (CONTROL_BITS > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:DATA_BITS] <= '0;
      end
      else if (out_free) begin
        if (spare_valid) begin
          out_data[WIDTH-1:DATA_BITS] <= spare_data[WIDTH-1:DATA_BITS];
        end
        else if (in_fire) begin
          out_data[WIDTH-1:DATA_BITS] <= in_data[WIDTH-1:DATA_BITS];
        end
      end
    end
  end

endmodule

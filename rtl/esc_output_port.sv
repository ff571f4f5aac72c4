// Output port register group: every port output comes from a flop.
module esc_output_port #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load_valid,
  input  logic [WIDTH-1:0] load_data,
  output logic             load_ready,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  logic gated_clk;
  logic clock_enable;

  assign load_ready = ~port_valid | port_ready;

  // CLOCK GATE
  assign clock_enable = ~rst_n | (load_ready & (load_valid | port_valid));

  esc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTERS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else if (load_ready) begin
      port_valid <= load_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_ready && load_valid) begin
      port_data <= load_data;
    end
  end

endmodule

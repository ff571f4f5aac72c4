// Output port register group with a spare entry, so that no path runs from the port's ready into the core.
//
// The valid flops and the reset control bits run on the free clock; the data
// registers sit behind a clock gate whose enable comes from core-side flops
// and the load request only, with no path from the reset or the port's ready.
module esc_output_port #(
  parameter int WIDTH = 34,
  parameter int CONTROL_BITS = 2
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

  logic             gated_clk;
  logic             clock_enable;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load_fire;
  logic             port_free;

  // HANDSHAKE
  assign load_ready = ~spare_valid;
  assign load_fire = load_valid & load_ready;
  assign port_free = ~port_valid | port_ready;

  // CLOCK GATE
  // The data registers change only when a word is loaded or the spare entry
  // moves to the port, and both need one of these valids.
  assign clock_enable = load_valid | spare_valid;

  esc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (port_free) begin
      port_valid <= spare_valid | load_fire;
      spare_valid <= 1'b0;
    end
    else if (load_fire) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  // The first and last bits are reset, so that they are never unknown while valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_data[WIDTH-1 -: CONTROL_BITS] <= '0;
    end
    else if (port_free && spare_valid) begin
      port_data[WIDTH-1 -: CONTROL_BITS] <= spare_data[WIDTH-1 -: CONTROL_BITS];
    end
    else if (port_free && load_fire) begin
      port_data[WIDTH-1 -: CONTROL_BITS] <= load_data[WIDTH-1 -: CONTROL_BITS];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port_free && spare_valid) begin
      port_data[WIDTH-CONTROL_BITS-1:0] <= spare_data[WIDTH-CONTROL_BITS-1:0];
    end
    else if (port_free && load_fire) begin
      port_data[WIDTH-CONTROL_BITS-1:0] <= load_data[WIDTH-CONTROL_BITS-1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!port_free && load_fire) begin
      spare_data <= load_data;
    end
  end

endmodule

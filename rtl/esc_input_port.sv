// Input port register group: a two-entry skid with a registered ready.
//
// The valid and ready flops run on the free clock, so that neither the reset
// nor the port's valid has to reach a clock gate through the reset logic. The
// data registers sit behind a clock gate whose enable is one OR of the port's
// valid and the spare entry's valid: the writes themselves are guarded below,
// so a gate that opens while the port is not ready changes nothing.
module esc_input_port #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  logic             gated_clk;
  logic             clock_enable;
  logic             accept;
  logic             head_free;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;

  assign accept = port_valid & port_ready;
  assign head_free = ~head_valid | head_take;

  // CLOCK GATE
  // The data registers change only on an accepted beat or when the spare
  // entry moves to the head, and both need one of these valids.
  assign clock_enable = port_valid | spare_valid;

  esc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL
  assign spare_valid_next = ~head_free & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      port_ready <= 1'b0;
    end
    else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      port_ready <= ~spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge gated_clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_data <= spare_data;
      end
      else if (accept) begin
        head_data <= port_data;
      end
    end
    if (!head_free && accept) begin
      spare_data <= port_data;
    end
  end

endmodule

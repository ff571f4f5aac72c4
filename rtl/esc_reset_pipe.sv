// Reset register and distribution stage of the partition.
module esc_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic port_reset_n
);

  logic rst_registered;

  always_ff @(posedge clk) begin
    rst_registered <= rst_n;
    reset_n <= rst_registered;
  end

  // Port flops also take the raw input, so no ready or valid output stays
  // high while rst_n is low.
  assign port_reset_n = rst_n & reset_n;

endmodule

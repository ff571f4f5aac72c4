// Sticky status flags, cleared by a flag read.
module esc_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] set,
  input  logic       read,
  output logic [4:0] flags
);

  // A set in the cycle of a read wins, so the flag is seen by the next read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 5'b00000;
    end
    else if (read) begin
      flags <= set;
    end
    else begin
      flags <= flags | set;
    end
  end

endmodule

// Small first-in first-out buffer in flops.
module esc_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [ADDRESS_BITS:0] count
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == DEPTH[ADDRESS_BITS:0]));
      assert (!(pop && count == '0));
    end
  end

endmodule

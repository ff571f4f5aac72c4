// Table register file of one direction, loaded by a table copy.
module esc_table_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic          load,
  input  logic [63:0]   load_data,
  output logic [1007:0] rows,
  output logic [7:0]    checksum,
  output logic          done
);

  logic       gated_clk;
  logic       sum_valid;
  logic [7:0] row_sum;
  logic [7:0] row_sum_next;
  logic [4:0] rows_summed;

  // ROW REGISTERS
  // The copy reads rows 0 to 15 in order, so the file loads as a shift
  // register and needs no row decoder.
  esc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rows <= {load_data[62:0], rows[1007:63]};
  end

  // CHECKSUM
  always_comb begin
    row_sum_next = 8'd0;
    for (int i = 0; i < 8; i++) begin
      row_sum_next = row_sum_next + load_data[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_sum <= row_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      rows_summed <= 5'd0;
      checksum <= 8'd0;
      done <= 1'b0;
    end
    else begin
      sum_valid <= load;
      if (start) begin
        rows_summed <= 5'd0;
        checksum <= 8'd0;
        done <= 1'b0;
      end
      else if (sum_valid) begin
        rows_summed <= rows_summed + 5'd1;
        checksum <= checksum + row_sum;
        done <= rows_summed == 5'd15;
      end
    end
  end

endmodule

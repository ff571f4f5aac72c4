// Table store bank with its access arbiter and copy sequencer.
module esc_table_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // configuration access from ingress
  input  logic        access_req,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [63:0] access_data,
  output logic        access_gnt,
  // table copies
  input  logic        enc_copy_req,
  input  logic [2:0]  enc_copy_set,
  output logic        enc_copy_gnt,
  input  logic        dec_copy_req,
  input  logic [2:0]  dec_copy_set,
  output logic        dec_copy_gnt,
  // read data, one cycle after the bank output
  output logic        enc_load,
  output logic        dec_load,
  output logic        row_data_valid,
  output logic [63:0] read_data,
  // row parity error of the word in the output register
  output logic        parity_set
);

  localparam logic [1:0] TARGET_NONE = 2'd0;
  localparam logic [1:0] TARGET_ENC = 2'd1;
  localparam logic [1:0] TARGET_DEC = 2'd2;
  localparam logic [1:0] TARGET_ROW = 2'd3;

  logic        burst_active;
  logic        burst_decode;
  logic [2:0]  burst_set;
  logic [3:0]  burst_row;
  logic        issue;
  logic        issue_write;
  logic [6:0]  issue_address;
  logic [1:0]  issue_target;
  logic        ram_select;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [1:0]  target_access;
  logic [1:0]  target_output;

  // ARBITER
  // A copy runs as 16 consecutive reads that nothing else splits.
  assign access_gnt = access_req & ~burst_active;
  assign enc_copy_gnt = enc_copy_req & ~burst_active & ~access_req;
  assign dec_copy_gnt = dec_copy_req & ~burst_active & ~access_req & ~enc_copy_req;

  always_comb begin
    issue = 1'b1;
    issue_write = 1'b0;
    issue_address = {burst_set, burst_row};
    issue_target = burst_decode ? TARGET_DEC : TARGET_ENC;
    if (!burst_active) begin
      if (access_req) begin
        issue_write = access_write;
        issue_address = access_address;
        issue_target = access_write ? TARGET_NONE : TARGET_ROW;
      end
      else if (enc_copy_req) begin
        issue_address = {enc_copy_set, 4'd0};
        issue_target = TARGET_ENC;
      end
      else if (dec_copy_req) begin
        issue_address = {dec_copy_set, 4'd0};
        issue_target = TARGET_DEC;
      end
      else begin
        issue = 1'b0;
        issue_target = TARGET_NONE;
      end
    end
  end

  // COPY SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_decode <= 1'b0;
      burst_set <= 3'd0;
      burst_row <= 4'd0;
    end
    else if (burst_active) begin
      burst_row <= burst_row + 4'd1;
      if (burst_row == 4'd15) begin
        burst_active <= 1'b0;
      end
    end
    else if (enc_copy_gnt) begin
      burst_active <= 1'b1;
      burst_decode <= 1'b0;
      burst_set <= enc_copy_set;
      burst_row <= 4'd1;
    end
    else if (dec_copy_gnt) begin
      burst_active <= 1'b1;
      burst_decode <= 1'b1;
      burst_set <= dec_copy_set;
      burst_row <= 4'd1;
    end
  end

  // BANK INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_select <= 1'b0;
      ram_write <= 1'b0;
      target_access <= TARGET_NONE;
      target_output <= TARGET_NONE;
    end
    else begin
      ram_select <= issue;
      ram_write <= issue & issue_write;
      target_access <= issue_target;
      target_output <= target_access;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ram_address <= issue_address;
    end
    // Bit 63 of a stored row is even parity over the row: the host's bit 63 is not stored.
    if (issue && issue_write) begin
      ram_write_data <= {^access_data[62:0], access_data[62:0]};
    end
  end

  esc_sram_128x64 u_memory (
    .clk         (clk),
    .test_enable (scan_en),
    .select      (ram_select),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_load <= 1'b0;
      dec_load <= 1'b0;
      row_data_valid <= 1'b0;
    end
    else begin
      enc_load <= target_output == TARGET_ENC;
      dec_load <= target_output == TARGET_DEC;
      row_data_valid <= target_output == TARGET_ROW;
    end
  end

  always_ff @(posedge clk) begin
    if (target_output != TARGET_NONE) begin
      read_data <= ram_read_data;
    end
  end

  // PARITY CHECK
  // Every word read from the bank, for a copy of either direction or for a ROW_READ, is checked
  // while it stands in the output register: a word whose 64 bits XOR to 1 sets the flag.
  assign parity_set = (enc_load | dec_load | row_data_valid) & ^read_data;

endmodule

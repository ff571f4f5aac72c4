// Codec partition: ingress, encoder and decoder lane arrays, channel ports and egress.
module esc_codec #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  // stream in
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_first,
  input  logic        ing_last,
  output logic        ing_credit,
  output logic        ing_credit_init,
  // stream out
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_first,
  output logic        egr_last,
  // coded frames out
  output logic        chan_tx0_valid,
  input  logic        chan_tx0_ready,
  output logic [31:0] chan_tx0_data,
  output logic        chan_tx0_first,
  output logic        chan_tx0_last,
  output logic        chan_tx1_valid,
  input  logic        chan_tx1_ready,
  output logic [31:0] chan_tx1_data,
  output logic        chan_tx1_first,
  output logic        chan_tx1_last,
  output logic        chan_tx2_valid,
  input  logic        chan_tx2_ready,
  output logic [31:0] chan_tx2_data,
  output logic        chan_tx2_first,
  output logic        chan_tx2_last,
  output logic        chan_tx3_valid,
  input  logic        chan_tx3_ready,
  output logic [31:0] chan_tx3_data,
  output logic        chan_tx3_first,
  output logic        chan_tx3_last,
  // coded frames in
  input  logic        chan_rx0_valid,
  output logic        chan_rx0_ready,
  input  logic [31:0] chan_rx0_data,
  input  logic        chan_rx0_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        chan_rx0_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        chan_rx1_valid,
  output logic        chan_rx1_ready,
  input  logic [31:0] chan_rx1_data,
  input  logic        chan_rx1_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        chan_rx1_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        chan_rx2_valid,
  output logic        chan_rx2_ready,
  input  logic [31:0] chan_rx2_data,
  input  logic        chan_rx2_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        chan_rx2_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        chan_rx3_valid,
  output logic        chan_rx3_ready,
  input  logic [31:0] chan_rx3_data,
  input  logic        chan_rx3_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        chan_rx3_last
  /* verilator lint_on UNUSEDSIGNAL */
);

  // PARAMETER CHECK
  // Only 4 and 8 lanes divide a page into whole rounds. Any other value
  // instantiates a module that does not exist, so elaboration stops.
  if (LANES != 4 && LANES != 8) begin : gen_lanes_must_be_4_or_8
    esc_codec_lanes_must_be_4_or_8 u_unsupported_lanes ();
  end

  localparam int ROUND_BITS = (LANES == 8) ? 2 : 3;

  // RESET AND TEST
  logic reset_n;
  logic port_reset_n;

  esc_reset_pipe u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // SIGNALS
  logic                  ingress_valid;
  logic [65:0]           ingress_beat;
  logic                  ingress_take;

  logic [3:0]            enc_write_req;
  logic [7:0]            enc_write_address;
  logic [63:0]           enc_write_data;
  logic [3:0]            enc_write_gnt;

  logic                  page_valid;
  logic [15:0]           page_tag;
  logic [1:0]            page_port;
  logic [2:0]            page_set;
  logic                  page_pop;
  logic [1:0]            round_ready;
  logic                  round_release;
  logic                  round_release_parity;

  logic                  access_req;
  logic                  access_write;
  logic [6:0]            access_address;
  logic [63:0]           access_data;
  logic                  access_gnt;
  logic                  enc_copy_req;
  logic [2:0]            enc_copy_set;
  logic                  enc_copy_gnt;
  logic                  dec_copy_req;
  logic [2:0]            dec_copy_set;
  logic                  dec_copy_gnt;
  logic                  enc_load;
  logic                  dec_load;
  logic                  row_data_valid;
  logic [63:0]           table_read_data;

  logic [1007:0]         enc_table_rows;
  logic [7:0]            enc_table_checksum;
  logic                  enc_table_done;
  logic [1007:0]         dec_table_rows;
  logic [7:0]            dec_table_checksum;
  logic                  dec_table_done;

  logic                  response_busy;
  logic                  response_load;
  logic [63:0]           response_header;
  logic                  response_data_now;
  logic [63:0]           response_data;
  logic                  flag_read;
  logic [4:0]            flag_set;
  logic [4:0]            flags;

  logic [LANES-1:0]      fetch_req;
  logic [8*LANES-1:0]    fetch_address;
  logic [LANES-1:0]      fetch_gnt;
  logic [LANES-1:0]      fill_valid;
  logic [64*LANES-1:0]   fill_data;

  logic                  frame_start;
  logic [15:0]           frame_tag;
  logic [2:0]            frame_set;
  logic [7:0]            frame_checksum;
  logic [1:0]            frame_port;
  logic                  packer_room;
  logic                  enc_group_valid;
  logic [3*LANES-1:0]    enc_group;
  logic                  word_valid;
  logic [1:0]            word_port;
  logic                  word_first;
  logic                  word_last;
  logic [31:0]           word_data;
  logic                  word_take;

  logic [3:0]            rx_head_valid;
  logic [131:0]          rx_head_data;
  logic [3:0]            rx_head_take;
  logic                  rx_frame_valid;
  logic [1:0]            rx_frame_port;
  logic [2:0]            rx_frame_set;
  logic [15:0]           rx_frame_tag;
  logic [7:0]            rx_frame_checksum;
  logic                  rx_frame_pop;
  logic                  dec_group_valid;
  logic [3*LANES-1:0]    dec_group;
  logic                  dec_group_take;

  logic [LANES-1:0]      store_req;
  logic [8*LANES-1:0]    store_address;
  logic [64*LANES-1:0]   store_data;
  logic [LANES-1:0]      store_gnt;

  logic [1:0]            slot_full;
  logic [3:0]            slot_port;
  logic [5:0]            slot_set;
  logic [31:0]           slot_tag;
  logic [1:0]            slot_checksum_bad;
  logic [2*ROUND_BITS-1:0] slot_round;
  logic [4*LANES-1:0]    slot_errors;
  logic                  slot_release;
  logic                  slot_release_parity;
  logic [3:0]            egress_read_req;
  logic [7:0]            egress_read_address;
  logic [3:0]            egress_read_gnt;
  logic [255:0]          dec_read_data;
  logic                  egress_valid;
  logic [65:0]           egress_word;
  logic                  egress_take;

  // INGRESS PORT
  esc_input_port #(
    .WIDTH (66)
  ) u_ing_port (
    .clk        (clk),
    .rst_n      (port_reset_n),
    .scan_en    (scan_en),
    .port_valid (ing_valid),
    .port_ready (ing_ready),
    .port_data  ({ing_last, ing_first, ing_data}),
    .head_valid (ingress_valid),
    .head_data  (ingress_beat),
    .head_take  (ingress_take)
  );

  esc_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (reset_n),
    .port_rst_n           (port_reset_n),
    .head_valid           (ingress_valid),
    .head_data            (ingress_beat),
    .head_take            (ingress_take),
    .credit               (ing_credit),
    .credit_init          (ing_credit_init),
    .write_req            (enc_write_req),
    .write_address        (enc_write_address),
    .write_data           (enc_write_data),
    .write_gnt            (enc_write_gnt),
    .page_valid           (page_valid),
    .page_tag             (page_tag),
    .page_port            (page_port),
    .page_set             (page_set),
    .page_pop             (page_pop),
    .page_copy_gnt        (enc_copy_gnt),
    .round_ready          (round_ready),
    .round_release        (round_release),
    .round_release_parity (round_release_parity),
    .access_req           (access_req),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_gnt           (access_gnt),
    .response_busy        (response_busy),
    .response_load        (response_load),
    .response_header      (response_header),
    .response_data_now    (response_data_now),
    .response_data        (response_data),
    .flag_read            (flag_read),
    .flags                (flags)
  );

  // TABLE STORE AND TABLE REGISTERS
  esc_table_store u_table_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_gnt     (access_gnt),
    .enc_copy_req   (enc_copy_req),
    .enc_copy_set   (enc_copy_set),
    .enc_copy_gnt   (enc_copy_gnt),
    .dec_copy_req   (dec_copy_req),
    .dec_copy_set   (dec_copy_set),
    .dec_copy_gnt   (dec_copy_gnt),
    .enc_load       (enc_load),
    .dec_load       (dec_load),
    .row_data_valid (row_data_valid),
    .read_data      (table_read_data),
    .parity_set     (flag_set[4])
  );

  esc_table_regs u_enc_table (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (enc_copy_gnt),
    .load      (enc_load),
    .load_data (table_read_data),
    .rows      (enc_table_rows),
    .checksum  (enc_table_checksum),
    .done      (enc_table_done)
  );

  esc_table_regs u_dec_table (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (dec_copy_gnt),
    .load      (dec_load),
    .load_data (table_read_data),
    .rows      (dec_table_rows),
    .checksum  (dec_table_checksum),
    .done      (dec_table_done)
  );

  // FLAGS
  esc_flags u_flags (
    .clk   (clk),
    .rst_n (reset_n),
    .set   (flag_set),
    .read  (flag_read),
    .flags (flags)
  );

  // ENCODE BANKS
  for (genvar b = 0; b < 4; b++) begin : gen_enc_bank
    logic [1:0]  lane_req;
    logic [15:0] lane_address;
    logic [1:0]  lane_gnt;
    logic [1:0]  lane_fill;
    logic [63:0] read_data;

    if (LANES == 8) begin : gen_pair
      assign lane_req = {fetch_req[b + 4], fetch_req[b]};
      assign lane_address = {fetch_address[8*(b + 4) +: 8], fetch_address[8*b +: 8]};
      assign fetch_gnt[b + 4] = lane_gnt[1];
      assign fill_valid[b + 4] = lane_fill[1];
      assign fill_data[64*(b + 4) +: 64] = read_data;
    end
    else begin : gen_single
      assign lane_req = {1'b0, fetch_req[b]};
      assign lane_address = {8'd0, fetch_address[8*b +: 8]};
    end

    assign fetch_gnt[b] = lane_gnt[0];
    assign fill_valid[b] = lane_fill[0];
    assign fill_data[64*b +: 64] = read_data;

    esc_segment_bank #(
      .LANES_WRITE (1'b0)
    ) u_bank (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .lane_req        (lane_req),
      .lane_address    (lane_address),
      .lane_write_data (128'd0),
      .lane_gnt        (lane_gnt),
      .host_req        (enc_write_req[b]),
      .host_address    (enc_write_address),
      .host_write_data (enc_write_data),
      .host_gnt        (enc_write_gnt[b]),
      .read_data       (read_data),
      .lane_fill       (lane_fill)
    );
  end

  // ENCODER
  esc_encode_array #(
    .LANES (LANES)
  ) u_encoder (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .table_rows           (enc_table_rows),
    .table_checksum       (enc_table_checksum),
    .table_done           (enc_table_done),
    .copy_req             (enc_copy_req),
    .copy_set             (enc_copy_set),
    .copy_gnt             (enc_copy_gnt),
    .page_valid           (page_valid),
    .page_tag             (page_tag),
    .page_port            (page_port),
    .page_set             (page_set),
    .page_pop             (page_pop),
    .round_ready          (round_ready),
    .round_release        (round_release),
    .round_release_parity (round_release_parity),
    .fetch_req            (fetch_req),
    .fetch_address        (fetch_address),
    .fetch_gnt            (fetch_gnt),
    .fill_valid           (fill_valid),
    .fill_data            (fill_data),
    .frame_start          (frame_start),
    .frame_tag            (frame_tag),
    .frame_set            (frame_set),
    .frame_checksum       (frame_checksum),
    .frame_port           (frame_port),
    .packer_room          (packer_room),
    .group_valid          (enc_group_valid),
    .group                (enc_group),
    .overrun_set          (flag_set[0])
  );

  esc_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk            (clk),
    .rst_n          (reset_n),
    .frame_start    (frame_start),
    .frame_tag      (frame_tag),
    .frame_set      (frame_set),
    .frame_checksum (frame_checksum),
    .frame_port     (frame_port),
    .room           (packer_room),
    .group_valid    (enc_group_valid),
    .group          (enc_group),
    .word_valid     (word_valid),
    .word_port      (word_port),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_data      (word_data),
    .word_take      (word_take)
  );

  // CHANNEL OUTPUT PORTS
  logic [3:0]  tx_load_ready;
  logic [3:0]  tx_valid;
  logic [3:0]  tx_ready;
  logic [33:0] tx_data [4];

  assign word_take = word_valid & tx_load_ready[word_port];
  assign tx_ready = {chan_tx3_ready, chan_tx2_ready, chan_tx1_ready, chan_tx0_ready};

  for (genvar k = 0; k < 4; k++) begin : gen_tx_port
    esc_output_port #(
      .WIDTH (34)
    ) u_port (
      .clk        (clk),
      .rst_n      (port_reset_n),
      .scan_en    (scan_en),
      .load_valid (word_valid & word_port == k),
      .load_data  ({word_last, word_first, word_data}),
      .load_ready (tx_load_ready[k]),
      .port_valid (tx_valid[k]),
      .port_ready (tx_ready[k]),
      .port_data  (tx_data[k])
    );
  end

  assign chan_tx0_valid = tx_valid[0];
  assign chan_tx0_data = tx_data[0][31:0];
  assign chan_tx0_first = tx_data[0][32];
  assign chan_tx0_last = tx_data[0][33];
  assign chan_tx1_valid = tx_valid[1];
  assign chan_tx1_data = tx_data[1][31:0];
  assign chan_tx1_first = tx_data[1][32];
  assign chan_tx1_last = tx_data[1][33];
  assign chan_tx2_valid = tx_valid[2];
  assign chan_tx2_data = tx_data[2][31:0];
  assign chan_tx2_first = tx_data[2][32];
  assign chan_tx2_last = tx_data[2][33];
  assign chan_tx3_valid = tx_valid[3];
  assign chan_tx3_data = tx_data[3][31:0];
  assign chan_tx3_first = tx_data[3][32];
  assign chan_tx3_last = tx_data[3][33];

  // CHANNEL INPUT PORTS
  // The last flag is not checked, so the ports keep only first and data.
  logic [3:0]  rx_valid;
  logic [3:0]  rx_ready;
  logic [32:0] rx_data [4];

  assign rx_valid = {chan_rx3_valid, chan_rx2_valid, chan_rx1_valid, chan_rx0_valid};
  assign rx_data[0] = {chan_rx0_first, chan_rx0_data};
  assign rx_data[1] = {chan_rx1_first, chan_rx1_data};
  assign rx_data[2] = {chan_rx2_first, chan_rx2_data};
  assign rx_data[3] = {chan_rx3_first, chan_rx3_data};
  assign chan_rx0_ready = rx_ready[0];
  assign chan_rx1_ready = rx_ready[1];
  assign chan_rx2_ready = rx_ready[2];
  assign chan_rx3_ready = rx_ready[3];

  for (genvar k = 0; k < 4; k++) begin : gen_rx_port
    esc_input_port #(
      .WIDTH (33)
    ) u_port (
      .clk        (clk),
      .rst_n      (port_reset_n),
      .scan_en    (scan_en),
      .port_valid (rx_valid[k]),
      .port_ready (rx_ready[k]),
      .port_data  (rx_data[k]),
      .head_valid (rx_head_valid[k]),
      .head_data  (rx_head_data[33*k +: 33]),
      .head_take  (rx_head_take[k])
    );
  end

  // DECODER
  esc_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (rx_head_valid),
    .head_data      (rx_head_data),
    .head_take      (rx_head_take),
    .frame_valid    (rx_frame_valid),
    .frame_port     (rx_frame_port),
    .frame_set      (rx_frame_set),
    .frame_tag      (rx_frame_tag),
    .frame_checksum (rx_frame_checksum),
    .frame_pop      (rx_frame_pop),
    .group_valid    (dec_group_valid),
    .group          (dec_group),
    .group_take     (dec_group_take)
  );

  esc_decode_array #(
    .LANES (LANES)
  ) u_decoder (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .table_rows          (dec_table_rows),
    .table_checksum      (dec_table_checksum),
    .table_done          (dec_table_done),
    .copy_req            (dec_copy_req),
    .copy_set            (dec_copy_set),
    .copy_gnt            (dec_copy_gnt),
    .frame_valid         (rx_frame_valid),
    .frame_port          (rx_frame_port),
    .frame_set           (rx_frame_set),
    .frame_tag           (rx_frame_tag),
    .frame_checksum      (rx_frame_checksum),
    .frame_pop           (rx_frame_pop),
    .group_valid         (dec_group_valid),
    .group               (dec_group),
    .group_take          (dec_group_take),
    .store_req           (store_req),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_gnt           (store_gnt),
    .slot_full           (slot_full),
    .slot_port           (slot_port),
    .slot_set            (slot_set),
    .slot_tag            (slot_tag),
    .slot_checksum_bad   (slot_checksum_bad),
    .slot_round          (slot_round),
    .slot_errors         (slot_errors),
    .slot_release        (slot_release),
    .slot_release_parity (slot_release_parity),
    .underrun_set        (flag_set[1]),
    .tail_set            (flag_set[3]),
    .checksum_set        (flag_set[2])
  );

  // DECODE BANKS
  for (genvar b = 0; b < 4; b++) begin : gen_dec_bank
    logic [1:0]   lane_req;
    logic [15:0]  lane_address;
    logic [127:0] lane_write_data;
    logic [1:0]   lane_gnt;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]   lane_fill;            // lanes only write these banks
    /* verilator lint_on UNUSEDSIGNAL */

    if (LANES == 8) begin : gen_pair
      assign lane_req = {store_req[b + 4], store_req[b]};
      assign lane_address = {store_address[8*(b + 4) +: 8], store_address[8*b +: 8]};
      assign lane_write_data = {store_data[64*(b + 4) +: 64], store_data[64*b +: 64]};
      assign store_gnt[b + 4] = lane_gnt[1];
    end
    else begin : gen_single
      assign lane_req = {1'b0, store_req[b]};
      assign lane_address = {8'd0, store_address[8*b +: 8]};
      assign lane_write_data = {64'd0, store_data[64*b +: 64]};
    end

    assign store_gnt[b] = lane_gnt[0];

    esc_segment_bank #(
      .LANES_WRITE (1'b1)
    ) u_bank (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .lane_req        (lane_req),
      .lane_address    (lane_address),
      .lane_write_data (lane_write_data),
      .lane_gnt        (lane_gnt),
      .host_req        (egress_read_req[b]),
      .host_address    (egress_read_address),
      .host_write_data (64'd0),
      .host_gnt        (egress_read_gnt[b]),
      .read_data       (dec_read_data[64*b +: 64]),
      .lane_fill       (lane_fill)
    );
  end

  // EGRESS
  esc_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk                 (clk),
    .rst_n               (reset_n),
    .slot_full           (slot_full),
    .slot_port           (slot_port),
    .slot_set            (slot_set),
    .slot_tag            (slot_tag),
    .slot_checksum_bad   (slot_checksum_bad),
    .slot_round          (slot_round),
    .slot_errors         (slot_errors),
    .slot_release        (slot_release),
    .slot_release_parity (slot_release_parity),
    .read_req            (egress_read_req),
    .read_address        (egress_read_address),
    .read_gnt            (egress_read_gnt),
    .read_data           (dec_read_data),
    .response_busy       (response_busy),
    .response_load       (response_load),
    .response_header     (response_header),
    .response_data_now   (response_data_now),
    .response_data       (response_data),
    .row_data_valid      (row_data_valid),
    .row_data            (table_read_data),
    .out_valid           (egress_valid),
    .out_data            (egress_word),
    .out_take            (egress_take)
  );

  logic        egr_load_ready;
  logic [65:0] egr_word;

  assign egress_take = egress_valid & egr_load_ready;

  esc_output_port #(
    .WIDTH (66)
  ) u_egr_port (
    .clk        (clk),
    .rst_n      (port_reset_n),
    .scan_en    (scan_en),
    .load_valid (egress_valid),
    .load_data  (egress_word),
    .load_ready (egr_load_ready),
    .port_valid (egr_valid),
    .port_ready (egr_ready),
    .port_data  (egr_word)
  );

  assign egr_data = egr_word[63:0];
  assign egr_first = egr_word[64];
  assign egr_last = egr_word[65];

endmodule

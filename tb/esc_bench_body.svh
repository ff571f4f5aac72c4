// CLOCK AND RESET

localparam int NPORT = 4 * NINST;

logic clk = 0;
logic rst_n = 0;
logic [7:0] scan_out;
real period_ns = 0.952;
longint cycle = 0;
string test = "workload";
int tests_left = 0;                              // tests of the run after this one
int seed = 1;
int errors = 0;
longint first_error = 0;

// HOST SIDE
logic host_valid = 0;
logic host_ready;
logic [HOST_BITS-1:0] host_data = '0;
logic host_first = 0;
logic host_last = 0;
logic [NINST-1:0] host_credit;
logic host_credit_init;
logic out_valid;
logic out_ready = 0;
logic [HOST_BITS-1:0] out_data;
logic out_first;
logic out_last;

// CHANNEL SIDE
logic tx_valid [NPORT];
logic tx_ready [NPORT];
logic [31:0] tx_data [NPORT];
logic tx_first [NPORT];
logic tx_last [NPORT];
logic rx_valid [NPORT];
logic rx_ready [NPORT];
logic [31:0] rx_data [NPORT];
logic rx_first [NPORT];
logic rx_last [NPORT];

// VECTORS FROM THE REFERENCE MODEL
localparam int VECTOR_WORDS = 10542;
logic [63:0] vectors [0:VECTOR_WORDS-1];
int library_tables = 0;
int library_cases = 0;

// TABLE STORE SHADOW
logic [63:0] store [NINST][128];
logic [63:0] store_before [NINST][128];
bit store_unsure [NINST][128];
longint store_write_seq [NINST][128];
longint write_seq [NINST];
longint confirmed_seq [NINST];

// FLAGS
logic [4:0] flags_expect [NINST];
logic [4:0] flags_maybe [NINST];
int flags_inflight [NINST];
longint flag_due_cycle [$];
int flag_due_inst [$];
logic [4:0] flag_due_value [$];

// OUTSTANDING CONFIGURATION READ
bit read_open [NINST];
logic [63:0] read_head [NINST];
int read_row [NINST];
logic [63:0] read_value [NINST];
logic [63:0] read_other [NINST];
bit read_other_ok [NINST];
bit read_exact [NINST];
bit read_parity [NINST];
logic [63:0] row_returned [NINST];
logic [4:0] flags_returned [NINST];
longint read_writes [NINST];
int read_segments_after [NINST];
int reads_checked = 0;
int wait_most = 0;

// FLAG POLLING
bit flag_poll [NINST];
int poll_hits [NINST][TB_FLAGS];

// CHAN_RX ROUND ROBIN
longint rx_offered_at [NPORT];                   // cycle that word 0 of the current frame moved, -1 if none
bit rx_taken [NPORT];
int rr_last_port [NINST];                        // -1 when no order is known
longint rr_last_end [NINST];

// ENCODE CHECK
tb_fifo #(tb_page) tx_expect [NPORT];
tb_page tx_page [NPORT];
int tx_pos [NPORT];
bit tx_bad [NPORT];
int tx_ready_pct [NPORT];
longint tx_block_from [NPORT];
longint tx_block_to [NPORT];
int tx_hold_word [NPORT];                        // frame word after which the port stalls, -1 if none
int tx_hold_cycles [NPORT];
int tx_hold_left [NPORT];
bit tx_stalled [NPORT];
logic [34:0] tx_held [NPORT];
bit loopback = 1;
bit rx_last_noise = 0;
tb_fifo #(tb_page) stored [NPORT];

// DECODE FEED AND CHECK
tb_fifo #(tb_read) rx_queue [NPORT];
tb_read rx_frame [NPORT];
int rx_pos [NPORT];
bit rx_offer [NPORT];
int rx_gap_pct [NPORT];
int rx_hold_word [NPORT];
int rx_hold_cycles [NPORT];
int rx_hold_left [NPORT];
tb_fifo #(tb_read) rx_started [NPORT];
tb_read out_read [NINST];
logic [15:0] read_tag_next = 16'h1000;

// HOST DRIVER
tb_fifo #(tb_packet) host_queue [NINST];
tb_packet host_broadcast [$];
tb_packet host_packet;
logic [HOST_BITS-1:0] host_beats [$];
int host_beat;
bit host_offer = 0;
int host_next_inst = 0;
int host_gap_pct = 0;
int credit [NINST];
bit credit_void [NINST];
bit credit_init_prev = 1;
int page_id = 0;

// HOST OUTPUT CHECK
logic [63:0] out_words [NINST][33];
int out_count [NINST];
int out_need [NINST];
int out_inst = 0;
bit out_in_packet = 0;
int out_beat = 0;
int out_ready_pct = 100;
longint out_block_from = 0;
longint out_block_to = 0;
bit out_stalled = 0;
logic [HOST_BITS+1:0] out_held;
int packets_out [NINST];

// RESET CONTROL
bit reset_prev = 0;
int reset_edges = 0;
int reset_length = RESET_CYCLES;
bit reset_quiet = 1;
longint release_cycle = 0;
bit ready_seen = 0;
int resets = 0;
int trigger_where = 0;                           // 1 ingress, 2 chan_tx, 3 chan_rx, 4 egress
int trigger_inst = 0;
int trigger_type = 0;
int trigger_index = -1;
int trigger_beat = 0;
int trigger_port = -1;
bit trigger_fired = 0;
bit closed_reported = 0;
bit rx_frame_cut [NPORT];
bit feeding = 0;
int feeders = 0;
tb_page feed_page [NINST];
bit feed_cut [NINST];
bit drop_cut_pages = 0;                          // segments left of a page that a reset cut are not sent
bit stop_at_reset = 0;                           // the next reset also stops the traffic
tb_packet reset_offer = null;                    // offered from the first edge of the next reset, credit or not
tb_packet held_packet = null;                    // the last such packet
tb_packet void_moved = null;                     // the last packet that moved while credit_init was high

// PROGRESS
longint last_progress = 0;
longint max_cycles = 400000;
int enc_pages [NINST];
int dec_pages [NINST];
longint enc_first [NINST];
longint enc_last [NINST];
longint enc_words [NINST];
longint dec_first [NINST];
longint dec_last [NINST];
longint dec_words [NINST];

// REPORTING

task automatic finish_bench();
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
    return;
  end
  $display("%0d errors", errors);
  $display("BENCH FAIL");
  $fatal(1, "testbench found %0d errors", errors);
endtask

function automatic void fail(string message);
  errors++;
  $display("ERROR cycle %0d: %s", cycle, message);
endfunction

// VECTORS

function automatic tb_table_t library_table(int t);
  tb_table_t rows;
  for (int q = 0; q < 16; q++)
    rows[64 * q +: 64] = vectors[1 + 16 * t + q];
  return rows;
endfunction

function automatic tb_segment_t vector_segment(int base);
  tb_segment_t data;
  for (int w = 0; w < tb_words; w++)
    data[2047 - 64 * w -: 64] = vectors[base + w];
  return data;
endfunction

function automatic tb_symbols_t vector_symbols(int base);
  tb_symbols_t symbols;
  for (int w = 0; w < tb_symbol_words; w++)
    symbols[64 * w +: 64] = vectors[base + w];
  return symbols;
endfunction

function automatic int case_base(int c);
  return 1 + 16 * library_tables + 143 * c;
endfunction

// Cross-check of the bench's lane model against the reference model's vectors
function automatic void check_vectors();
  tb_segment_t data;
  tb_segment_t decoded;
  tb_symbols_t symbols;
  bit overrun;
  bit underrun;
  bit tail;
  int base;
  int enc;
  int dec;
  logic [2:0] expect_flags;
  tb_page page;
  tb_table_t rows;
  int frame_base;
  if (vectors[0][63:48] !== 16'hE5C0) begin
    fail("tests/cases/lane_vectors.hex missing or not from the reference model");
    return;
  end
  library_tables = int'(vectors[0][47:32]);
  library_cases = int'(vectors[0][31:16]);
  for (int c = 0; c < library_cases; c++) begin
    base = case_base(c);
    enc = int'(vectors[base][15:8]);
    dec = int'(vectors[base][7:0]);
    expect_flags = vectors[base][18:16];
    data = vector_segment(base + 1);
    tb_encode_segment(data, library_table(enc), symbols, overrun);
    if (symbols !== vector_symbols(base + 33) || overrun !== expect_flags[0])
      fail($sformatf("lane model: encoding of vector case %0d differs from the reference model", c));
    tb_decode_segment(vector_symbols(base + 72), library_table(dec), decoded, underrun, tail);
    if (decoded !== vector_segment(base + 111) || underrun !== expect_flags[1] || tail !== expect_flags[2])
      fail($sformatf("lane model: decoding of vector case %0d differs from the reference model", c));
  end
  base = case_base(library_cases);
  page = new(0, 0, 0, vectors[base][10:8], vectors[base][39:24]);
  for (int seg = 0; seg < tb_segments; seg++)
    page.data[seg] = vector_segment(base + 1 + 32 * seg);
  rows = library_table(int'(vectors[base][23:16]));
  for (int q = 0; q < 16; q++)
    rows[64 * q +: 64] = tb_stored_row(rows[64 * q +: 64]);
  page.encode(rows);
  frame_base = base + 1 + 2048;
  for (int w = 0; w < TB_FRAME_WORDS; w++)
    if (page.frame[w] !== vectors[frame_base + w][31:0]) begin
      fail($sformatf("lane model: frame word %0d differs from the reference model", w));
      break;
    end
  $display("lane model matches %0d reference segments and one reference frame", library_cases);
endfunction

// TABLE SHADOW

function automatic tb_table_t table_of(int inst, int table_set);
  tb_table_t rows;
  for (int q = 0; q < 16; q++) begin
    if (store_unsure[inst][16 * table_set + q])
      fail($sformatf("instance %0d set %0d row %0d is not known to the bench when used", inst, table_set, q));
    rows[64 * q +: 64] = store[inst][16 * table_set + q];
  end
  return rows;
endfunction

function automatic void shadow_write(int inst, int address, logic [63:0] value);
  store_before[inst][address] = store[inst][address];
  store[inst][address] = tb_stored_row(value);
  store_unsure[inst][address] = 0;
  write_seq[inst]++;
  store_write_seq[inst][address] = write_seq[inst];
endfunction

// FLAG EVENTS

function automatic void flag_event_start(int inst, logic [4:0] value);
  flags_inflight[inst]++;
  flags_maybe[inst] |= value;
endfunction

function automatic void flag_event_done(int inst, logic [4:0] value);
  flags_expect[inst] |= value;
  if (flags_inflight[inst] > 0)
    flags_inflight[inst]--;
  if (flags_inflight[inst] == 0)
    flags_maybe[inst] = 0;
endfunction

// INGRESS BOOKKEEPING

function automatic void ingress_header(int inst, tb_packet packet);
  logic [63:0] head;
  int address;
  tb_page page;
  head = packet.words[0];
  case (head[3:0])
    TB_SEG_WRITE: begin
      credit[inst]--;
      if (credit[inst] < 0)
        fail($sformatf("instance %0d: bench sent a segment without credit", inst));
      if (head[17:12] == 0 && packet.page != null) begin
        page = packet.page;
        page.encode(table_of(inst, page.table_set));
        tx_expect[4 * inst + page.channel[1:0]].push(page);
        if (page.overrun)
          flag_event_start(inst, TB_ENC_OVERRUN);
        if (tb_parity_error(page.rows))
          flag_event_start(inst, TB_TABLE_PARITY);
      end
    end
    TB_ROW_READ, TB_FLAG_READ: begin
      if (read_open[inst])
        fail($sformatf("instance %0d: bench sent a second read", inst));
      read_open[inst] = 1;
      read_head[inst] = head;
      read_writes[inst] = write_seq[inst];
      read_segments_after[inst] = 0;
      if (head[3:0] == TB_ROW_READ) begin
        address = 16 * head[10:8] + head[15:12];
        read_row[inst] = address;
        read_value[inst] = store[inst][address];
        read_other[inst] = store_before[inst][address];
        read_other_ok[inst] = store_unsure[inst][address];
        read_parity[inst] = ^store[inst][address];
        if (read_parity[inst])
          flag_event_start(inst, TB_TABLE_PARITY);
      end else begin
        read_row[inst] = -1;
        read_exact[inst] = flags_inflight[inst] == 0;
        read_value[inst] = {59'b0, flags_expect[inst]};
      end
    end
    default: ;
  endcase
endfunction

function automatic void ingress_last(int inst, tb_packet packet);
  logic [63:0] head;
  head = packet.words[0];
  if (head[3:0] == TB_ROW_WRITE && packet.words.size() == 3)
    shadow_write(inst, 16 * head[10:8] + head[15:12], packet.words[1]);
endfunction

// RESET BOOKKEEPING

// Queued segments of pages whose segment 0 went before the reset, and the rest of such a page in the feed.
// A reset that stops the traffic also drops the pages that have yet to start.
function automatic void drop_cut_segments(bit stopping);
  tb_packet packet;
  tb_packet kept [$];
  tb_page opened;
  for (int i = 0; i < NINST; i++) begin
    kept.delete();
    opened = null;
    packet = host_packet;
    if (packet != null && packet.inst == i && packet.kind() == TB_SEG_WRITE && packet.index == 0 && !packet.cut)
      opened = packet.page;
    for (int k = 0; k < host_queue[i].size(); k++) begin
      packet = host_queue[i].items[k];
      if (packet.kind() == TB_SEG_WRITE && packet.index == 0 && !stopping)
        opened = packet.page;
      if (packet.kind() != TB_SEG_WRITE || packet.index == 0 || packet.page == opened)
        kept.push_back(packet);
    end
    host_queue[i].items = kept;
    feed_cut[i] = feed_page[i] != null && feed_page[i] != opened;
  end
endfunction

// Everything in flight is lost, and the table store keeps what it holds
function automatic void reset_bookkeeping();
  logic [63:0] head;
  resets++;
  for (int p = 0; p < NPORT; p++) begin
    tx_expect[p].clear();
    tx_page[p] = null;
    tx_stalled[p] = 0;
    rx_started[p].clear();
    rx_frame_cut[p] = rx_frame[p] != null && rx_pos[p] > 0;
    rx_offered_at[p] = -1;
    rx_taken[p] = 0;
  end
  for (int i = 0; i < NINST; i++) begin
    rr_last_port[i] = -1;
    out_read[i] = null;
    out_count[i] = 0;
    read_open[i] = 0;
    flags_expect[i] = 0;
    flags_maybe[i] = 0;
    flags_inflight[i] = 0;
    credit_void[i] = 1;
    credit[i] = TB_CREDITS;
    for (int a = 0; a < tb_rows; a++)
      if (store_write_seq[i][a] > confirmed_seq[i] && !store_unsure[i][a]) begin
        store_unsure[i][a] = 1;
      end
  end
  flag_due_cycle.delete();
  flag_due_inst.delete();
  flag_due_value.delete();
  out_in_packet = 0;
  out_stalled = 0;
  if (drop_cut_pages)
    drop_cut_segments(stop_at_reset);
  if (stop_at_reset) begin
    feeding = 0;
    stop_at_reset = 0;
  end

  // A ROW_WRITE cut after its row word may or may not have reached the store
  if (host_packet != null && host_beat > 0)
    host_packet.cut = 1;
  if (host_packet != null && host_beat > 1) begin
    head = host_packet.words[0];
    if (head[3:0] == TB_ROW_WRITE)
      for (int i = 0; i < NINST; i++)
        if (host_packet.broadcast || host_packet.inst == i) begin
          store_before[i][16 * head[10:8] + head[15:12]] = store[i][16 * head[10:8] + head[15:12]];
          store[i][16 * head[10:8] + head[15:12]] = tb_stored_row(host_packet.words[1]);
          store_unsure[i][16 * head[10:8] + head[15:12]] = 1;
        end
  end
endfunction

// CHAN_TX RECEIVERS

function automatic void tx_word(int p, logic [31:0] data, logic first, logic last);
  tb_page page;
  tb_read read;
  int inst;
  inst = p / 4;
  if (first) begin
    if (tx_page[p] != null)
      fail($sformatf("chan_tx%0d: frame restarted at word %0d", p, tx_pos[p]));
    if (tx_expect[p].size() == 0) begin
      fail($sformatf("chan_tx%0d: frame that no page asked for", p));
      tx_page[p] = null;
      return;
    end
    tx_page[p] = tx_expect[p].pop();
    tx_pos[p] = 0;
    tx_bad[p] = 0;
    if (tb_parity_error(tx_page[p].rows))
      flag_event_done(inst, TB_TABLE_PARITY);
  end else if (tx_page[p] == null) begin
    fail($sformatf("chan_tx%0d: word outside a frame", p));
    return;
  end
  page = tx_page[p];
  if (!tx_bad[p] &&
      (data & ~page.frame_mask[tx_pos[p]]) !== (page.frame[tx_pos[p]] & ~page.frame_mask[tx_pos[p]])) begin
    fail($sformatf("chan_tx%0d page %0d word %0d: expected %08h, got %08h", p, page.id, tx_pos[p],
                   page.frame[tx_pos[p]], data));
    tx_bad[p] = 1;
  end
  if (last !== (tx_pos[p] == TB_FRAME_WORDS - 1))
    fail($sformatf("chan_tx%0d page %0d word %0d: _last is %0b", p, page.id, tx_pos[p], last));
  if (tx_pos[p] >= 3) begin
    if (enc_words[inst] == 0)
      enc_first[inst] = cycle;
    enc_last[inst] = cycle;
    enc_words[inst]++;
  end
  tx_pos[p]++;
  if (tx_pos[p] == tx_hold_word[p] && tx_hold_cycles[p] > 0) begin
    tx_hold_left[p] = tx_hold_cycles[p];
    tx_hold_cycles[p] = 0;
  end
  if (tx_pos[p] == TB_FRAME_WORDS) begin
    tx_page[p] = null;
    enc_pages[inst]++;
    if (page.overrun) begin
      flag_due_cycle.push_back(cycle + 32);
      flag_due_inst.push_back(inst);
      flag_due_value.push_back(TB_ENC_OVERRUN);
    end
    if (loopback) begin
      read = new(page, inst, p % 4, read_tag_next);
      read_tag_next++;
      rx_queue[p].push(read);
    end else
      stored[p].push(page);
  end
endfunction

function automatic logic tx_ready_next(int p);
  if (cycle >= tx_block_from[p] && cycle < tx_block_to[p])
    return 0;
  if (tx_hold_left[p] > 0) begin
    tx_hold_left[p]--;
    return 0;
  end
  return ($urandom % 100) < tx_ready_pct[p];
endfunction

// CHAN_RX SENDERS

function automatic void rx_frame_start(int p);
  tb_read read;
  int inst;
  inst = p / 4;
  read = rx_frame[p];
  read.expect_with(table_of(inst, read.frame[0][10:8]));
  rx_started[p].push(read);
  if (read.flags != 0)
    flag_event_start(inst, read.flags);
endfunction

// The port buffer holds two words, so word 2 moves only once the decoder has taken the frame. A port
// whose word 0 moved before the last frame ended was offering when the next frame was chosen.
function automatic void rx_round_robin(int p);
  int inst;
  int last;
  int r;
  inst = p / 4;
  last = rr_last_port[inst];
  rx_taken[p] = 1;
  if (last >= 0)
    for (int k = 1; k < 4; k++) begin
      r = 4 * inst + (last % 4 + k) % 4;
      if (r == p)
        break;
      if (rx_offered_at[r] >= 0 && !rx_taken[r] && rx_offered_at[r] < rr_last_end[inst])
        fail($sformatf("chan_rx: frame of port %0d taken after port %0d, while port %0d offered since cycle %0d",
                       p % 4, last % 4, r % 4, rx_offered_at[r]));
    end
  rr_last_port[inst] = p;
endfunction

function automatic void rx_word_moved(int p);
  int inst;
  inst = p / 4;
  if (rx_pos[p] == 0 && !rx_frame_cut[p]) begin
    rx_frame_start(p);
    rx_offered_at[p] = cycle;
    rx_taken[p] = 0;
  end
  if (rx_pos[p] == 2 && !rx_frame_cut[p])
    rx_round_robin(p);
  if (rx_pos[p] == TB_FRAME_WORDS - 1 && !rx_frame_cut[p]) begin
    rr_last_end[inst] = cycle;
    rx_offered_at[p] = -1;
  end
  if (rx_pos[p] >= 3 && !rx_frame_cut[p]) begin
    if (dec_words[inst] == 0)
      dec_first[inst] = cycle;
    dec_last[inst] = cycle;
    dec_words[inst]++;
  end
  rx_pos[p]++;
  rx_offer[p] = 0;
  if (rx_pos[p] == TB_FRAME_WORDS) begin
    rx_frame[p] = null;
    rx_frame_cut[p] = 0;
  end
endfunction

function automatic void rx_next(int p);
  if (rx_offer[p])
    return;
  if (rx_frame[p] == null) begin
    if (rx_queue[p].size() == 0)
      return;
    rx_frame[p] = rx_queue[p].pop();
    rx_pos[p] = 0;
    rx_frame_cut[p] = 0;
  end
  if (rx_hold_left[p] > 0) begin
    rx_hold_left[p]--;
    return;
  end
  if (rx_pos[p] == rx_hold_word[p] && rx_hold_cycles[p] > 0) begin
    rx_hold_left[p] = rx_hold_cycles[p];
    rx_hold_cycles[p] = 0;
    return;
  end
  if (($urandom % 100) < rx_gap_pct[p])
    return;
  rx_offer[p] = 1;
endfunction

// HOST INPUT DRIVER

function automatic bit host_can_start(tb_packet packet);
  logic [3:0] kind;
  kind = packet.kind();
  if (kind == TB_SEG_WRITE)
    return !credit_void[packet.inst] && credit[packet.inst] > 0;
  if (kind == TB_ROW_READ || kind == TB_FLAG_READ) begin
    if (packet.broadcast) begin
      for (int i = 0; i < NINST; i++)
        if (read_open[i])
          return 0;
      return 1;
    end
    return !read_open[packet.inst];
  end
  return 1;
endfunction

function automatic void host_load(tb_packet packet);
  int size;
  host_packet = packet;
  host_beat = 0;
  host_beats.delete();
  size = packet.words.size();
  if (HOST_BITS == 64) begin
    for (int k = 0; k < size; k++)
      host_beats.push_back(HOST_BITS'(packet.words[k]));
  end else begin
    host_beats.push_back(HOST_BITS'({packet.high, packet.words[0]}));
    for (int k = 1; k < size; k += 2)
      host_beats.push_back(HOST_BITS'({(k + 1 < size) ? packet.words[k + 1] : 64'b0, packet.words[k]}));
  end
endfunction

function automatic void host_pick();
  int inst;
  tb_packet packet;
  if (host_broadcast.size() > 0) begin
    packet = host_broadcast[0];
    if (host_can_start(packet)) begin
      void'(host_broadcast.pop_front());
      host_load(packet);
      return;
    end
  end
  for (int k = 0; k < NINST; k++) begin
    inst = (host_next_inst + k) % NINST;
    if (host_queue[inst].size() == 0)
      continue;
    packet = host_queue[inst].front();
    if (host_can_start(packet)) begin
      void'(host_queue[inst].pop());
      host_load(packet);
      host_next_inst = (inst + 1) % NINST;
      return;
    end
  end
endfunction

function automatic void host_moved();
  tb_packet packet;
  packet = host_packet;
  if (host_beat == 0 && !packet.cut) begin
    for (int i = 0; i < NINST; i++)
      if (packet.broadcast ? packet.kind() != TB_SEG_WRITE : packet.inst == i)
        ingress_header(i, packet);
  end
  if (trigger_where == 1 && packet.kind() == trigger_type && packet.inst == trigger_inst &&
      (trigger_index < 0 || packet.index == trigger_index) && host_beat == trigger_beat)
    fire_reset();
  host_beat++;
  host_offer = 0;
  if (host_beat == host_beats.size()) begin
    for (int i = 0; i < NINST && !packet.cut; i++)
      if (packet.broadcast ? packet.kind() != TB_SEG_WRITE : packet.inst == i)
        ingress_last(i, packet);
    host_packet = null;
  end
endfunction

function automatic void host_next();
  if (host_offer)
    return;
  if (host_packet == null) begin
    host_pick();
    if (host_packet == null)
      return;
  end
  if (($urandom % 100) < host_gap_pct)
    return;
  host_offer = 1;
endfunction

// HOST OUTPUT CHECK

function automatic int data_words_of(logic [3:0] kind);
  case (kind)
    TB_SEG_READ: return 32;
    TB_ROW_DATA, TB_FLAG_DATA: return 1;
    default: return -1;
  endcase
endfunction

function automatic void check_segment(int inst);
  logic [63:0] head;
  logic [63:0] expect_head;
  tb_read read;
  int port;
  int index;
  head = out_words[inst][0];
  port = int'(head[5:4]);
  index = int'(head[17:12]);
  if (index == 0) begin
    if (out_read[inst] != null)
      fail($sformatf("instance %0d: new page from rx port %0d before segment %0d of the last one", inst, port,
                     out_read[inst].next_index));
    if (rx_started[4 * inst + port].size() == 0) begin
      fail($sformatf("instance %0d: SEG_READ %016h for rx port %0d, which has no frame", inst, head, port));
      return;
    end
    out_read[inst] = rx_started[4 * inst + port].pop();
  end
  read = out_read[inst];
  if (read == null) begin
    fail($sformatf("instance %0d: SEG_READ %016h outside a page", inst, head));
    return;
  end
  expect_head = tb_header(TB_SEG_READ, 4'(read.port), read.table_set, 6'(read.next_index), read.tag, 0, 0,
                          read.expect_error[read.next_index]);
  if (NINST > 1)
    expect_head[7:6] = 2'(inst);
  if ((head & ~64'h0000_0700_0000_00C0) !== (expect_head & ~64'h0000_0700_0000_00C0) ||
      (NINST > 1 && head[7:6] !== expect_head[7:6]))
    fail($sformatf("instance %0d: SEG_READ header %016h, expected %016h (page %0d)", inst, head, expect_head,
                   read.page.id));
  for (int w = 0; w < tb_words; w++)
    if (out_words[inst][1 + w] !== read.expect_data[read.next_index][2047 - 64 * w -: 64]) begin
      fail($sformatf("instance %0d page %0d segment %0d word %0d: expected %016h, got %016h", inst, read.page.id,
                     read.next_index, w, read.expect_data[read.next_index][2047 - 64 * w -: 64],
                     out_words[inst][1 + w]));
      break;
    end
  read.next_index++;
  if (read.next_index == 64) begin
    out_read[inst] = null;
    dec_pages[inst]++;
    if (read.flags != 0)
      flag_event_done(inst, read.flags);
  end
  if (read_open[inst])
    read_segments_after[inst]++;
endfunction

function automatic void check_response(int inst);
  logic [63:0] head;
  logic [63:0] value;
  logic [63:0] expect_head;
  logic [4:0] returned;
  head = out_words[inst][0];
  value = out_words[inst][1];
  if (!read_open[inst]) begin
    fail($sformatf("instance %0d: response %016h with no read open", inst, head));
    return;
  end
  expect_head = tb_with_type(read_head[inst], read_row[inst] >= 0 ? TB_ROW_DATA : TB_FLAG_DATA);
  if (NINST > 1)
    expect_head[41:40] = 2'(inst);
  if (head !== expect_head)
    fail($sformatf("instance %0d: response header %016h, expected %016h", inst, head, expect_head));
  if (read_row[inst] >= 0) begin
    row_returned[inst] = value;
    if (value === read_value[inst]) begin
      store_unsure[inst][read_row[inst]] = 0;
    end else if (read_other_ok[inst] && value === read_other[inst]) begin
      store[inst][read_row[inst]] = value;
      store_unsure[inst][read_row[inst]] = 0;
    end else
      fail($sformatf("instance %0d: row %0d reads %016h, expected %016h", inst, read_row[inst], value,
                     read_value[inst]));
    if (read_parity[inst])
      flag_event_done(inst, TB_TABLE_PARITY);
  end else begin
    returned = value[4:0];
    flags_returned[inst] = returned;
    if (value[63:5] !== 0)
      fail($sformatf("instance %0d: flag word %016h has reserved bits set", inst, value));
    if (flag_poll[inst]) begin
      for (int b = 0; b < TB_FLAGS; b++)
        poll_hits[inst][b] += int'(returned[b]);
    end else if (read_exact[inst] && flags_inflight[inst] == 0) begin
      if (returned !== flags_expect[inst])
        fail($sformatf("instance %0d: flags %05b, expected %05b", inst, returned, flags_expect[inst]));
    end else if ((returned & ~(flags_expect[inst] | flags_maybe[inst])) != 0)
      fail($sformatf("instance %0d: flags %05b, expected at most %05b", inst, returned,
                     flags_expect[inst] | flags_maybe[inst]));
    flags_expect[inst] &= ~returned;
  end
  if (read_segments_after[inst] > wait_most)
    wait_most = read_segments_after[inst];
  if (read_segments_after[inst] > RESPONSE_WAIT)
    fail($sformatf("instance %0d: response waited for %0d segment packets", inst, read_segments_after[inst]));
  confirmed_seq[inst] = read_writes[inst];
  read_open[inst] = 0;
  reads_checked++;
endfunction

function automatic void out_packet_done(int inst);
  logic [3:0] kind;
  kind = out_words[inst][0][3:0];
  packets_out[inst]++;
  if (kind == TB_SEG_READ)
    check_segment(inst);
  else if (kind == TB_ROW_DATA || kind == TB_FLAG_DATA)
    check_response(inst);
  else
    fail($sformatf("instance %0d: output packet of type %0h", inst, kind));
  out_count[inst] = 0;
endfunction

function automatic void out_moved(logic [HOST_BITS-1:0] data, logic first, logic last);
  logic [63:0] head;
  logic [63:0] high;
  logic [127:0] wide;
  int inst;
  wide = 128'(data);
  high = wide[127:64];
  if (first) begin
    if (out_in_packet)
      fail($sformatf("host output: new packet at beat %0d of the last", out_beat));
    head = data[63:0];
    out_need[0] = data_words_of(head[3:0]);
    inst = 0;
    if (NINST > 1) begin
      inst = int'((head[3:0] == TB_SEG_READ) ? head[7:6] : head[41:40]);
      out_need[inst] = out_need[0];
      if (high !== '0)
        fail($sformatf("host_out: header beat high half %h", high));
    end
    if (out_need[inst] < 0) begin
      fail($sformatf("output header %016h of unknown type", head));
      out_need[inst] = 0;
    end
    out_inst = inst;
    out_in_packet = 1;
    out_beat = 0;
    out_words[inst][0] = head;
    out_count[inst] = 1;
  end else if (!out_in_packet) begin
    fail("output beat outside a packet");
    return;
  end else if (out_count[out_inst] > 32) begin
    fail($sformatf("output packet %016h runs past its length", out_words[out_inst][0]));
    return;
  end else begin
    inst = out_inst;
    out_words[inst][out_count[inst]] = data[63:0];
    out_count[inst]++;
    if (HOST_BITS > 64) begin
      if (out_count[inst] <= out_need[inst])
        out_words[inst][out_count[inst]] = high;
      else if (high !== '0)
        fail($sformatf("host_out: padding high half %h", high));
      out_count[inst]++;
    end
  end
  if (trigger_where == 4 && out_beat == trigger_beat && out_words[inst][0][3:0] == trigger_type &&
      inst == trigger_inst)
    fire_reset();
  out_beat++;
  if (last !== (out_count[inst] >= out_need[inst] + 1)) begin
    fail($sformatf("output packet %016h: _last %0b at beat %0d", out_words[inst][0], last, out_beat - 1));
    if (last)
      out_count[inst] = out_need[inst] + 1;
  end
  if (out_count[inst] >= out_need[inst] + 1) begin
    out_in_packet = 0;
    out_count[inst] = out_need[inst] + 1;
    out_packet_done(inst);
  end
endfunction

function automatic logic out_ready_next();
  if (cycle >= out_block_from && cycle < out_block_to)
    return 0;
  return ($urandom % 100) < out_ready_pct;
endfunction

// RESET TRIGGERS

function automatic void fire_reset();
  trigger_where = 0;
  trigger_fired = 1;
  $display("reset at cycle %0d", cycle);
endfunction

// A channel trigger with no port set fires on any port of its instance, or of any instance
function automatic bit trigger_on_port(int p);
  if (trigger_port >= 0)
    return p == trigger_port;
  return trigger_inst < 0 || p / 4 == trigger_inst;
endfunction

function automatic bit any_ready_or_valid();
  if (host_ready || out_valid)
    return 1;
  for (int p = 0; p < NPORT; p++)
    if (tx_valid[p] || rx_ready[p])
      return 1;
  return 0;
endfunction

// While in reset every port is closed, and the credit count is void
function automatic void check_closed(bit in_reset);
  string open_ports;
  bit channels_due;
  if (closed_reported)
    return;
  channels_due = !in_reset || reset_edges >= CHANNEL_CLOSE_EDGES;
  open_ports = "";
  if (in_reset) begin
    if (host_ready)
      open_ports = {open_ports, " input ready"};
    if (out_valid)
      open_ports = {open_ports, " output valid"};
    for (int p = 0; p < NPORT; p++) begin
      if (channels_due && tx_valid[p])
        open_ports = {open_ports, $sformatf(" chan_tx%0d_valid", p)};
      if (channels_due && rx_ready[p])
        open_ports = {open_ports, $sformatf(" chan_rx%0d_ready", p)};
    end
  end
  if (open_ports != "") begin
    closed_reported = 1;
    fail($sformatf("%0d cycles into reset, still high:%s", reset_edges, open_ports));
  end
  if (channels_due && (host_credit !== '0 || host_credit_init !== 1'b1)) begin
    closed_reported = 1;
    fail($sformatf("credit %b and credit_init %b while closed by reset", host_credit, host_credit_init));
  end
endfunction

// Outputs hold while valid is high and the beat has not moved
function automatic void check_hold();
  for (int p = 0; p < NPORT; p++) begin
    if (tx_stalled[p] && (tx_valid[p] !== 1'b1 || {tx_first[p], tx_last[p], tx_data[p]} !== tx_held[p]))
      fail($sformatf("chan_tx%0d dropped or changed a beat that had not moved", p));
    tx_stalled[p] = tx_valid[p] && !tx_ready[p];
    tx_held[p] = {tx_first[p], tx_last[p], tx_data[p]};
  end
  if (out_stalled && (out_valid !== 1'b1 || {out_first, out_last, out_data} !== out_held))
    fail("host output dropped or changed a beat that had not moved");
  out_stalled = out_valid && !out_ready;
  out_held = {out_first, out_last, out_data};
  if (NINST > 1 && out_in_packet && !out_valid)
    fail("host_out: bubble inside a packet");
endfunction

// State of every model, printed when the watchdog fires
function automatic void dump_state();
  for (int i = 0; i < NINST; i++)
    $display("instance %0d: host queue %0d, credit %0d%s, read open %0b, flags in flight %0d, page on output %0b", i,
             host_queue[i].size(), credit[i], credit_void[i] ? " (void)" : "", read_open[i], flags_inflight[i],
             out_read[i] != null);
  $display("host: packet %0b beat %0d offer %0b ready %0b, broadcast queue %0d", host_packet != null, host_beat,
           host_offer, host_ready, host_broadcast.size());
  for (int p = 0; p < NPORT; p++)
    $display("port %0d: tx expected %0d, in frame %0b at %0d, valid %0b; rx queue %0d, frame %0b at %0d, offer %0b, ready %0b, started %0d",
             p, tx_expect[p].size(), tx_page[p] != null, tx_pos[p], tx_valid[p], rx_queue[p].size(),
             rx_frame[p] != null, rx_pos[p], rx_offer[p], rx_ready[p], rx_started[p].size());
endfunction

// CYCLE

bit step_rst_n;
logic step_tx_ready [NPORT];

function automatic void bench_step();
  bit moved;
  int due_inst;
  logic [4:0] due_value;
  cycle++;
  moved = 0;

  // Reset sequencing
  if (!rst_n) begin
    if (reset_prev) begin
      reset_bookkeeping();
      closed_reported = 0;
      if (reset_offer != null && host_packet == null && !host_offer) begin
        held_packet = reset_offer;
        reset_offer = null;
        host_load(held_packet);
        host_offer = 1;
      end
    end else if (reset_edges >= CLOSE_EDGES)
      check_closed(1);
    reset_edges++;
    reset_quiet = 1;
    ready_seen = 0;
  end else begin
    reset_edges = 0;
    if (!reset_prev)
      release_cycle = cycle;
    if (reset_quiet) begin
      if (any_ready_or_valid())
        reset_quiet = 0;
      else
        check_closed(0);
    end
    if (!ready_seen) begin
      if (host_ready)
        ready_seen = 1;
      else if (cycle - release_cycle >= READY_CYCLES) begin
        fail($sformatf("input not ready %0d cycles after reset", cycle - release_cycle));
        ready_seen = 1;
      end
    end
  end

  // Transfers
  if (rst_n) begin
    if (reset_prev)
      check_hold();
    else begin
      for (int p = 0; p < NPORT; p++)
        tx_stalled[p] = 0;
      out_stalled = 0;
    end
    for (int i = 0; i < NINST; i++) begin
      if (host_credit[i]) begin
        credit[i]++;
        if (credit[i] > TB_CREDITS)
          fail($sformatf("instance %0d: credit pulse with every slot free", i));
      end
    end
    // When credit_init falls the host sets its count to every slot, whatever it held
    if (credit_init_prev && !host_credit_init)
      for (int i = 0; i < NINST; i++) begin
        credit_void[i] = 0;
        credit[i] = TB_CREDITS;
      end
    if (host_valid && host_ready) begin
      // No beat moves while the credit count is void, reported once for each packet
      if (host_credit_init !== 1'b0 && host_packet != void_moved) begin
        fail($sformatf("instance %0d: beat %0d of a packet of type %0h moved while credit_init is high",
                       host_packet.inst, host_beat, host_packet.kind()));
        void_moved = host_packet;
      end
      if (host_packet == held_packet && host_beat == 0)
        $display("header held through the reset moved %0d cycles after the first edge that sampled rst_n high",
                 cycle - release_cycle);
      host_moved();
      moved = 1;
    end
    if (out_valid && out_ready) begin
      out_moved(out_data, out_first, out_last);
      moved = 1;
    end
    for (int p = 0; p < NPORT; p++) begin
      if (tx_valid[p] && tx_ready[p]) begin
        if (trigger_where == 2 && trigger_on_port(p) && (tx_first[p] ? 0 : tx_pos[p]) == trigger_beat)
          fire_reset();
        tx_word(p, tx_data[p], tx_first[p], tx_last[p]);
        moved = 1;
      end
      if (rx_valid[p] && rx_ready[p]) begin
        if (trigger_where == 3 && trigger_on_port(p) && rx_pos[p] == trigger_beat)
          fire_reset();
        rx_word_moved(p);
        moved = 1;
      end
    end
  end
  credit_init_prev = host_credit_init;
  reset_prev = rst_n;

  // Flags that are now certain
  while (flag_due_cycle.size() > 0 && flag_due_cycle[0] <= cycle) begin
    void'(flag_due_cycle.pop_front());
    due_inst = flag_due_inst.pop_front();
    due_value = flag_due_value.pop_front();
    flag_event_done(due_inst, due_value);
  end

  // Watchdog
  if (moved)
    last_progress = cycle;
  if (cycle - last_progress > 40000 || cycle > max_cycles) begin
    fail($sformatf("watchdog: test %s stopped at cycle %0d, %0d cycles after the last transfer", test, cycle,
                   cycle - last_progress));
    dump_state();
    first_error = cycle - 1000;
  end

  // Next values
  step_rst_n = rst_n;
  if (trigger_fired) begin
    step_rst_n = 0;
    trigger_fired = 0;
  end else if (!rst_n && reset_edges >= reset_length)
    step_rst_n = 1;
  host_next();
  for (int p = 0; p < NPORT; p++) begin
    rx_next(p);
    step_tx_ready[p] = tx_ready_next(p);
  end
endfunction

always @(posedge clk) begin
  bench_step();
  rst_n <= step_rst_n;
  host_valid <= host_offer;
  if (host_offer) begin
    host_data <= host_beats[host_beat];
    host_first <= host_beat == 0;
    host_last <= host_beat == host_beats.size() - 1;
  end
  out_ready <= out_ready_next();
  for (int p = 0; p < NPORT; p++) begin
    tx_ready[p] <= step_tx_ready[p];
    rx_valid[p] <= rx_offer[p];
    if (rx_offer[p]) begin
      rx_data[p] <= rx_frame[p].frame[rx_pos[p]];
      rx_first[p] <= rx_pos[p] == 0;
      rx_last[p] <= rx_last_noise ? 1'($urandom) : rx_pos[p] == TB_FRAME_WORDS - 1;
    end
  end
  if (errors >= 20 && first_error == 0)
    first_error = cycle;
  if (first_error != 0 && cycle > first_error + 200)
    finish_bench();
end

// READY AGAINST VALID
// Every fourth cycle (eighth at the top) the valid inputs are inverted for an eighth of a period in the low phase. The ready
// outputs must not follow, and the inputs are back before the next edge.
bit ready_probe_on = 1;

always @(negedge clk) begin
  logic ready_before [NPORT + 1];
  bit changed;
  if (ready_probe_on && rst_n && cycle % (NINST > 1 ? 8 : 4) == 1) begin
    #(period_ns / 8.0);
    ready_before[NPORT] = host_ready;
    for (int p = 0; p < NPORT; p++)
      ready_before[p] = rx_ready[p];
    host_valid = !host_valid;
    for (int p = 0; p < NPORT; p++)
      rx_valid[p] = !rx_valid[p];
    #(period_ns / 8.0);
    changed = ready_before[NPORT] !== host_ready;
    for (int p = 0; p < NPORT; p++)
      changed |= ready_before[p] !== rx_ready[p];
    host_valid = !host_valid;
    for (int p = 0; p < NPORT; p++)
      rx_valid[p] = !rx_valid[p];
    if (changed)
      fail("a ready output followed its valid input within the cycle");
  end
end

// STIMULUS HELPERS

task automatic wait_cycles(int n);
  repeat (n) @(posedge clk);
endtask

function automatic tb_packet make_packet(int inst, logic [63:0] head);
  tb_packet packet;
  packet = new(inst);
  packet.words.push_back(head);
  return packet;
endfunction

function automatic void queue_row_write(int inst, int table_set, int row, logic [63:0] value, bit broadcast = 0,
                                        logic [63:0] junk = 0);
  tb_packet packet;
  packet = make_packet(inst, tb_header(TB_ROW_WRITE, 4'($urandom), 3'(table_set), {2'($urandom), 4'(row)},
                                       16'($urandom), 2'(inst), broadcast, 1'($urandom)) | junk);
  packet.words.push_back(value);
  packet.words.push_back(64'b0);
  packet.broadcast = broadcast;
  if (broadcast)
    host_broadcast.push_back(packet);
  else
    host_queue[inst].push(packet);
endfunction

function automatic void queue_row_read(int inst, int table_set, int row, bit broadcast = 0);
  tb_packet packet;
  packet = make_packet(inst, tb_header(TB_ROW_READ, 0, 3'(table_set), 6'(row), 16'($urandom), 2'(inst), broadcast));
  packet.broadcast = broadcast;
  if (broadcast)
    host_broadcast.push_back(packet);
  else
    host_queue[inst].push(packet);
endfunction

function automatic void queue_flag_read(int inst, bit broadcast = 0);
  tb_packet packet;
  packet = make_packet(inst, tb_header(TB_FLAG_READ, 0, 0, 0, 16'($urandom), 2'(inst), broadcast));
  packet.broadcast = broadcast;
  if (broadcast)
    host_broadcast.push_back(packet);
  else
    host_queue[inst].push(packet);
endfunction

// Segments 1 to 63 carry random channel, set and tag, which must be ignored
function automatic tb_packet page_packet(tb_page page, int seg, bit noisy);
  tb_packet packet;
  logic [63:0] head;
  if (seg == 0 || !noisy)
    head = tb_header(TB_SEG_WRITE, page.channel, page.table_set, 6'(seg), page.tag);
  else
    head = tb_header(TB_SEG_WRITE, {page.channel[3:2], 2'($urandom)}, 3'($urandom), 6'(seg), 16'($urandom));
  if (noisy)
    head |= (tb_random64() & TB_RESERVED) | {21'b0, 3'($urandom), 28'b0, 1'($urandom), 11'b0};
  if (NINST == 1 && noisy)
    head[7:6] = 2'($urandom);
  packet = make_packet(page.inst, head);
  for (int w = 0; w < tb_words; w++)
    packet.words.push_back(page.word(seg, w));
  packet.page = page;
  packet.index = seg;
  return packet;
endfunction

function automatic void queue_page(tb_page page, bit noisy = 1);
  for (int seg = 0; seg < tb_segments; seg++)
    host_queue[page.inst].push(page_packet(page, seg, noisy));
endfunction

// Reads back every page that the LDPC engines hold, with fresh tags
function automatic void replay_stored();
  tb_read read;
  tb_page page;
  for (int p = 0; p < NPORT; p++)
    while (stored[p].size() > 0) begin
      page = stored[p].pop();
      read = new(page, p / 4, p % 4, read_tag_next);
      read_tag_next++;
      rx_queue[p].push(read);
    end
endfunction

function automatic tb_page new_page(int inst, int port, int table_set);
  tb_page page;
  page = new(page_id, inst, 4'(4 * inst + port), 3'(table_set), 16'($urandom));
  page_id++;
  return page;
endfunction

function automatic tb_page send_page(int inst, int port, int table_set);
  tb_page page;
  page = new_page(inst, port, table_set);
  queue_page(page);
  return page;
endfunction

// A page written earlier, read back through an LDPC engine
function automatic tb_read stored_read(int inst, int port, int table_set);
  tb_page page;
  tb_read read;
  page = new_page(inst, port, table_set);
  page.encode(table_of(inst, table_set));
  read = new(page, inst, port, read_tag_next);
  read_tag_next++;
  return read;
endfunction

function automatic void queue_read(tb_read read);
  rx_queue[4 * read.inst + read.port].push(read);
endfunction

function automatic bit host_idle();
  if (host_packet != null || host_offer || host_broadcast.size() > 0)
    return 0;
  for (int i = 0; i < NINST; i++)
    if (host_queue[i].size() > 0)
      return 0;
  return 1;
endfunction

function automatic bit all_idle();
  if (!host_idle() || out_in_packet)
    return 0;
  for (int i = 0; i < NINST; i++)
    if (read_open[i] || out_read[i] != null || flags_inflight[i] > 0)
      return 0;
  for (int p = 0; p < NPORT; p++)
    if (tx_expect[p].size() > 0 || tx_page[p] != null || rx_queue[p].size() > 0 || rx_frame[p] != null ||
        rx_started[p].size() > 0)
      return 0;
  return 1;
endfunction

task automatic wait_idle();
  do
    @(posedge clk);
  while (!all_idle());
endtask

task automatic wait_reads();
  bit open;
  do begin
    @(posedge clk);
    open = !host_idle();
    for (int i = 0; i < NINST; i++)
      open |= read_open[i];
  end while (open);
endtask

task automatic wait_encoded(int inst, int count);
  while (enc_pages[inst] < count)
    @(posedge clk);
endtask

task automatic wait_decoded(int inst, int count);
  while (dec_pages[inst] < count)
    @(posedge clk);
endtask

// Library tables 0 to 7 go into sets 0 to 7 of every instance
task automatic load_tables();
  tb_table_t rows;
  for (int s = 0; s < 8; s++) begin
    rows = library_table(s);
    for (int q = 0; q < 16; q++) begin
      if (NINST > 1)
        queue_row_write(0, s, q, rows[64 * q +: 64], 1);
      else
        queue_row_write(0, s, q, rows[64 * q +: 64], 0, tb_random64() & TB_RESERVED);
    end
  end
  for (int i = 0; i < NINST; i++)
    queue_row_read(i, 7, 15);
  wait_reads();
endtask

task automatic load_set(int inst, int table_set, int source, bit broadcast = 0);
  tb_table_t rows;
  rows = library_table(source);
  for (int q = 0; q < 16; q++)
    queue_row_write(inst, table_set, q, rows[64 * q +: 64], broadcast);
  queue_row_read(inst, table_set, 15, broadcast);
  wait_reads();
endtask

// Ends the run once everything has drained, and checks that every slot came back
task automatic finish_run();
  wait_idle();
  wait_cycles(200);
  if (!all_idle())
    fail("traffic after the end of the run");
  for (int i = 0; i < NINST; i++) begin
    if (credit[i] != TB_CREDITS && !credit_void[i])
      fail($sformatf("instance %0d: %0d of %0d credits back at the end", i, credit[i], TB_CREDITS));
    if (host_credit_init !== 1'b0)
      fail("credit_init high at the end");
  end
  for (int i = 0; i < NINST; i++)
    $display("instance %0d: %0d pages encoded, %0d decoded, %0d packets out", i, enc_pages[i], dec_pages[i],
             packets_out[i]);
  $display("test %s: %0d resets, %0d configuration reads checked, longest response wait %0d segment packets", test,
           resets, reads_checked, wait_most);
  if (tests_left == 0 || errors != 0)
    finish_bench();
endtask

function automatic real lane_rate(longint words, longint first, longint last);
  if (words == 0 || last <= first)
    return 0.0;
  return real'(words) * 32.0 / 3.0 / real'(TB_LANES) / real'(last - first + 1);
endfunction

function automatic void clear_rates();
  for (int i = 0; i < NINST; i++) begin
    enc_words[i] = 0;
    dec_words[i] = 0;
  end
endfunction

// INITIAL STATE

// The design's assertions hold once a reset has reached every register, so they wait for the first release.
initial begin
  $assertoff;
  wait (rst_n === 1'b1);
  $asserton;
end

initial begin
  for (int p = 0; p < NPORT; p++) begin
    tx_expect[p] = new();
    stored[p] = new();
    rx_queue[p] = new();
    rx_started[p] = new();
    tx_ready[p] = 0;
    rx_valid[p] = 0;
    rx_data[p] = 0;
    rx_first[p] = 0;
    rx_last[p] = 0;
    tx_pos[p] = 0;
    tx_bad[p] = 0;
    tx_ready_pct[p] = 100;
    tx_block_from[p] = 0;
    tx_block_to[p] = 0;
    tx_hold_word[p] = -1;
    tx_hold_cycles[p] = 0;
    tx_hold_left[p] = 0;
    tx_stalled[p] = 0;
    tx_held[p] = 0;
    rx_pos[p] = 0;
    rx_offer[p] = 0;
    rx_gap_pct[p] = 0;
    rx_hold_word[p] = -1;
    rx_hold_cycles[p] = 0;
    rx_hold_left[p] = 0;
    rx_frame_cut[p] = 0;
    rx_offered_at[p] = -1;
    rx_taken[p] = 0;
    tx_page[p] = null;
    rx_frame[p] = null;
    step_tx_ready[p] = 0;
  end
  for (int i = 0; i < NINST; i++) begin
    host_queue[i] = new();
    feed_page[i] = null;
    feed_cut[i] = 0;
    for (int a = 0; a < tb_rows; a++) begin
      store[i][a] = 0;
      store_before[i][a] = 0;
      store_unsure[i][a] = 1;
      store_write_seq[i][a] = 0;
    end
    write_seq[i] = 0;
    confirmed_seq[i] = 0;
    flags_expect[i] = 0;
    flags_maybe[i] = 0;
    flags_inflight[i] = 0;
    read_open[i] = 0;
    read_head[i] = 0;
    read_row[i] = 0;
    read_value[i] = 0;
    read_other[i] = 0;
    read_other_ok[i] = 0;
    read_exact[i] = 0;
    read_parity[i] = 0;
    row_returned[i] = 0;
    flags_returned[i] = 0;
    read_writes[i] = 0;
    read_segments_after[i] = 0;
    flag_poll[i] = 0;
    for (int b = 0; b < TB_FLAGS; b++)
      poll_hits[i][b] = 0;
    rr_last_port[i] = -1;
    rr_last_end[i] = 0;
    credit[i] = TB_CREDITS;
    credit_void[i] = 1;
    out_count[i] = 0;
    out_need[i] = 0;
    out_read[i] = null;
    packets_out[i] = 0;
    enc_pages[i] = 0;
    dec_pages[i] = 0;
    enc_first[i] = 0;
    enc_last[i] = 0;
    enc_words[i] = 0;
    dec_first[i] = 0;
    dec_last[i] = 0;
    dec_words[i] = 0;
  end
  host_packet = null;
  host_beat = 0;
  step_rst_n = 0;
  out_held = 0;
  void'($value$plusargs("test=%s", test));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("period_ns=%f", period_ns));
  ready_probe_on = !$test$plusargs("no_ready_probe");
  void'($urandom(seed));
  $readmemh("tests/cases/lane_vectors.hex", vectors);
  check_vectors();
  forever #(period_ns / 2.0) clk = ~clk;
end

// TRAFFIC

int config_every = 0;
bit config_writes = 1;

// Configuration traffic that pages never depend on: reads anywhere, writes to set 7
function automatic void queue_config(int inst);
  int row;
  int choice;
  tb_table_t rows;
  row = $urandom % 16;
  choice = $urandom % (config_writes ? 3 : 2);
  case (choice)
    0: queue_flag_read(inst);
    1: queue_row_read(inst, $urandom % 8, row);
    default: begin
      rows = library_table(($urandom % 2) ? 8 : 9);
      queue_row_write(inst, 7, row, rows[64 * row +: 64]);
    end
  endcase
endfunction

task automatic feed(int inst, int count, int first_port = 0);
  tb_page page;
  int k;
  k = 0;
  feeders++;
  while (k < count || (count < 0 && feeding)) begin
    page = new_page(inst, (first_port + k) % 4, k % 7);
    feed_page[inst] = page;
    feed_cut[inst] = 0;
    for (int seg = 0; seg < tb_segments; seg++) begin
      while (host_queue[inst].size() >= 4)
        @(posedge clk);
      if (feed_cut[inst])
        break;
      host_queue[inst].push(page_packet(page, seg, 1));
      if (config_every > 0 && ($urandom % config_every) == 0)
        queue_config(inst);
    end
    k++;
  end
  feeders--;
endtask

// At the top the rest of a frame cut by reset does not count, so new frames follow a reset at once
function automatic int frames_waiting(int inst);
  int count;
  count = 0;
  for (int p = 4 * inst; p < 4 * inst + 4; p++)
    count += rx_queue[p].size() + (rx_frame[p] != null && !(NINST > 1 && rx_frame_cut[p]) ? 1 : 0);
  return count;
endfunction

// A chan_rx port of the instance with nothing to send, else any
function automatic int free_port(int inst);
  int start;
  int p;
  start = $urandom % 4;
  for (int k = 0; k < 4; k++) begin
    p = 4 * inst + (start + k) % 4;
    if (rx_frame[p] == null && rx_queue[p].size() == 0)
      return p % 4;
  end
  return start;
endfunction

// Keeps the decoder of an instance busy with pages written earlier
task automatic keep_decoding(int inst);
  while (feeding) begin
    if (frames_waiting(inst) < 2 && rst_n)
      queue_read(stored_read(inst, NINST > 1 ? free_port(inst) : $urandom % 4, $urandom % 7));
    wait_cycles(64);
  end
endtask

task automatic start_traffic();
  feeding = 1;
  for (int i = 0; i < NINST; i++) begin
    fork
      automatic int inst = i;
      feed(inst, -1, inst);
      keep_decoding(inst);
    join_none
  end
endtask

// The top reads back no more pages of the traffic. Where the last reset also stopped the traffic, one new page
// each way in every instance shows that the design recovered.
task automatic stop_traffic(bit recover = 0);
  feeding = 0;
  if (NINST > 1) begin
    loopback = 0;
    for (int p = 0; p < NPORT; p++)
      rx_queue[p].clear();
    while (feeders > 0)
      @(posedge clk);
    if (recover)
      for (int i = 0; i < NINST; i++) begin
        queue_page(new_page(i, i, 6 - i));
        queue_read(stored_read(i, free_port(i), i));
      end
  end
  wait_cycles(70);
endtask

// Waits for a page each way in every instance after the last reset
task automatic wait_recovered();
  int enc_base [NINST];
  int dec_base [NINST];
  bit done;
  for (int i = 0; i < NINST; i++) begin
    enc_base[i] = enc_pages[i];
    dec_base[i] = dec_pages[i];
  end
  do begin
    wait_cycles(16);
    done = 1;
    for (int i = 0; i < NINST; i++)
      done &= enc_pages[i] > enc_base[i] && dec_pages[i] > dec_base[i];
  end while (!done);
endtask

task automatic pulse_reset(int length);
  reset_length = length;
  trigger_fired = 1;
  $display("reset of %0d cycles at cycle %0d", length, cycle);
  @(posedge clk);
  while (!rst_n)
    @(posedge clk);
endtask

// The last reset of a run at the top also stops the traffic, and stop_traffic(1) checks the recovery
task automatic reset_at(int where, int inst, int kind, int index, int beat, int port = -1, bit last = 0);
  longint armed;
  stop_at_reset = last && NINST > 1;
  reset_length = RESET_CYCLES + ($urandom % 3);
  trigger_inst = inst;
  trigger_type = kind;
  trigger_index = index;
  trigger_beat = beat;
  trigger_port = port;
  trigger_where = where;
  armed = cycle;
  while (trigger_where != 0) begin
    @(posedge clk);
    if (cycle - armed > 60000) begin
      fail($sformatf("reset trigger %0d type %0h beat %0d never met", where, kind, beat));
      trigger_where = 0;
    end
  end
  @(posedge clk);
  while (!rst_n)
    @(posedge clk);
  if (!last || NINST == 1)
    wait_recovered();
endtask

// Rates over every instance but the one whose channel was stalled on purpose
task automatic report_rates(int enc_skip, int dec_skip);
  string note;
  real enc_rate;
  real dec_rate;
  real enc_min;
  real dec_min;
  enc_min = 10.0;
  dec_min = 10.0;
  for (int i = 0; i < NINST; i++) begin
    enc_rate = lane_rate(enc_words[i], enc_first[i], enc_last[i]);
    dec_rate = lane_rate(dec_words[i], dec_first[i], dec_last[i]);
    note = "";
    if (i == enc_skip)
      note = " (a chan_tx stalled)";
    if (i == dec_skip)
      note = " (a chan_rx held)";
    $display("instance %0d: encode %0.4f over %0d cycles, decode %0.4f over %0d cycles%s", i, enc_rate,
             enc_last[i] - enc_first[i] + 1, dec_rate, dec_last[i] - dec_first[i] + 1, note);
    if (i != enc_skip && enc_rate < enc_min)
      enc_min = enc_rate;
    if (i != dec_skip && dec_rate < dec_min)
      dec_min = dec_rate;
  end
  $display("FIGURE enc_lane_rate %0.4f", enc_min);
  $display("FIGURE dec_lane_rate %0.4f", dec_min);
  if (enc_min < 0.99 || dec_min < 0.99)
    fail($sformatf("lane rate below 0.99: encode %0.4f, decode %0.4f", enc_min, dec_min));
endtask

// TESTS

// Back-to-back pages on every channel, both ways, with configuration reads in between
task automatic test_workload();
  int enc_skip;
  int dec_skip;
  int pages = NINST > 1 ? 2 : 4;
  enc_skip = -1;
  dec_skip = -1;
  load_tables();
  if (NINST > 1) begin
    enc_skip = 1;
    dec_skip = 2;
    tx_block_from[5] = cycle + 8000;
    tx_block_to[5] = cycle + 11000;
    rx_hold_word[9] = 2000;
    rx_hold_cycles[9] = 3000;
  end
  clear_rates();

  // A ROW_WRITE after segment 0 holds ingress until that page's table copy, so only reads go in here
  config_every = 24;
  config_writes = 0;
  for (int i = 0; i < NINST; i++) begin
    queue_read(stored_read(i, 2, 5));
    queue_read(stored_read(i, 3, 6));
    fork
      automatic int inst = i;
      feed(inst, pages);
    join_none
  end
  for (int i = 0; i < NINST; i++) begin
    wait_encoded(i, pages);
    wait_decoded(i, pages + 2);
  end
  config_every = 0;
  report_rates(enc_skip, dec_skip);
  finish_run();
endtask

// Slow and stalled ports on every stream
task automatic test_backpressure();
  int pages = NINST > 1 ? 2 : 3;
  load_tables();
  host_gap_pct = 25;
  out_ready_pct = 55;
  out_block_from = cycle + 9000;
  out_block_to = cycle + 10500;
  for (int p = 0; p < NPORT; p++) begin
    tx_ready_pct[p] = 85;
    rx_gap_pct[p] = 20;
  end
  tx_block_from[1] = cycle + 3000;
  tx_block_to[1] = cycle + 6000;
  rx_hold_word[2] = 1234;
  rx_hold_cycles[2] = 2500;
  rx_last_noise = 1;

  // Each instance's first frame stalls nine words before its end, for long enough that the words left
  // in the packer and the next frame's header fill the word FIFO
  for (int i = 0; i < NINST; i++) begin
    tx_hold_word[4 * i] = TB_FRAME_WORDS - 9;
    tx_hold_cycles[4 * i] = 100;
  end

  config_every = 16;
  for (int i = 0; i < NINST; i++) begin
    queue_read(stored_read(i, 2, 1));
    queue_read(stored_read(i, 3, 4));
    fork
      automatic int inst = i;
      feed(inst, pages);
    join_none
  end
  for (int i = 0; i < NINST; i++) begin
    wait_encoded(i, pages);
    wait_decoded(i, pages + 2);
  end
  config_every = 0;
  finish_run();
endtask

// Input packets of other types are dropped whole
task automatic queue_junk(int inst);
  tb_packet packet;
  logic [3:0] kinds [6] = '{4'h0, 4'h5, 4'h9, 4'hA, 4'hC, 4'hF};
  int lengths [6] = '{0, 2, 32, 4, 8, 0};
  for (int k = 0; k < 6; k++) begin
    packet = make_packet(inst, tb_header(kinds[k], 0, 3'(k), 6'(k), 16'($urandom), 2'(inst)));
    for (int w = 0; w < lengths[k]; w++)
      packet.words.push_back((w % 2) ? tb_header(TB_ROW_WRITE, 0, 3'(k), 6'(w), 0, 2'(inst), 1) : tb_random64());
    host_queue[inst].push(packet);
  end
endtask

// In-band table access and its order against pages
task automatic test_config();
  tb_page first;
  tb_page second;
  tb_page third;
  tb_read read;
  tb_table_t largest;
  tb_packet packet;
  int row;
  load_tables();
  largest = library_table(8);

  // Every row reads back, and other packet types change nothing
  for (int i = 0; i < NINST; i++)
    queue_junk(i);
  for (int a = 0; a < tb_rows; a += (NINST > 1 ? 5 : 1))
    for (int i = 0; i < NINST; i++)
      queue_row_read(i, a / 16, a % 16);
  wait_reads();

  // Requests echo their header, with the fields that the instance ignores
  if (NINST == 1) begin
    for (int k = 0; k < 4; k++) begin
      packet = make_packet(0, tb_header(TB_ROW_READ, 4'($urandom), 3'(k), 6'($urandom), 16'($urandom),
                                        2'($urandom), 1'($urandom), 1'($urandom)));
      host_queue[0].push(packet);
      packet = make_packet(0, tb_header(TB_FLAG_READ, 4'($urandom), 3'($urandom), 6'($urandom), 16'($urandom),
                                        2'($urandom), 1'($urandom), 1'($urandom)));
      host_queue[0].push(packet);
    end
    wait_reads();
  end

  // A write after segment 0 waits for the page's table copy, a write before it is seen
  loopback = 0;
  row = 6;
  for (int i = 0; i < NINST; i++) begin
    first = new_page(i, 0, 3);
    second = new_page(i, 1, 3);
    third = new_page(i, 2, 3);
    for (int seg = 0; seg < tb_segments; seg++) begin
      host_queue[i].push(page_packet(first, seg, 1));
      if (seg == 4) begin
        queue_row_write(i, 3, row, largest[64 * row +: 64]);
        queue_row_read(i, 3, row);
      end
    end
    queue_page(second);
    queue_row_write(i, 3, row + 1, largest[64 * (row + 1) +: 64]);
    queue_page(third);
  end
  wait_idle();

  // The first two pages now decode against a changed set
  loopback = 1;
  replay_stored();
  wait_idle();
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();
  for (int i = 0; i < NINST; i++)
    load_set(i, 3, 3);
  finish_run();
endtask

// Keeps one flag read outstanding, with a few idle cycles between reads
bit poll_run [NINST];

task automatic poll_flags(int inst);
  tb_packet packet;
  while (poll_run[inst]) begin
    if (!read_open[inst] && (host_queue[inst].size() == 0 || host_queue[inst].front().kind() != TB_FLAG_READ)) begin
      packet = make_packet(inst, tb_header(TB_FLAG_READ, 0, 0, 0, 16'($urandom), 2'(inst)));
      host_queue[inst].push_front(packet);
    end
    wait_cycles(1 + $urandom % 2);
  end
  while (read_open[inst] || host_queue[inst].size() > 0)
    @(posedge clk);
  queue_flag_read(inst);
  do
    @(posedge clk);
  while (read_open[inst] || host_queue[inst].size() > 0 || host_packet != null);
  flag_poll[inst] = 0;
endtask

// At the top the even instances take one half of a flag check and the odd ones the other, side by side
function automatic bit flags_half(int inst, int half);
  return NINST == 1 || inst % 2 == half;
endfunction

// Sticky flags, read and cleared in-band
task automatic test_flags();
  tb_page page;
  int poll_pages = NINST > 1 ? 1 : 4;
  int enc_base [NINST];
  tb_page zero_page [NINST];
  tb_page tail_page [NINST];
  tb_page mark_page [NINST];
  tb_page change_page [NINST];
  tb_read read;
  load_tables();
  for (int i = 0; i < NINST; i++)
    load_set(i, 7, 10);

  // All-zero data with B1 = 0.30 R overruns the encoder
  loopback = 0;
  for (int i = 0; i < NINST; i++) begin
    zero_page[i] = new_page(i, 3, 7);
    for (int seg = 0; seg < tb_segments; seg++)
      zero_page[i].data[seg] = '0;
    if (flags_half(i, 0))
      queue_page(zero_page[i]);
    tail_page[i] = new_page(i, 1, 4);
    if (flags_half(i, 1))
      queue_page(tail_page[i]);
  end
  wait_idle();
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();

  // Flag reads back to back while overrun pages encode: each round sets the flag once, far apart,
  // so every set is returned by exactly one read, also when it meets a read in the same cycle
  for (int i = 0; i < NINST; i++) begin
    flag_poll[i] = 1;
    poll_run[i] = 1;
    enc_base[i] = enc_pages[i];
    for (int b = 0; b < TB_FLAGS; b++)
      poll_hits[i][b] = 0;
    for (int k = 0; k < poll_pages; k++) begin
      page = new_page(i, k, 7);
      for (int seg = 0; seg < tb_segments; seg++)
        page.data[seg] = '0;
      queue_page(page);
    end
    fork
      automatic int inst = i;
      poll_flags(inst);
    join_none
  end
  for (int i = 0; i < NINST; i++)
    wait_encoded(i, enc_base[i] + poll_pages);
  wait_cycles(100);
  for (int i = 0; i < NINST; i++)
    poll_run[i] = 0;
  for (int i = 0; i < NINST; i++)
    while (flag_poll[i])
      @(posedge clk);
  for (int i = 0; i < NINST; i++) begin
    if (poll_hits[i][0] != poll_pages * TB_ROUNDS || poll_hits[i][1] != 0 || poll_hits[i][2] != 0 || poll_hits[i][3] != 0 ||
        poll_hits[i][4] != 0)
      fail($sformatf("instance %0d: %0d, %0d, %0d, %0d and %0d reads returned the five flags over %0d overrun rounds", i,
                     poll_hits[i][0], poll_hits[i][1], poll_hits[i][2], poll_hits[i][3], poll_hits[i][4],
                     poll_pages * TB_ROUNDS));
    flags_expect[i] = 0;
  end
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();

  // Nonzero symbols after the cut-off mark only their own segments
  for (int i = 0; i < NINST; i++) begin
    if (!flags_half(i, 1))
      continue;
    read = new(tail_page[i], i, 1, read_tag_next++);
    read.add_tail(5, 2, 3'd3);
    read.add_tail(40, 0, 3'd7);
    read.add_tail(63, 1, 3'd1);
    queue_read(read);
  end
  if (NINST == 1)
    wait_idle();

  // The overrun page decodes short
  for (int i = 0; i < NINST; i++) begin
    if (!flags_half(i, 0))
      continue;
    read = new(zero_page[i], i, 3, read_tag_next++);
    queue_read(read);
  end
  wait_idle();
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();

  // A set rewritten between encode and decode, first in bit 63 alone, then in a boundary
  for (int i = 0; i < NINST; i++) begin
    mark_page[i] = new_page(i, 2, 2);
    if (flags_half(i, 0))
      queue_page(mark_page[i]);
    change_page[i] = new_page(i, 0, 2);
    if (flags_half(i, 1))
      queue_page(change_page[i]);
  end
  wait_idle();
  for (int i = 0; i < NINST; i++) begin
    if (flags_half(i, 0)) begin
      load_set(i, 2, 12);
      read = new(mark_page[i], i, 2, read_tag_next++);
    end else begin
      load_set(i, 2, 11);
      read = new(change_page[i], i, 0, read_tag_next++);
    end
    queue_read(read);
  end
  wait_idle();
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();
  if (NINST == 1) begin
    load_set(0, 2, 11);
    read = new(change_page[0], 0, 0, read_tag_next++);
    queue_read(read);
    wait_idle();
  end
  for (int i = 0; i < NINST; i++) begin
    queue_flag_read(i);
    load_set(i, 2, 2);
    load_set(i, 7, 7);
  end
  wait_reads();
  loopback = 1;
  finish_run();
endtask

// Data that stresses the start, the end and the carries of a segment
function automatic void fill_patterns(tb_page page, int shift);
  tb_segment_t data [64];
  int zeros [10] = '{0, 1, 2, 3, 5, 8, 63, 64, 65, 200};
  int starts [10] = '{0, 1, 3, 7, 12, 20, 25, 29, 30, 2};
  int runs [10] = '{1, 2, 5, 16, 19, 11, 6, 2, 1, 29};
  for (int seg = 0; seg < tb_segments; seg++)
    data[seg] = page.data[seg];
  data[0] = '0;
  data[1] = '1;
  data[2][2047 -: 9] = '1;
  for (int k = 0; k < 10; k++) begin
    data[3 + k][zeros[k]] = 1'b1;
    for (int b = 0; b < zeros[k]; b++)
      data[3 + k][b] = 1'b0;
  end
  for (int k = 0; k < 10; k++) begin
    data[13 + k][2047 - 64 * starts[k] - 63] = 1'b0;
    for (int w = starts[k] + 1; w <= starts[k] + runs[k] && w < 32; w++)
      data[13 + k][2047 - 64 * w -: 64] = '1;
  end
  data[23] = {1'b0, {2047{1'b1}}};
  for (int c = 0; c < library_cases && c < 23; c++)
    data[24 + c] = vector_segment(case_base(c) + 1);
  data[47] = {1024{2'b01}};
  data[48] = {{2047{1'b1}}, 1'b0};
  data[49] = 2048'(1);
  data[50] = {1'b1, 2047'(0)};
  for (int seg = 0; seg < tb_segments; seg++)
    page.data[(seg + shift) % 64] = data[seg];
endfunction

task automatic test_patterns();
  int sets [5] = '{0, 5, 6, 7, 3};
  tb_page page;
  load_tables();
  for (int i = 0; i < NINST; i++) begin
    load_set(i, 5, 8);
    load_set(i, 6, 9);
  end
  // At the top each instance takes two of the five sets
  for (int k = 0; k < 5; k++)
    for (int i = 0; i < NINST; i++) begin
      if (NINST > 1 && k != i && k != i + 1)
        continue;
      page = new_page(i, (k + i) % 4, sets[k]);
      fill_patterns(page, 13 * k + i);
      queue_page(page, k != 2);
    end
  wait_idle();
  for (int i = 0; i < NINST; i++) begin
    load_set(i, 5, 5);
    load_set(i, 6, 6);
  end
  finish_run();
endtask

// Host beat that carries instance word n of a packet
function automatic int host_beat_of(int n);
  return HOST_BITS > 64 ? (n + 1) / 2 : n;
endfunction

// A channel port with a frame that has yet to pass the given word
function automatic int busy_port(bit transmit, int inst, int position);
  for (int p = 4 * inst; p < 4 * inst + 4; p++)
    if (transmit ? (tx_page[p] != null && tx_pos[p] < position) : (rx_frame[p] != null && rx_pos[p] < position))
      return p;
  for (int p = 4 * inst; p < 4 * inst + 4; p++)
    if (transmit ? tx_expect[p].size() > 0 : rx_queue[p].size() > 0)
      return p;
  return 4 * inst;
endfunction

// Resets in mid-traffic, placed by the beat that moved last
// The top cuts each beat class of an input segment once, two of them in any segment, and the first and last
// output beats, to stay within its time.
task automatic test_reset_segment();
  int indices [7] = '{0, 21, 35, 63, 0, 50, 9};
  int top_indices [4] = '{0, -1, -1, 63};
  int beats [7] = '{0, 1, 16, 32, 1, 0, 32};
  int out_beats [4] = '{0, 32, 1, 16};
  load_tables();
  start_traffic();
  wait_cycles(NINST > 1 ? 1500 : 3000);
  for (int k = 0; k < (NINST > 1 ? 4 : 7); k++) begin
    drop_cut_pages = NINST > 1 && k >= 2;
    reset_at(1, k % NINST, TB_SEG_WRITE, NINST > 1 ? top_indices[k] : indices[k], host_beat_of(beats[k]));
  end
  drop_cut_pages = NINST > 1;
  for (int k = 0; k < (NINST > 1 ? 2 : 4); k++)
    reset_at(4, (k + 1) % NINST, TB_SEG_READ, -1, host_beat_of(out_beats[k]), -1, NINST > 1 && k == 1);
  stop_traffic(1);
  finish_run();
endtask

task automatic arm_reset(int where, int inst, int kind, int beat);
  reset_length = RESET_CYCLES + ($urandom % 3);
  trigger_inst = inst;
  trigger_type = kind;
  trigger_index = -1;
  trigger_beat = beat;
  trigger_port = -1;
  trigger_where = where;
endtask

task automatic wait_reset_done();
  longint armed;
  armed = cycle;
  while (trigger_where != 0) begin
    @(posedge clk);
    if (cycle - armed > 60000) begin
      fail("reset trigger never met");
      trigger_where = 0;
    end
  end
  @(posedge clk);
  while (!rst_n)
    @(posedge clk);
endtask

// The top checks the state that a reset keeps and clears in its own run, reset_state
task automatic test_reset_config();
  tb_table_t rows;
  int row;
  int inst;
  load_tables();
  drop_cut_pages = NINST > 1;
  start_traffic();
  wait_cycles(NINST > 1 ? 1500 : 2000);
  rows = library_table(8);

  // A configuration packet cut at each of its beats
  for (int beat = 0; beat < (HOST_BITS > 64 ? 2 : 3); beat++) begin
    inst = beat % NINST;
    row = 2 + beat;
    arm_reset(1, inst, TB_ROW_WRITE, beat);
    queue_row_write(inst, 7, row, rows[64 * row +: 64]);
    wait_reset_done();
    queue_row_read(inst, 7, row);
    wait_recovered();
  end
  arm_reset(1, NINST - 1, TB_ROW_READ, 0);
  queue_row_read(NINST - 1, 0, 9);
  wait_reset_done();
  wait_recovered();
  arm_reset(1, 0, TB_FLAG_READ, 0);
  stop_at_reset = NINST > 1;
  queue_flag_read(0);
  wait_reset_done();
  if (NINST > 1) begin
    stop_traffic(1);
    finish_run();
  end else begin
    wait_recovered();
    stop_traffic();
    wait_idle();
    check_reset_state();
  end
endtask

task automatic test_reset_state();
  load_tables();
  check_reset_state();
endtask

task automatic check_reset_state();
  tb_table_t rows;
  tb_page page;
  rows = library_table(8);

  // A flag set before reset reads as clear after it
  for (int i = 0; i < NINST; i++) begin
    load_set(i, 7, 10);
    page = new_page(i, 1, 7);
    for (int seg = 0; seg < tb_segments; seg++)
      page.data[seg] = '0;
    queue_page(page);
  end
  wait_idle();

  // Packets offered through the reset move in the first cycle that ready allows
  fork
    pulse_reset(RESET_CYCLES);
  join_none
  wait_cycles(2);
  for (int i = 0; i < NINST; i++) begin
    queue_row_write(i, 7, 11, rows[64 * 11 +: 64]);
    queue_row_read(i, 7, 11);
    queue_flag_read(i);
  end
  wait_reads();

  // The table store kept its contents
  for (int i = 0; i < NINST; i++)
    for (int q = 0; q < 16; q++)
      queue_row_read(i, q % 7, q);
  wait_reads();
  for (int i = 0; i < NINST; i++)
    load_set(i, 7, 7);
  for (int i = 0; i < NINST; i++)
    queue_page(new_page(i, 2, 7));
  finish_run();
endtask

// The top cuts chan_tx frames at their first and last words only, to stay within its time.
task automatic test_reset_frame();
  int words [4] = '{0, TB_FRAME_WORDS - 1, 1, TB_FRAME_WORDS / 2};
  load_tables();
  start_traffic();
  wait_cycles(NINST > 1 ? 1500 : 3000);
  drop_cut_pages = NINST > 1;
  for (int k = 0; k < 4; k++)
    if (NINST > 1) begin
      if (words[k] < 2) begin
        queue_read(stored_read(k % NINST, free_port(k % NINST), k));
        reset_at(3, k % NINST, 0, -1, words[k]);
      end else
        reset_at(3, -1, 0, -1, words[k]);
    end else
      reset_at(3, 0, 0, -1, words[k], busy_port(0, k % NINST, words[k]));
  for (int k = 0; k < (NINST > 1 ? 2 : 4); k++)
    if (NINST > 1)
      reset_at(2, (k + 1) % NINST, 0, -1, words[k]);
    else
      reset_at(2, 0, 0, -1, words[k], busy_port(1, (k + 1) % NINST, words[k]));
  for (int k = 0; k < (NINST > 1 ? 1 : 3); k++) begin
    wait_cycles(500 + $urandom % (NINST > 1 ? 1500 : 4000));
    stop_at_reset = NINST > 1;
    pulse_reset(RESET_CYCLES);
    if (NINST == 1)
      wait_recovered();
  end
  stop_traffic(1);
  finish_run();
endtask

// TABLE PARITY
// Upsets go into one instance. At the top the other three run the same traffic and must show none.
localparam int PARITY_INST = NINST > 1 ? 2 : 0;
localparam int PARITY_SWEEP_SET = 2;

// Flips one stored bit of an instance's table store, as an upset in the bank would. Call it only
// while the bank is idle.
task automatic upset_row(int inst, int address, int position);
  int taken;
  taken = fakeram7_128x64_upset::taken;
  fakeram7_128x64_upset::scope = NINST > 1 ? $sformatf("u_codec%0d", inst) : "";
  fakeram7_128x64_upset::address = address;
  fakeram7_128x64_upset::position = position;
  ->fakeram7_128x64_upset::request;
  @(posedge clk);
  if (fakeram7_128x64_upset::taken != taken + 1)
    fail($sformatf("instance %0d: %0d table store banks took the upset", inst, fakeram7_128x64_upset::taken - taken));
  store[inst][address][position] = ~store[inst][address][position];
endtask

// First row of a set that stays legal with the bit flipped
function automatic int legal_upset_row(int inst, int table_set, int position);
  logic [63:0] word;
  for (int q = 0; q < 16; q++) begin
    word = store[inst][16 * table_set + q];
    word[position] = ~word[position];
    if (tb_row_legal(word, q))
      return q;
  end
  fail($sformatf("no row of set %0d stays legal with bit %0d flipped", table_set, position));
  return 0;
endfunction

// Flag words of every instance, the upset instance's against value and the others' against zero
task automatic expect_flags(logic [4:0] value, string after);
  logic [4:0] expected;
  for (int i = 0; i < NINST; i++)
    queue_flag_read(i);
  wait_reads();
  for (int i = 0; i < NINST; i++) begin
    expected = i == PARITY_INST ? value : 5'b0;
    if (flags_returned[i] !== expected)
      fail($sformatf("instance %0d: flags %05b after %s, expected %05b", i, flags_returned[i], after, expected));
  end
endtask

// The parity flag once, then clear after the read that returned it
task automatic expect_caught(string by);
  expect_flags(TB_TABLE_PARITY, by);
  expect_flags(5'b0, {by, ", read again"});
endtask

// A decoder copy of a set with an upset in row 15, with a flag read queued offset cycles after its
// frame and another once it is decoded. Exactly one of the two returns the flag, also when the first
// meets the set in its cycle.
task automatic parity_sample(int offset, int position, output bit first);
  tb_read read;
  logic [63:0] word;
  logic [4:0] returned [2];
  int address;
  address = 16 * PARITY_SWEEP_SET + 15;
  word = store[PARITY_INST][address];
  word[position] = ~word[position];
  if (!tb_row_legal(word, 15))
    fail($sformatf("row 15 of set %0d is not legal with bit %0d flipped", PARITY_SWEEP_SET, position));
  upset_row(PARITY_INST, address, position);
  read = stored_read(PARITY_INST, 1, PARITY_SWEEP_SET);
  flag_poll[PARITY_INST] = 1;
  queue_read(read);
  wait_cycles(offset);
  queue_flag_read(PARITY_INST);
  wait_reads();
  returned[0] = flags_returned[PARITY_INST];
  wait_idle();
  queue_flag_read(PARITY_INST);
  wait_reads();
  returned[1] = flags_returned[PARITY_INST];
  flag_poll[PARITY_INST] = 0;
  flags_expect[PARITY_INST] = 0;
  upset_row(PARITY_INST, address, position);
  first = returned[0][4];
  $display("flag reads %0d cycles after a frame with bit %0d of row 15 flipped: %05b, then %05b", offset, position,
           returned[0], returned[1]);
  if (((returned[0] | returned[1]) & ~TB_TABLE_PARITY) != 0 || returned[0][4] == returned[1][4])
    fail($sformatf("flag reads %0d cycles after the frame returned %05b, then %05b; the parity flag belongs in exactly one",
                   offset, returned[0], returned[1]));
endtask

// Walks the read's offset from PARITY_READ_OFFSET until one read misses the flag and the next, a
// cycle later, returns it. The one that missed met the set in its own cycle.
task automatic parity_same_cycle();
  int positions [4] = '{63, 9, 36, 58};
  int offset;
  int missed;
  int returned;
  int samples;
  bit first;
  offset = PARITY_READ_OFFSET;
  missed = -1000;
  returned = 1000;
  samples = 0;
  while (returned - missed > 1 && samples < 16) begin
    parity_sample(offset, positions[samples % 4], first);
    samples++;
    if (first ? offset <= missed : offset >= returned)
      fail($sformatf("flag reads at offset %0d disagree with those before", offset));
    if (first) begin
      returned = offset;
      offset--;
    end else begin
      missed = offset;
      offset++;
    end
  end
  if (returned - missed > 1)
    fail($sformatf("no flag read met the parity set of a copy in %0d frames", samples));
  else
    $display("a flag read %0d cycles after its frame met the parity set in its cycle", missed);
endtask

task automatic test_parity();
  int row_positions [10] = '{0, 7, 15, 23, 31, 39, 47, 55, 62, 63};
  int copy_positions [2] = '{21, 50};
  logic [63:0] word;
  tb_table_t rows;
  int q;
  load_tables();

  // Rows of either parity in bits 62:0, each sent with either bit 63, read back with the parity in bit 63
  for (int k = 0; k < 8; k++) begin
    word = tb_random64();
    word[0] = word[0] ^ (^word[62:0]) ^ k[0];
    word[63] = k[1];
    for (int i = 0; i < NINST; i++) begin
      queue_row_write(i, 7, k, word);
      queue_row_read(i, 7, k);
    end
    wait_reads();
    for (int i = 0; i < NINST; i++)
      if (row_returned[i] !== {k[0], word[62:0]})
        fail($sformatf("instance %0d: row sent as %016h reads %016h", i, word, row_returned[i]));
  end
  expect_flags(5'b0, "reads of rows of either parity");

  // Upsets across the row, each caught by a ROW_READ that returns the row as stored
  for (int k = 0; k < 10; k++) begin
    upset_row(PARITY_INST, 16 * 7 + k, row_positions[k]);
    for (int i = 0; i < NINST; i++)
      queue_row_read(i, 7, k);
    wait_reads();
    expect_caught($sformatf("a ROW_READ of a row with bit %0d flipped", row_positions[k]));
  end

  // A set sent with bit 63 against its parity codes with the checksum of the stored words, and its
  // copies set nothing while set 7 holds the upsets
  rows = library_table(6);
  for (int i = 0; i < NINST; i++)
    for (int row = 0; row < 16; row++) begin
      word = rows[64 * row +: 64];
      word[63] = ~^word[62:0];
      queue_row_write(i, 6, row, word);
    end
  for (int i = 0; i < NINST; i++)
    queue_page(new_page(i, 0, 6));
  wait_idle();
  expect_flags(5'b0, "copies of a good set");

  // Upsets caught by a page's table copy, then by the decoder's copy as its frame comes back
  loopback = 0;
  for (int k = 0; k < 2; k++) begin
    q = legal_upset_row(PARITY_INST, 3, copy_positions[k]);
    upset_row(PARITY_INST, 16 * 3 + q, copy_positions[k]);
    for (int i = 0; i < NINST; i++)
      queue_page(new_page(i, 2 + k, 3));
    wait_idle();
    expect_caught($sformatf("a page's table copy with bit %0d of row %0d flipped", copy_positions[k], q));
    replay_stored();
    wait_idle();
    expect_caught($sformatf("a frame's table copy with bit %0d of row %0d flipped", copy_positions[k], q));
    upset_row(PARITY_INST, 16 * 3 + q, copy_positions[k]);
  end
  loopback = 1;

  // A flag read in the cycle of the set
  parity_same_cycle();

  for (int i = 0; i < NINST; i++)
    load_set(i, 7, 7);
  expect_flags(5'b0, "set 7 rewritten");
  finish_run();
endtask

// SHORT SEGMENTS
// A SEG_WRITE may end before its last data word, down to its header alone. That leaves its own segment
// unspecified, and nothing else: the page's other 63 segments code exactly, every credit comes back, and
// the pages after it code exactly both ways.

// A SEG_WRITE of the page's segment that ends with host beat beats - 1, the header being beat 0
function automatic tb_packet short_packet(tb_page page, int seg, int beats);
  tb_packet packet;
  int words;
  packet = page_packet(page, seg, 1);
  words = HOST_BITS > 64 ? 2 * (beats - 1) : beats - 1;
  while (packet.words.size() > 1 + words)
    void'(packet.words.pop_back());
  page.loose[seg] = 1;
  return packet;
endfunction

// One page for each length from one beat short of a full SEG_WRITE down to the header alone, with the
// short segment at a different place in each. At the top the lengths go round the four instances.
task automatic test_short_segment();
  int longest;
  int beats;
  int seg;
  int inst;
  tb_page page;
  longest = host_beat_of(tb_words);
  load_tables();
  max_cycles = cycle + 60000 + (TB_ROUNDS * TB_ROUND_CYCLES + 1500) * (longest / NINST + 2);

  // An exact page first writes every bank slot, so that the words a short segment leaves are known bits
  for (int i = 0; i < NINST; i++)
    queue_page(new_page(i, i, 0));
  for (int j = 0; j < longest; j++) begin
    inst = j % NINST;
    beats = longest - j;
    seg = (j == longest - 2) ? 0 : (5 + 29 * j) % 64;
    page = new_page(inst, (inst + j / NINST) % 4, j % 7);
    for (int s = 0; s < tb_segments; s++)
      host_queue[inst].push(s == seg ? short_packet(page, s, beats) : page_packet(page, s, 1));
  end
  for (int i = 0; i < NINST; i++)
    queue_page(new_page(i, (i + 2) % 4, 6));
  wait_idle();
  finish_run();
endtask

// HEADER HELD THROUGH A RESET
// From the cycle after the first edge that samples rst_n low the host offers the header of segment 0 of a
// page to channel 0, and holds it there as a sender does. It may move only once credit_init has fallen, so
// that the host's count, set to every slot then, matches the free slots, and the page codes exactly.
task automatic test_reset_hold();
  tb_page page;
  load_tables();
  page = new_page(0, 0, 3);
  reset_offer = page_packet(page, 0, 1);
  pulse_reset(RESET_CYCLES);
  if (held_packet == null || held_packet.page != page)
    fail("the header was not offered through the reset");
  for (int seg = 1; seg < tb_segments; seg++)
    host_queue[0].push(page_packet(page, seg, 1));
  wait_idle();
  wait_cycles(200);
  for (int i = 0; i < NINST; i++)
    if (credit[i] != TB_CREDITS)
      fail($sformatf("instance %0d: the host holds %0d credits for %0d free slots", i, credit[i], TB_CREDITS));
  finish_run();
endtask

// +test= names a test, or several with commas between them that run one after another
task automatic run_test();
  string names [$];
  int from;
  wait_cycles(2);
  from = 0;
  for (int k = 0; k <= test.len(); k++)
    if (k == test.len() || test[k] == ",") begin
      names.push_back(test.substr(from, k - 1));
      from = k + 1;
    end
  for (int k = 0; k < names.size(); k++) begin
    test = names[k];
    tests_left = names.size() - 1 - k;
    run_one_test();
  end
endtask

task automatic run_one_test();
  case (test)
    "workload": test_workload();
    "backpressure": test_backpressure();
    "config": test_config();
    "flags": test_flags();
    "patterns": test_patterns();
    "reset_segment": test_reset_segment();
    "reset_config": test_reset_config();
    "reset_state": test_reset_state();
    "reset_frame": test_reset_frame();
    "parity": test_parity();
    "short_segment": test_short_segment();
    "reset_hold": test_reset_hold();
    default: run_level_test();
  endcase
endtask

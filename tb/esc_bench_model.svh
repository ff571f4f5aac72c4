`ifndef ESC_BENCH_MODEL_SVH
`define ESC_BENCH_MODEL_SVH

// SIZES
localparam int TB_LANES = 8;                     // the default of esc_codec
localparam int TB_SYMBOLS = 832;
localparam int TB_CUTOFF = 2048 + 9;
localparam int TB_ROUNDS = 64 / (2 * TB_LANES);
localparam int TB_ROUND_CYCLES = 2 * TB_SYMBOLS;
localparam int TB_FRAME_WORDS = 3 + TB_ROUNDS * TB_ROUND_CYCLES * 3 * TB_LANES / 32;
localparam int TB_CREDITS = 4 * TB_LANES;

// PACKET TYPES
localparam logic [3:0] TB_SEG_WRITE = 4'h1;
localparam logic [3:0] TB_ROW_WRITE = 4'h2;
localparam logic [3:0] TB_ROW_READ = 4'h3;
localparam logic [3:0] TB_FLAG_READ = 4'h4;
localparam logic [3:0] TB_SEG_READ = 4'h9;
localparam logic [3:0] TB_ROW_DATA = 4'hA;
localparam logic [3:0] TB_FLAG_DATA = 4'hB;

localparam logic [63:0] TB_RESERVED = {21'h1FFFFF, 19'b0, 6'h3F, 18'b0};

// FLAGS
localparam int TB_FLAGS = 5;
localparam logic [4:0] TB_ENC_OVERRUN = 5'b00001;
localparam logic [4:0] TB_DEC_UNDERRUN = 5'b00010;
localparam logic [4:0] TB_DEC_CHECKSUM = 5'b00100;
localparam logic [4:0] TB_DEC_TAIL = 5'b01000;
localparam logic [4:0] TB_TABLE_PARITY = 5'b10000;

// Loop bounds in variables, because unrolled segment loops made the bench take minutes to compile
int tb_segments = 64;
int tb_words = 32;
int tb_symbol_words = 39;
int tb_rows = 128;

typedef logic [2047:0] tb_segment_t;             // data bit p (1..2048) is bit 2048 - p
typedef logic [2495:0] tb_symbols_t;             // symbol n is bits 3n+2:3n
typedef logic [1023:0] tb_table_t;               // row q is bits 64q+63:64q

// TABLE STORE ROWS

// The store keeps bits 62:0 of the host's word, and in bit 63 the parity that makes all 64 even
function automatic logic [63:0] tb_stored_row(logic [63:0] word);
  return {^word[62:0], word[62:0]};
endfunction

// A row is legal when its boundaries rise and every width w meets 32 w^2 <= R^2 over the row's ranges
function automatic bit tb_row_legal(logic [63:0] word, int q);
  int bounds [9];
  int width;
  bounds[0] = 0;
  for (int i = 1; i < 8; i++)
    bounds[i] = int'(word[9 * (i - 1) +: 9]);
  for (int range = 256 + 16 * q; range < 272 + 16 * q; range++) begin
    bounds[8] = range;
    for (int i = 0; i < 8; i++) begin
      width = bounds[i + 1] - bounds[i];
      if (width <= 0 || 32 * width * width > range * range)
        return 0;
    end
  end
  return 1;
endfunction

// A copy of these rows sets the parity flag
function automatic bit tb_parity_error(tb_table_t rows);
  for (int q = 0; q < 16; q++)
    if (^rows[64 * q +: 64])
      return 1;
  return 0;
endfunction

// HEADER WORD

function automatic logic [63:0] tb_header(logic [3:0] kind, logic [3:0] channel, logic [2:0] table_set,
                                          logic [5:0] index, logic [15:0] tag, logic [1:0] inst = 0,
                                          bit broadcast = 0, bit error = 0);
  return {21'b0, broadcast, inst, tag, 6'b0, index, error, table_set, channel, kind};
endfunction

function automatic logic [63:0] tb_with_type(logic [63:0] head, logic [3:0] kind);
  return {head[63:4], kind};
endfunction

// LANE LOOP

function automatic int tb_bit_length(int value);
  int n;
  n = 0;
  while (value > 0) begin
    n++;
    value = value >> 1;
  end
  return n;
endfunction

function automatic int tb_bound(tb_table_t rows, int range, int i);
  logic [63:0] row;
  if (i == 0)
    return 0;
  if (i == 8)
    return range;
  row = rows[64 * ((range >> 4) & 15) +: 64];
  return int'(row[9 * (i - 1) +: 9]);
endfunction

function automatic void tb_encode_segment(input tb_segment_t data, input tb_table_t rows,
                                          output tb_symbols_t symbols, output bit overrun);
  int range;
  int value;
  int absorbed;
  int s;
  int low;
  int width;
  int shift;
  bit cut;
  range = 256;
  value = int'(data[2047 -: 8]);
  absorbed = 8;
  cut = 0;
  symbols = '0;
  for (int n = 0; n < TB_SYMBOLS && !cut; n++) begin
    s = 0;
    for (int i = 1; i < 8; i++)
      if (tb_bound(rows, range, i) <= value)
        s++;
    low = tb_bound(rows, range, s);
    width = tb_bound(rows, range, s + 1) - low;
    shift = 9 - tb_bit_length(width);
    value = value - low;
    for (int k = 0; k < shift; k++)
      value = (value << 1) | ((absorbed + k < 2048) ? int'(data[2047 - (absorbed + k)]) : 0);
    range = width << shift;
    absorbed += shift;
    symbols[3 * n +: 3] = 3'(s);
    if (absorbed >= TB_CUTOFF)
      cut = 1;
  end
  overrun = !cut;
endfunction

function automatic void tb_decode_segment(input tb_symbols_t symbols, input tb_table_t rows,
                                          output tb_segment_t data, output bit underrun, output bit tail);
  logic [2079:0] low;
  logic [2079:0] round_up;
  int range;
  int absorbed;
  int extra;
  int s;
  int base;
  int width;
  int shift;
  bit cut;
  low = '0;
  range = 256;
  absorbed = 8;
  cut = 0;
  tail = 0;
  for (int n = 0; n < TB_SYMBOLS; n++) begin
    s = int'(symbols[3 * n +: 3]);
    if (cut) begin
      if (s != 0)
        tail = 1;
    end else begin
      base = tb_bound(rows, range, s);
      width = tb_bound(rows, range, s + 1) - base;
      shift = 9 - tb_bit_length(width);
      low = (low + 2080'(base)) << shift;
      range = width << shift;
      absorbed += shift;
      if (absorbed >= TB_CUTOFF)
        cut = 1;
    end
  end
  underrun = !cut;
  extra = absorbed - 2048;

  // Round up at the cut-off, so a segment ending in 1000 does not come back as 0111
  if (cut) begin
    round_up = (2080'(1) << extra) - 2080'(1);
    low = (low + round_up) >> extra;
  end else if (extra > 0)
    low = low >> extra;
  else
    low = low << (-extra);
  data = low[2047:0];
endfunction

// Symbols that the segment takes before its cut-off
function automatic int tb_cut_symbol(tb_symbols_t symbols, tb_table_t rows);
  int range;
  int absorbed;
  int s;
  int width;
  int shift;
  range = 256;
  absorbed = 8;
  for (int n = 0; n < TB_SYMBOLS; n++) begin
    s = int'(symbols[3 * n +: 3]);
    width = tb_bound(rows, range, s + 1) - tb_bound(rows, range, s);
    shift = 9 - tb_bit_length(width);
    range = width << shift;
    absorbed += shift;
    if (absorbed >= TB_CUTOFF)
      return n + 1;
  end
  return TB_SYMBOLS;
endfunction

function automatic logic [7:0] tb_checksum(tb_table_t rows);
  logic [7:0] sum;
  sum = 0;
  for (int k = 0; k < tb_rows; k++)
    sum += rows[8 * k +: 8];
  return sum;
endfunction

// FRAME LAYOUT

function automatic int tb_symbol_offset(int seg, int n);
  int r;
  int lane;
  int t;
  r = seg / (2 * TB_LANES);
  lane = (seg % (2 * TB_LANES)) / 2;
  t = 2 * n + seg % 2;
  return 96 + 3 * ((r * TB_ROUND_CYCLES + t) * TB_LANES + lane);
endfunction

function automatic logic [63:0] tb_random64();
  return {$urandom, $urandom};
endfunction

// FIFO OF HANDLES
// Arrays of queues are kept as arrays of these, because the simulator mishandles a queue method on an
// array element chosen by a variable inside a function.
class tb_fifo #(type T = int);
  T items [$];

  function void push(T item);
    items.push_back(item);
  endfunction

  function void push_front(T item);
    items.push_front(item);
  endfunction

  function T pop();
    return items.pop_front();
  endfunction

  function T front();
    return items[0];
  endfunction

  function int size();
    return items.size();
  endfunction

  function void clear();
    items.delete();
  endfunction
endclass

// PAGE

class tb_page;
  int id;
  int inst;
  logic [3:0] channel;
  logic [2:0] table_set;
  logic [15:0] tag;
  tb_segment_t data [64];
  tb_table_t rows;
  bit overrun;
  tb_symbols_t symbols [64];
  logic [31:0] frame [];
  bit loose [64];                                // segments sent short, whose symbols are not specified
  logic [31:0] frame_mask [];                    // frame bits that carry a loose segment's symbols

  function new(int id, int inst, logic [3:0] channel, logic [2:0] table_set, logic [15:0] tag);
    this.id = id;
    this.inst = inst;
    this.channel = channel;
    this.table_set = table_set;
    this.tag = tag;
    for (int seg = 0; seg < tb_segments; seg++)
      for (int w = 0; w < tb_words; w++)
        data[seg][64 * w +: 64] = tb_random64();
  endfunction

  function logic [63:0] word(int seg, int w);
    return data[seg][2047 - 64 * w -: 64];
  endfunction

  function void set_word(int seg, int w, logic [63:0] value);
    data[seg][2047 - 64 * w -: 64] = value;
  endfunction

  function void encode(tb_table_t table_rows);
    logic [63:0] acc;
    int count;
    int pos;
    int seg;
    bit segment_overrun;
    rows = table_rows;
    overrun = 0;
    for (int k = 0; k < tb_segments; k++) begin
      tb_encode_segment(data[k], rows, symbols[k], segment_overrun);
      overrun |= segment_overrun;
    end
    frame = new[TB_FRAME_WORDS];
    frame[0] = {tag, 5'b0, table_set, tb_checksum(rows)};
    frame[1] = 0;
    frame[2] = 0;
    acc = 0;
    count = 0;
    pos = 3;
    for (int r = 0; r < TB_ROUNDS; r++)
      for (int t = 0; t < TB_ROUND_CYCLES; t++)
        for (int lane = 0; lane < TB_LANES; lane++) begin
          seg = 2 * TB_LANES * r + 2 * lane + t % 2;
          acc = acc | (64'(symbols[seg][3 * (t / 2) +: 3]) << count);
          count += 3;
          if (count >= 32) begin
            frame[pos] = acc[31:0];
            pos++;
            acc = acc >> 32;
            count -= 32;
          end
        end
    frame_mask = new[TB_FRAME_WORDS];
    for (int w = 0; w < TB_FRAME_WORDS; w++)
      frame_mask[w] = '0;
    for (int k = 0; k < tb_segments; k++)
      if (loose[k])
        for (int n = 0; n < TB_SYMBOLS; n++)
          for (int b = 0; b < 3; b++) begin
            pos = tb_symbol_offset(k, n) + b;
            frame_mask[pos / 32][pos % 32] = 1'b1;
          end
  endfunction
endclass

// READ OF A STORED PAGE

class tb_read;
  tb_page page;
  int inst;
  int port;
  logic [15:0] tag;
  logic [31:0] frame [];
  bit modified;
  logic [2:0] table_set;
  bit mismatch;
  tb_segment_t expect_data [64];
  bit expect_error [64];
  logic [4:0] flags;
  int next_index;

  function new(tb_page page, int inst, int port, logic [15:0] tag);
    this.page = page;
    this.inst = inst;
    this.port = port;
    this.tag = tag;
    this.frame = page.frame;
    this.frame[0][31:16] = tag;
    this.modified = 0;
    this.next_index = 0;
  endfunction

  function logic [2:0] symbol(int seg, int n);
    int at;
    logic [63:0] pair;
    at = tb_symbol_offset(seg, n);
    pair = {(at / 32 + 1 < TB_FRAME_WORDS) ? frame[at / 32 + 1] : 32'b0, frame[at / 32]};
    return pair[at % 32 +: 3];
  endfunction

  function void set_symbol(int seg, int n, logic [2:0] value);
    int at;
    logic [63:0] pair;
    at = tb_symbol_offset(seg, n);
    pair = {(at / 32 + 1 < TB_FRAME_WORDS) ? frame[at / 32 + 1] : 32'b0, frame[at / 32]};
    pair[at % 32 +: 3] = value;
    frame[at / 32] = pair[31:0];
    if (at / 32 + 1 < TB_FRAME_WORDS)
      frame[at / 32 + 1] = pair[63:32];
    modified = 1;
  endfunction

  // Puts a nonzero symbol after the segment's cut-off
  function void add_tail(int seg, int after, logic [2:0] value);
    int cut;
    cut = tb_cut_symbol(page.symbols[seg], page.rows);
    set_symbol(seg, (cut + after < TB_SYMBOLS) ? cut + after : TB_SYMBOLS - 1, value);
  endfunction

  // Expected SEG_READ data with the decoder's copy of the set taken at frame start
  function void expect_with(tb_table_t rows);
    tb_symbols_t received;
    bit underrun;
    bit tail;
    table_set = frame[0][10:8];
    mismatch = frame[0][7:0] != tb_checksum(rows);
    flags = mismatch ? TB_DEC_CHECKSUM : 5'b0;
    if (tb_parity_error(rows))
      flags |= TB_TABLE_PARITY;
    for (int seg = 0; seg < tb_segments; seg++) begin
      if (!modified && rows === page.rows && !page.overrun) begin
        expect_data[seg] = page.data[seg];
        underrun = 0;
        tail = 0;
      end else begin
        received = '0;
        for (int n = 0; n < TB_SYMBOLS; n++)
          received[3 * n +: 3] = symbol(seg, n);
        tb_decode_segment(received, rows, expect_data[seg], underrun, tail);
      end
      expect_error[seg] = mismatch || underrun || tail;
      if (underrun)
        flags |= TB_DEC_UNDERRUN;
      if (tail)
        flags |= TB_DEC_TAIL;
    end
  endfunction
endclass

// INSTANCE PACKET

class tb_packet;
  logic [63:0] words [$];
  logic [63:0] high;                             // high half of the host header beat
  tb_page page;
  int inst;
  int index;
  bit broadcast;
  bit cut;

  function new(int inst);
    this.inst = inst;
    this.high = tb_random64();
    this.index = 0;
    this.broadcast = 0;
    this.cut = 0;
  endfunction

  function logic [3:0] kind();
    return words[0][3:0];
  endfunction
endclass

// Channel ports of one LDPC engine, as the bench's arrays
`define TB_CHANNEL(k) \
  .chan_tx``k``_valid(tx_valid[k]), \
  .chan_tx``k``_ready(tx_ready[k]), \
  .chan_tx``k``_data(tx_data[k]), \
  .chan_tx``k``_first(tx_first[k]), \
  .chan_tx``k``_last(tx_last[k]), \
  .chan_rx``k``_valid(rx_valid[k]), \
  .chan_rx``k``_ready(rx_ready[k]), \
  .chan_rx``k``_data(rx_data[k]), \
  .chan_rx``k``_first(rx_first[k]), \
  .chan_rx``k``_last(rx_last[k])

`endif

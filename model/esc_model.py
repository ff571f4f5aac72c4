"""Bit-exact reference model of the Chiffchaff-ESC codec partition."""

import math

N_SEG = 832
SEG_BITS = 2048
SEG_WORDS = 32
CUTOFF = SEG_BITS + 9
ROWS = 16
SETS = 8
HEADER_WORDS = 3


# SEGMENT BITS

def words_to_bits(words):
    bits = []
    for word in words:
        for i in range(63, -1, -1):
            bits.append((word >> i) & 1)
    return bits


def bits_to_words(bits):
    words = []
    for w in range(len(bits) // 64):
        value = 0
        for b in bits[64 * w:64 * w + 64]:
            value = (value << 1) | b
        words.append(value)
    return words


def int_to_words(value):
    words = []
    for w in range(SEG_WORDS):
        words.append((value >> (64 * (SEG_WORDS - 1 - w))) & (2**64 - 1))
    return words


def words_to_int(words):
    value = 0
    for word in words:
        value = (value << 64) | word
    return value


# TABLE ROWS

def pack_row(bounds):
    word = 0
    for i, b in enumerate(bounds):
        word |= (b & 0x1FF) << (9 * i)
    return word


def unpack_row(word):
    return [(word >> (9 * i)) & 0x1FF for i in range(7)]


def row_range(q):
    return 256 + 16 * q, 256 + 16 * q + 15


def width_ok(w, r):
    return w >= 1 and 32 * w * w <= r * r


def row_ordered(bounds, q):
    r_min, _ = row_range(q)
    full = [0] + list(bounds)
    return all(full[i] < full[i + 1] for i in range(7)) and bounds[6] < r_min


def row_legal(bounds, q):
    if not row_ordered(bounds, q):
        return False
    r_min, r_max = row_range(q)
    for r in range(r_min, r_max + 1):
        full = [0] + list(bounds) + [r]
        if not all(width_ok(full[s + 1] - full[s], r) for s in range(8)):
            return False
    return True


def max_width(r):
    return math.isqrt(r * r // 32)


def shaped_row(q, ratio):
    """Boundaries whose widths fall geometrically from symbol 0 to 7."""
    r_min, r_max = row_range(q)
    w_cap = max_width(r_min)
    b7_low = r_max - max_width(r_max)
    weights = [ratio ** s for s in range(8)]
    total = sum(weights)
    widths = [max(1, min(w_cap, round(r_min * x / total))) for x in weights[:7]]
    b7 = sum(widths)
    step = 0
    while b7 < b7_low or b7 > r_min - 1:
        i = step % 7
        if b7 < b7_low and widths[i] < w_cap:
            widths[i] += 1
        elif b7 > r_min - 1 and widths[6 - i] > 1:
            widths[6 - i] -= 1
        b7 = sum(widths)
        step += 1
    bounds = []
    acc = 0
    for w in widths:
        acc += w
        bounds.append(acc)
    assert row_legal(bounds, q), (q, ratio, bounds)
    return bounds


def default_tables():
    """Eight legal sets, from flat (set 0) to the strongest skew (set 7)."""
    sets = []
    for k in range(SETS):
        ratio = 1.0 - 0.04 * k
        sets.append([shaped_row(q, ratio) for q in range(ROWS)])
    return sets


def checksum(rows):
    """Frame checksum of a set: the bytes of its 16 words as the table copy reads them from the
    store, bit 63 (the parity bit) included. Give stored words (stored_rows) to match the codec."""
    total = 0
    for row in rows:
        word = pack_row(row) if isinstance(row, list) else row
        for i in range(8):
            total += (word >> (8 * i)) & 0xFF
    return total & 0xFF


# ROW PARITY
# The table store keeps in bit 63 of each row the even parity of bits 62:0, computed on the
# ROW_WRITE; the host's bit 63 is not stored. Every read of the bank checks the 64 bits.

ROW_MASK = 2**63 - 1


def parity(word):
    """1 when the word has an odd number of one bits."""
    return bin(word).count("1") & 1


def stored_row(word):
    """The word that the table store keeps for a ROW_WRITE of word."""
    low = word & ROW_MASK
    return low | (parity(low) << 63)


def stored_rows(rows):
    """Stored words of a set given as boundaries or as host words."""
    return [stored_row(word) for word in rows_words(rows)]


def row_parity_ok(word):
    """A stored word passes the read check when its 64 bits have even parity."""
    return parity(word) == 0


# LANE LOOP

def select(bounds, r, v):
    full = [0] + list(bounds) + [r]
    s = sum(1 for i in range(1, 8) if full[i] <= v)
    return s, full[s], full[s + 1] - full[s]


def encode_segment(words, rows):
    """832 symbols of one segment, and the overrun flag."""
    bits = words_to_bits(words)
    r = 256
    v = 0
    for i in range(8):
        v = (v << 1) | bits[i]
    absorbed = 8
    cut = False
    symbols = []
    for n in range(N_SEG):
        if cut:
            symbols.append(0)
            continue
        s, low, width = select(rows[(r >> 4) & 15], r, v)
        z = 9 - width.bit_length()
        fresh = 0
        for i in range(absorbed, absorbed + z):
            fresh = (fresh << 1) | (bits[i] if i < SEG_BITS else 0)
        v = ((v - low) << z) | fresh
        r = width << z
        absorbed += z
        symbols.append(s)
        if absorbed >= CUTOFF:
            cut = True
    return symbols, not cut


def decode_segment(symbols, rows):
    """32 words of one segment, with the underrun and tail flags."""
    r = 256
    low = 0
    absorbed = 8
    cut = False
    tail = False
    for n in range(N_SEG):
        s = symbols[n]
        if cut:
            tail = tail or s != 0
            continue
        full = [0] + list(rows[(r >> 4) & 15]) + [r]
        width = full[s + 1] - full[s]
        z = 9 - width.bit_length()
        low = (low + full[s]) << z
        r = width << z
        absorbed += z
        if absorbed >= CUTOFF:
            cut = True
    extra = absorbed - SEG_BITS
    if cut:
        data = -((-low) >> extra)
    elif extra > 0:
        data = low >> extra
    else:
        data = low << -extra
    data &= 2**SEG_BITS - 1
    return int_to_words(data), not cut, tail


# PACKET HEADERS

SEG_WRITE = 0x1
ROW_WRITE = 0x2
ROW_READ = 0x3
FLAG_READ = 0x4
SEG_READ = 0x9
ROW_DATA = 0xA
FLAG_DATA = 0xB

DATA_BEATS = {SEG_WRITE: SEG_WORDS, ROW_WRITE: 2, ROW_READ: 0, FLAG_READ: 0,
              SEG_READ: SEG_WORDS, ROW_DATA: 1, FLAG_DATA: 1}

HEADER_FIELDS = {
    "type": (0, 4),
    "channel": (4, 4),
    "set": (8, 3),
    "error": (11, 1),
    "index": (12, 6),
    "tag": (24, 16),
    "instance": (40, 2),
    "broadcast": (42, 1),
}

RESERVED_MASK = (0x3F << 18) | (((1 << 21) - 1) << 43)


def make_header(ptype, **fields):
    word = ptype & 0xF
    for name, value in fields.items():
        low, width = HEADER_FIELDS[name]
        word |= (value & ((1 << width) - 1)) << low
    return word


def parse_header(word):
    out = {}
    for name, (low, width) in HEADER_FIELDS.items():
        out[name] = (word >> low) & ((1 << width) - 1)
    out["row"] = (word >> 12) & 0xF
    out["reserved"] = word & RESERVED_MASK
    return out


def set_field(word, name, value):
    low, width = HEADER_FIELDS[name]
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def seg_write_packet(channel, table_set, index, tag, words):
    head = make_header(SEG_WRITE, channel=channel, set=table_set, index=index, tag=tag)
    return [head] + list(words)


def page_packets(channel, table_set, tag, segments):
    return [seg_write_packet(channel, table_set, k, tag, segments[k]) for k in range(len(segments))]


def row_write_packet(table_set, row, word, tag=0, instance=0, broadcast=0):
    head = make_header(ROW_WRITE, set=table_set, index=row, tag=tag,
                       instance=instance, broadcast=broadcast)
    return [head, word, 0]


def row_read_packet(table_set, row, tag=0, instance=0, broadcast=0):
    return [make_header(ROW_READ, set=table_set, index=row, tag=tag,
                        instance=instance, broadcast=broadcast)]


def flag_read_packet(tag=0, instance=0, broadcast=0):
    return [make_header(FLAG_READ, tag=tag, instance=instance, broadcast=broadcast)]


def set_row_packets(table_set, rows, instance=0, broadcast=0):
    """ROW_WRITE packets that load a whole set."""
    packets = []
    for q, row in enumerate(rows):
        word = pack_row(row) if isinstance(row, list) else row
        packets.append(row_write_packet(table_set, q, word, instance=instance, broadcast=broadcast))
    return packets


# FLAGS

ENC_OVERRUN = 1 << 0
DEC_UNDERRUN = 1 << 1
DEC_CHECKSUM = 1 << 2
DEC_TAIL = 1 << 3
TABLE_PARITY = 1 << 4


# SPECIAL TABLES

def largest_row(q):
    """Legal row with every boundary as high as the rule allows."""
    r_min, _ = row_range(q)
    w_max = max_width(r_min)
    b7 = r_min - 1
    return [min(i * w_max, b7 - (7 - i)) for i in range(1, 8)]


def smallest_row(q):
    """Legal row with every boundary as low as the rule allows."""
    r_min, r_max = row_range(q)
    w_max = max_width(r_min)
    b7 = r_min - 1
    while all(32 * (r - (b7 - 1)) ** 2 <= r * r for r in range(r_min, r_max + 1)):
        b7 -= 1
    return [max(i, b7 - (7 - i) * w_max) for i in range(1, 8)]


def wide_first_row(q, share=0.30):
    """Ordered row whose first width is share x R, so it breaks the rule."""
    r_min, r_max = row_range(q)
    b1 = round(share * (r_min + r_max) / 2)
    step = (r_min - 1 - b1) // 6
    return [b1 + step * i for i in range(7)]


def rows_words(rows):
    return [pack_row(row) if isinstance(row, list) else row for row in rows]


def rows_bounds(rows):
    return [unpack_row(row) if isinstance(row, int) else list(row) for row in rows]


# CODED FRAME

def check_lanes(lanes):
    if lanes not in (4, 8):
        raise ValueError("LANES must be 4 or 8")


def round_count(lanes):
    check_lanes(lanes)
    return 64 // (2 * lanes)


def round_segments(lanes, r):
    """(A, B) segment indices of every lane in round r."""
    base = 2 * lanes * r
    return [(base + 2 * i, base + 2 * i + 1) for i in range(lanes)]


def round_words(lanes):
    return 2 * N_SEG * 3 * lanes // 32


def frame_words(lanes):
    return HEADER_WORDS + round_count(lanes) * round_words(lanes)


def frame_header(check, table_set, tag):
    return [(check & 0xFF) | ((table_set & 7) << 8) | ((tag & 0xFFFF) << 16), 0, 0]


def pack_symbols(seg_symbols, lanes):
    """Round words of a page from the symbols of its 64 segments."""
    words = []
    acc = 0
    count = 0
    for r in range(round_count(lanes)):
        pairs = round_segments(lanes, r)
        for t in range(2 * N_SEG):
            for i in range(lanes):
                acc |= seg_symbols[pairs[i][t & 1]][t >> 1] << count
                count += 3
            while count >= 32:
                words.append(acc & 0xFFFFFFFF)
                acc >>= 32
                count -= 32
    assert count == 0
    return words


def unpack_symbols(words, lanes):
    seg_symbols = [[0] * N_SEG for _ in range(64)]
    pos = 0
    acc = 0
    count = 0
    for r in range(round_count(lanes)):
        pairs = round_segments(lanes, r)
        for t in range(2 * N_SEG):
            for i in range(lanes):
                while count < 3:
                    acc |= words[pos] << count
                    pos += 1
                    count += 32
                seg_symbols[pairs[i][t & 1]][t >> 1] = acc & 7
                acc >>= 3
                count -= 3
    return seg_symbols


def encode_page(segments, rows, table_set, tag, lanes=8):
    """Frame words of one page and the overrun flag of each segment. The header's checksum is
    that of the rows as given; the codec gives its stored words, parity bits included."""
    bounds = rows_bounds(rows)
    seg_symbols = []
    overruns = []
    for words in segments:
        symbols, overrun = encode_segment(words, bounds)
        seg_symbols.append(symbols)
        overruns.append(overrun)
    head = frame_header(checksum(rows_words(rows)), table_set, tag)
    return head + pack_symbols(seg_symbols, lanes), overruns


def parse_frame(words, lanes=8):
    if len(words) != frame_words(lanes):
        raise ValueError("frame of %d words" % len(words))
    head = words[0]
    fields = {"checksum": head & 0xFF, "set": (head >> 8) & 7, "tag": (head >> 16) & 0xFFFF}
    return fields, unpack_symbols(words[HEADER_WORDS:], lanes)


def decode_frame(words, rows, lanes=8):
    """Per segment (data words, underrun, tail), and the checksum mismatch."""
    fields, seg_symbols = parse_frame(words, lanes)
    bounds = rows_bounds(rows)
    mismatch = fields["checksum"] != checksum(rows_words(rows))
    return [decode_segment(symbols, bounds) for symbols in seg_symbols], mismatch


# PARTITION

class Codec:
    """Packet-level behaviour of one esc_codec instance.

    store is the bank's 128 words as they stand, bit 63 included, for a store whose rows were
    never written. It defaults to all zero. The model makes the encode copy at segment 0 and the
    decode copy in chan_rx, and sets TABLE_PARITY there, while the RTL sets it a few cycles
    after the copy's grant, which may come later than the packet.
    """

    def __init__(self, lanes=8, store=None):
        check_lanes(lanes)
        self.lanes = lanes
        self.store = list(store) if store is not None else [0] * (SETS * ROWS)
        self.reset()

    def reset(self):
        """Reset clears the flags and the page in flight; the table store keeps what it holds."""
        self.flags = 0
        self.page = None
        self.dropping = True

    def set_rows(self, table_set):
        """Stored words of a set, without reading the bank (no check)."""
        return self.store[ROWS * table_set:ROWS * (table_set + 1)]

    def corrupt_row(self, table_set, row, bit):
        """Flips one bit (0 to 63) of a stored row, as a fault in the bank would."""
        if not 0 <= bit < 64:
            raise ValueError("bit %d of a 64-bit row" % bit)
        self.store[ROWS * table_set + row] ^= 1 << bit

    def _read(self, address):
        word = self.store[address]
        if not row_parity_ok(word):
            self.flags |= TABLE_PARITY
        return word

    def copy_rows(self, table_set):
        """A table copy: 16 reads of the bank, each checked."""
        return [self._read(ROWS * table_set + q) for q in range(ROWS)]

    def ingress(self, packet):
        """Outputs of one input packet: ('tx', port, frame) and ('egr', packet)."""
        head = parse_header(packet[0])
        kind = head["type"]
        if kind not in (SEG_WRITE, ROW_WRITE, ROW_READ, FLAG_READ):
            return []
        if len(packet) != 1 + DATA_BEATS[kind]:
            raise ValueError("packet of %d beats for type %d" % (len(packet), kind))
        if kind == ROW_WRITE:
            self.store[ROWS * head["set"] + head["row"]] = stored_row(packet[1])
            return []
        if kind == ROW_READ:
            answer = set_field(packet[0], "type", ROW_DATA)
            return [("egr", [answer, self._read(ROWS * head["set"] + head["row"])])]
        if kind == FLAG_READ:
            answer = set_field(packet[0], "type", FLAG_DATA)
            flags = self.flags
            self.flags = 0
            return [("egr", [answer, flags])]
        return self._segment(head, packet[1:])

    def _segment(self, head, words):
        if head["index"] == 0:
            self.dropping = False
            self.page = {"port": head["channel"] & 3, "set": head["set"], "tag": head["tag"],
                         "rows": self.copy_rows(head["set"]), "segments": []}
        if self.dropping or self.page is None:
            return []
        if head["index"] != len(self.page["segments"]):
            raise ValueError("segment %d out of order" % head["index"])
        self.page["segments"].append(list(words))
        if len(self.page["segments"]) < 64:
            return []
        page = self.page
        self.page = None
        frame, overruns = encode_page(page["segments"], page["rows"], page["set"], page["tag"], self.lanes)
        if any(overruns):
            self.flags |= ENC_OVERRUN
        return [("tx", page["port"], frame)]

    def chan_rx(self, port, frame):
        """SEG_READ packets of one received frame."""
        fields, _ = parse_frame(frame, self.lanes)
        results, mismatch = decode_frame(frame, self.copy_rows(fields["set"]), self.lanes)
        if mismatch:
            self.flags |= DEC_CHECKSUM
        packets = []
        for index, (words, underrun, tail) in enumerate(results):
            if underrun:
                self.flags |= DEC_UNDERRUN
            if tail:
                self.flags |= DEC_TAIL
            error = int(mismatch or underrun or tail)
            head = make_header(SEG_READ, channel=port, set=fields["set"], index=index,
                               tag=fields["tag"], error=error)
            packets.append([head] + words)
        return packets


# SPINE

def steer(header):
    """Instances that an input packet goes to."""
    head = parse_header(header)
    if head["type"] == SEG_WRITE:
        return [head["channel"] >> 2]
    if head["broadcast"]:
        return [0, 1, 2, 3]
    return [head["instance"]]


def host_in_beats(packet, high_header=0):
    """128-bit host beats of an instance packet."""
    beats = [packet[0] | (high_header << 64)]
    data = list(packet[1:])
    if len(data) % 2:
        data.append(0)
    for k in range(0, len(data), 2):
        beats.append(data[k] | (data[k + 1] << 64))
    return beats


def instance_packet(beats, data_words):
    """Instance packet of 128-bit host beats, given its data word count."""
    words = [beats[0] & (2**64 - 1)]
    for beat in beats[1:]:
        words.append(beat & (2**64 - 1))
        words.append(beat >> 64)
    return words[:1 + data_words]


def host_out_beats(packet, instance):
    """128-bit host_out beats of an instance output packet."""
    head = parse_header(packet[0])
    word = packet[0]
    if head["type"] == SEG_READ:
        word = (word & ~(3 << 6)) | (instance << 6)
    else:
        word = set_field(word, "instance", instance)
    return host_in_beats([word] + list(packet[1:]))

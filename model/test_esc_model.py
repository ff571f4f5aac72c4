import os
import random

import pytest

import esc_model as m
import gen_lane_vectors


TABLES = m.default_tables()
SEED = 20260


def random_words(rng):
    return [rng.getrandbits(64) for _ in range(m.SEG_WORDS)]


def round_trip(words, rows):
    symbols, overrun = m.encode_segment(words, rows)
    assert len(symbols) == m.N_SEG
    assert all(0 <= s < 8 for s in symbols)
    assert not overrun
    decoded, underrun, tail = m.decode_segment(symbols, rows)
    assert not underrun
    assert not tail
    assert decoded == words


def bits_to_segment(bits):
    bits = list(bits) + [0] * (m.SEG_BITS - len(bits))
    return m.bits_to_words(bits[:m.SEG_BITS])


# TABLES

def test_default_tables_legal():
    assert len(TABLES) == m.SETS
    for rows in TABLES:
        assert len(rows) == m.ROWS
        for q, row in enumerate(rows):
            assert m.row_legal(row, q)


def test_extreme_rows_legal_and_tight():
    for q in range(m.ROWS):
        high = m.largest_row(q)
        low = m.smallest_row(q)
        assert m.row_legal(high, q)
        assert m.row_legal(low, q)
        assert all(a <= b for a, b in zip(low, high))
        r_min, _ = m.row_range(q)
        assert high[6] == r_min - 1
        lower = list(low)
        lower[6] -= 1
        assert not m.row_legal(lower, q)


def test_wide_first_row_breaks_rule():
    for q in range(m.ROWS):
        row = m.wide_first_row(q)
        assert m.row_ordered(row, q)
        assert not m.row_legal(row, q)
        r_min, r_max = m.row_range(q)
        assert abs(row[0] - 0.30 * (r_min + r_max) / 2) <= 0.5


def test_row_packing():
    rng = random.Random(SEED)
    for _ in range(100):
        bounds = [rng.randrange(512) for _ in range(7)]
        word = m.pack_row(bounds)
        assert word < 2**63
        assert m.unpack_row(word) == bounds
        assert m.unpack_row(word | 2**63) == bounds


def test_checksum_counts_bit_63():
    words = m.rows_words(TABLES[2])
    base = m.checksum(words)
    flipped = list(words)
    flipped[5] ^= 2**63
    assert m.checksum(flipped) == (base + 128) % 256
    assert base == sum(sum((w >> (8 * i)) & 0xFF for i in range(8)) for w in words) % 256


# LANE LOOP

def test_random_segments():
    rng = random.Random(SEED)
    for k in range(400):
        round_trip(random_words(rng), TABLES[k % m.SETS])


def test_all_zero_and_all_one():
    for rows in TABLES:
        round_trip([0] * m.SEG_WORDS, rows)
        round_trip([2**64 - 1] * m.SEG_WORDS, rows)


def test_nine_ones_first():
    rng = random.Random(SEED + 1)
    for k in range(64):
        words = random_words(rng)
        words[0] |= 0x1FF << 55
        round_trip(words, TABLES[k % m.SETS])


def test_last_bits_one_then_zeros():
    rng = random.Random(SEED + 2)
    for zeros in list(range(0, 20)) + [63, 64, 65, 200]:
        for rows in (TABLES[0], TABLES[7]):
            bits = m.words_to_bits(random_words(rng))
            bits[m.SEG_BITS - 1 - zeros] = 1
            for p in range(m.SEG_BITS - zeros, m.SEG_BITS):
                bits[p] = 0
            round_trip(m.bits_to_words(bits), rows)


def test_truncating_decoder_fails_without_round_up():
    rng = random.Random(SEED + 3)
    wrong = 0
    for _ in range(50):
        words = random_words(rng)
        symbols, _ = m.encode_segment(words, TABLES[3])
        r = 256
        low = 0
        absorbed = 8
        for s in symbols:
            if absorbed >= m.CUTOFF:
                break
            full = [0] + list(TABLES[3][(r >> 4) & 15]) + [r]
            width = full[s + 1] - full[s]
            z = 9 - width.bit_length()
            low = (low + full[s]) << z
            r = width << z
            absorbed += z
        truncated = (low >> (absorbed - m.SEG_BITS)) & (2**m.SEG_BITS - 1)
        wrong += m.int_to_words(truncated) != words
    assert wrong > 40


def test_long_carries():
    rng = random.Random(SEED + 4)
    ones = 2**64 - 1
    for run in (1, 2, 5, 16, 30):
        for start in (0, 1, 31 - run):
            words = random_words(rng)
            words[start] &= ~1
            for k in range(start + 1, min(start + 1 + run, m.SEG_WORDS)):
                words[k] = ones
            round_trip(words, TABLES[start % m.SETS])
    words = [ones >> 1] + [ones] * (m.SEG_WORDS - 1)
    round_trip(words, TABLES[0])


def test_extreme_tables_round_trip():
    rng = random.Random(SEED + 5)
    for make in (m.largest_row, m.smallest_row):
        rows = [make(q) for q in range(m.ROWS)]
        for _ in range(40):
            round_trip(random_words(rng), rows)
        round_trip([0] * m.SEG_WORDS, rows)
        round_trip([2**64 - 1] * m.SEG_WORDS, rows)


def test_cut_off_reached_before_symbol_832():
    rng = random.Random(SEED + 6)
    for rows in TABLES:
        for _ in range(20):
            symbols, overrun = m.encode_segment(random_words(rng), rows)
            assert not overrun
            assert symbols[-1] == 0


def test_wide_first_row_all_zero_overruns():
    rows = [m.wide_first_row(q) for q in range(m.ROWS)]
    symbols, overrun = m.encode_segment([0] * m.SEG_WORDS, rows)
    assert overrun
    assert set(symbols) == {0}
    words, underrun, tail = m.decode_segment(symbols, rows)
    assert underrun
    assert not tail
    assert words == [0] * m.SEG_WORDS


def test_underrun_data_filled_with_zeros():
    rows = [m.wide_first_row(q) for q in range(m.ROWS)]
    symbols = [1 if n % 10 == 0 else 0 for n in range(m.N_SEG)]
    words, underrun, tail = m.decode_segment(symbols, rows)
    assert underrun
    assert not tail
    assert any(words)
    assert words[-1] == 0


def test_tail_symbol():
    rng = random.Random(SEED + 7)
    words = random_words(rng)
    symbols, _ = m.encode_segment(words, TABLES[4])
    last = max(n for n, s in enumerate(symbols) if s != 0)
    for position in (last + 5, m.N_SEG - 1):
        bad = list(symbols)
        bad[position] = 3
        decoded, underrun, tail = m.decode_segment(bad, TABLES[4])
        assert tail
        assert not underrun
        assert decoded == words


# PACKETS

def test_header_fields():
    word = m.make_header(m.SEG_WRITE, channel=13, set=5, index=63, tag=0xBEEF, error=1,
                         instance=2, broadcast=1)
    head = m.parse_header(word)
    assert head["type"] == m.SEG_WRITE
    assert head["channel"] == 13
    assert head["set"] == 5
    assert head["index"] == 63
    assert head["row"] == 15
    assert head["tag"] == 0xBEEF
    assert head["error"] == 1
    assert head["instance"] == 2
    assert head["broadcast"] == 1
    assert head["reserved"] == 0
    assert word >> 43 == 0
    assert (word >> 18) & 0x3F == 0
    assert m.parse_header(word | 2**63 | 2**20)["reserved"] == 2**63 | 2**20


def test_config_packets():
    codec = m.Codec()
    word = m.pack_row(TABLES[1][9]) | 2**63
    assert codec.ingress(m.row_write_packet(3, 9, word, tag=7)) == []
    out = codec.ingress(m.row_read_packet(3, 9, tag=0x1234))
    head = m.parse_header(out[0][1][0])
    assert out[0][0] == "egr"
    assert head["type"] == m.ROW_DATA
    assert head["tag"] == 0x1234
    assert head["set"] == 3
    assert head["row"] == 9
    assert out[0][1][1] == word
    out = codec.ingress(m.flag_read_packet(tag=5))
    assert m.parse_header(out[0][1][0])["type"] == m.FLAG_DATA
    assert out[0][1][1] == 0
    assert codec.ingress([m.make_header(0x5)]) == []
    assert codec.ingress([m.make_header(0x9)] + [0] * 32) == []


# PAGES

def load(codec, table_set, rows):
    for packet in m.set_row_packets(table_set, rows):
        codec.ingress(packet)


def random_page(rng):
    return [random_words(rng) for _ in range(64)]


@pytest.mark.parametrize("lanes", [4, 8])
def test_page_round_trip(lanes):
    rng = random.Random(SEED + lanes)
    codec = m.Codec(lanes)
    load(codec, 6, TABLES[6])
    page = random_page(rng)
    page[1] = [0] * m.SEG_WORDS
    page[2] = [2**64 - 1] * m.SEG_WORDS
    out = []
    for packet in m.page_packets(2, 6, 0xCAFE, page):
        out += codec.ingress(packet)
    assert len(out) == 1
    kind, port, frame = out[0]
    assert kind == "tx"
    assert port == 2
    assert len(frame) == m.frame_words(lanes) == 4995
    assert frame[0] == m.checksum(m.stored_rows(TABLES[6])) | (6 << 8) | (0xCAFE << 16)
    assert frame[1] == 0
    assert frame[2] == 0
    read = list(frame)
    read[0] = (read[0] & 0xFFFF) | (0x77AA << 16)
    packets = codec.chan_rx(1, read)
    assert len(packets) == 64
    for index, packet in enumerate(packets):
        head = m.parse_header(packet[0])
        assert head["type"] == m.SEG_READ
        assert head["channel"] == 1
        assert head["set"] == 6
        assert head["index"] == index
        assert head["tag"] == 0x77AA
        assert head["error"] == 0
        assert packet[1:] == page[index]
    assert codec.ingress(m.flag_read_packet())[0][1][1] == 0


@pytest.mark.parametrize("lanes", [4, 8])
def test_frame_layout(lanes):
    seg_symbols = [[(7 * seg + 3 * n + n // 5) % 8 for n in range(m.N_SEG)] for seg in range(64)]
    words = m.pack_symbols(seg_symbols, lanes)
    assert len(words) == m.round_count(lanes) * m.round_words(lanes)
    assert m.round_words(lanes) == 156 * lanes
    stream = 0
    for k, word in enumerate(words):
        stream |= word << (32 * k)
    for r in range(m.round_count(lanes)):
        for t in (0, 1, 2, 3, 1000, 1662, 1663):
            for i in range(lanes):
                seg = 2 * lanes * r + 2 * i + (t % 2)
                at = 3 * ((r * 2 * m.N_SEG + t) * lanes + i)
                assert (stream >> at) & 7 == seg_symbols[seg][t // 2]
    assert m.unpack_symbols(words, lanes) == seg_symbols


def test_table_rewritten_between_encode_and_decode():
    rng = random.Random(SEED + 9)
    codec = m.Codec()
    load(codec, 2, TABLES[2])
    page = random_page(rng)
    out = []
    for packet in m.page_packets(0, 2, 1, page):
        out += codec.ingress(packet)
    frame = out[0][2]
    codec.ingress(m.row_write_packet(2, 5, m.pack_row(TABLES[5][5])))
    rows = m.stored_rows(TABLES[2][:5] + [TABLES[5][5]] + TABLES[2][6:])
    assert codec.set_rows(2) == rows
    assert m.checksum(rows) != m.checksum(m.stored_rows(TABLES[2]))
    packets = codec.chan_rx(0, frame)
    assert all(m.parse_header(p[0])["error"] == 1 for p in packets)
    results, mismatch = m.decode_frame(frame, rows)
    assert mismatch
    assert [p[1:] for p in packets] == [words for words, _, _ in results]
    flags = m.DEC_CHECKSUM
    flags |= m.DEC_UNDERRUN if any(underrun for _, underrun, _ in results) else 0
    flags |= m.DEC_TAIL if any(tail for _, _, tail in results) else 0
    assert codec.ingress(m.flag_read_packet())[0][1][1] == flags
    assert codec.ingress(m.flag_read_packet())[0][1][1] == 0


def test_wide_first_table_flags():
    rows = [m.wide_first_row(q) for q in range(m.ROWS)]
    codec = m.Codec()
    load(codec, 7, rows)
    page = [[0] * m.SEG_WORDS for _ in range(64)]
    out = []
    for packet in m.page_packets(3, 7, 9, page):
        out += codec.ingress(packet)
    assert codec.ingress(m.flag_read_packet())[0][1][1] == m.ENC_OVERRUN
    packets = codec.chan_rx(3, out[0][2])
    assert all(m.parse_header(p[0])["error"] == 1 for p in packets)
    assert all(p[1:] == [0] * m.SEG_WORDS for p in packets)
    assert codec.ingress(m.flag_read_packet())[0][1][1] == m.DEC_UNDERRUN


def test_reset_drops_cut_page():
    rng = random.Random(SEED + 10)
    codec = m.Codec()
    load(codec, 0, TABLES[0])
    first = random_page(rng)
    second = random_page(rng)
    for packet in m.page_packets(0, 0, 1, first)[:10]:
        codec.ingress(packet)
    codec.reset()
    out = []
    for packet in m.page_packets(0, 0, 1, first)[10:] + m.page_packets(1, 0, 2, second):
        out += codec.ingress(packet)
    assert len(out) == 1
    assert out[0][1] == 1
    decoded = codec.chan_rx(1, out[0][2])
    assert [p[1:] for p in decoded] == second


# ROW PARITY

def row_read(codec, table_set, row):
    return codec.ingress(m.row_read_packet(table_set, row))[0][1][1]


def flag_read(codec):
    return codec.ingress(m.flag_read_packet())[0][1][1]


def stored_set(codec, table_set, rows):
    """Writes a set with bit 63 of each host word set at random."""
    rng = random.Random(SEED + 20 + table_set)
    for q, word in enumerate(m.rows_words(rows)):
        codec.ingress(m.row_write_packet(table_set, q, word | (rng.getrandbits(1) << 63)))


def encode_copy(codec, table_set):
    """Segment 0 of a page: the model makes the page's table copy there."""
    return codec.ingress(m.seg_write_packet(0, table_set, 0, 1, [0] * m.SEG_WORDS))


@pytest.fixture(scope="module")
def set3_frame():
    rng = random.Random(SEED + 21)
    frame, overruns = m.encode_page(random_page(rng), m.stored_rows(TABLES[3]), 3, 0x3333)
    assert not any(overruns)
    return frame


def test_row_parity_helpers():
    assert m.stored_row(0) == 0
    assert m.stored_row(2**63) == 0
    assert m.stored_row(1) == 2**63 | 1
    assert m.stored_row(2**63 | 1) == 2**63 | 1
    assert m.stored_row(2**63 - 1) == 2**64 - 1
    assert m.stored_row(2**64 - 1) == 2**64 - 1
    assert m.stored_row(3) == 3
    assert m.row_parity_ok(0)
    assert not m.row_parity_ok(2**63)
    assert not m.row_parity_ok(1 << 17)


def test_row_write_stores_parity_whatever_host_bit_63():
    rng = random.Random(SEED + 22)
    codec = m.Codec()
    words = [0, 1, 3, 2**62, 2**63 - 1, 2**63 - 2] + [rng.getrandbits(63) for _ in range(120)]
    seen = set()
    for k, low in enumerate(words):
        table_set, row = (k // m.ROWS) % m.SETS, k % m.ROWS
        expect = low | (m.parity(low) << 63)
        seen.add(m.parity(low))
        for host_bit in (0, 1):
            codec.ingress(m.row_write_packet(table_set, row, low | (host_bit << 63)))
            assert codec.set_rows(table_set)[row] == expect
            assert m.row_parity_ok(expect)
            assert row_read(codec, table_set, row) == expect
    assert seen == {0, 1}
    assert flag_read(codec) == 0


def test_good_set_copies_and_reads_set_nothing():
    codec = m.Codec()
    for table_set, rows in enumerate(TABLES):
        stored_set(codec, table_set, rows)
        assert codec.set_rows(table_set) == m.stored_rows(rows)
    parities = {m.parity(w) for rows in TABLES for w in m.rows_words(rows)}
    assert parities == {0, 1}
    for table_set in range(m.SETS):
        encode_copy(codec, table_set)
        for q in range(m.ROWS):
            row_read(codec, table_set, q)
    assert flag_read(codec) == 0


def test_good_set_decode_copy_sets_nothing(set3_frame):
    codec = m.Codec()
    stored_set(codec, 3, TABLES[3])
    packets = codec.chan_rx(2, set3_frame)
    assert all(m.parse_header(p[0])["error"] == 0 for p in packets)
    assert flag_read(codec) == 0


@pytest.mark.parametrize("bit", range(64))
def test_flipped_bit_caught_by_encode_copy_and_row_read(bit):
    row = bit % m.ROWS
    codec = m.Codec()
    stored_set(codec, 5, TABLES[5])
    stored_set(codec, 6, TABLES[6])
    good = codec.set_rows(5)[row]
    codec.corrupt_row(5, row, bit)
    encode_copy(codec, 6)
    assert flag_read(codec) == 0
    encode_copy(codec, 5)
    assert flag_read(codec) == m.TABLE_PARITY
    assert flag_read(codec) == 0
    assert row_read(codec, 5, row) == good ^ (1 << bit)
    assert flag_read(codec) == m.TABLE_PARITY
    assert flag_read(codec) == 0
    for q in range(m.ROWS):
        if q != row:
            row_read(codec, 5, q)
    assert flag_read(codec) == 0


@pytest.mark.parametrize("bit", range(64))
def test_flipped_bit_caught_by_decode_copy(bit):
    # Every symbol 0, so that decoding takes only B1 of each row: a flipped bit can leave a row
    # unordered, whose data are unspecified and which the lane loop functions do not take.
    row = (5 * bit) % m.ROWS
    frame = m.frame_header(m.checksum(m.stored_rows(TABLES[3])), 3, 0x3030)
    frame += [0] * (m.frame_words(8) - m.HEADER_WORDS)
    codec = m.Codec()
    stored_set(codec, 3, TABLES[3])
    codec.chan_rx(1, frame)
    assert flag_read(codec) & (m.TABLE_PARITY | m.DEC_CHECKSUM) == 0
    codec.corrupt_row(3, row, bit)
    packets = codec.chan_rx(1, frame)
    assert len(packets) == 64
    # The checksum sums the stored words, so a flip of any bit, 63 included, also differs there.
    expect = m.TABLE_PARITY | m.DEC_CHECKSUM
    assert flag_read(codec) & expect == expect
    assert flag_read(codec) == 0


def test_flipped_parity_bit_leaves_data():
    rng = random.Random(SEED + 23)
    page = random_page(rng)
    codec = m.Codec()
    stored_set(codec, 4, TABLES[4])
    out = []
    for packet in m.page_packets(1, 4, 0x44, page):
        out += codec.ingress(packet)
    assert flag_read(codec) == 0
    codec.corrupt_row(4, 9, 63)
    packets = codec.chan_rx(1, out[0][2])
    assert all(m.parse_header(p[0])["error"] == 1 for p in packets)
    assert [p[1:] for p in packets] == page
    assert flag_read(codec) == m.TABLE_PARITY | m.DEC_CHECKSUM
    assert flag_read(codec) == 0


def test_parity_flag_sticky_until_read_and_cleared_by_reset():
    codec = m.Codec()
    stored_set(codec, 1, TABLES[1])
    codec.corrupt_row(1, 2, 40)
    row_read(codec, 1, 2)
    row_read(codec, 1, 2)
    encode_copy(codec, 1)
    assert flag_read(codec) == m.TABLE_PARITY
    assert flag_read(codec) == 0
    row_read(codec, 1, 2)
    codec.reset()
    assert flag_read(codec) == 0
    bad = codec.set_rows(1)[2]
    assert row_read(codec, 1, 2) == bad
    assert flag_read(codec) == m.TABLE_PARITY


def test_row_write_repairs_a_bad_row():
    codec = m.Codec()
    stored_set(codec, 0, TABLES[0])
    codec.corrupt_row(0, 7, 3)
    codec.ingress(m.row_write_packet(0, 7, m.pack_row(TABLES[0][7])))
    encode_copy(codec, 0)
    row_read(codec, 0, 7)
    assert flag_read(codec) == 0


def test_store_survives_reset_with_parity():
    codec = m.Codec()
    stored_set(codec, 2, TABLES[2])
    before = list(codec.store)
    codec.reset()
    assert codec.store == before
    assert [row_read(codec, 2, q) for q in range(m.ROWS)] == m.stored_rows(TABLES[2])
    assert flag_read(codec) == 0


def test_never_written_rows():
    assert flag_read(m.Codec()) == 0
    zero = m.Codec()
    encode_copy(zero, 6)
    assert row_read(zero, 6, 0) == 0
    assert flag_read(zero) == 0
    rng = random.Random(SEED + 24)
    contents = [rng.getrandbits(64) for _ in range(m.SETS * m.ROWS)]
    contents[16 * 7 + 11] = 1 << 30
    codec = m.Codec(store=contents)
    encode_copy(codec, 7)
    assert flag_read(codec) == m.TABLE_PARITY
    for table_set in range(m.SETS):
        words = contents[16 * table_set:16 * table_set + 16]
        encode_copy(codec, table_set)
        expect = 0 if all(m.row_parity_ok(w) for w in words) else m.TABLE_PARITY
        assert flag_read(codec) == expect
    codec.ingress(m.row_write_packet(7, 11, 1 << 30))
    assert codec.set_rows(7)[11] == 1 << 30 | 1 << 63


# SPINE

def test_spine_beats():
    rng = random.Random(SEED + 11)
    packet = m.seg_write_packet(9, 1, 0, 3, random_words(rng))
    assert m.steer(packet[0]) == [2]
    beats = m.host_in_beats(packet, high_header=rng.getrandbits(64))
    assert len(beats) == 17
    assert m.instance_packet(beats, 32) == packet
    write = m.row_write_packet(1, 2, 0x1234, instance=3)
    assert m.steer(write[0]) == [3]
    assert len(m.host_in_beats(write)) == 2
    assert m.steer(m.row_write_packet(1, 2, 0, instance=1, broadcast=1)[0]) == [0, 1, 2, 3]
    answer = [m.make_header(m.ROW_DATA, set=1, index=2), 0x55]
    beats = m.host_out_beats(answer, 2)
    assert len(beats) == 2
    assert m.parse_header(beats[0])["instance"] == 2
    assert beats[1] == 0x55
    segment = [m.make_header(m.SEG_READ, channel=1)] + [1] * 32
    assert m.parse_header(m.host_out_beats(segment, 3)[0])["channel"] == 13


# BENCH VECTORS

def test_committed_vectors_are_current():
    path = os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "lane_vectors.hex")
    with open(path) as committed:
        assert committed.read() == gen_lane_vectors.vector_text()


def test_default_set_checksums_before_and_after_parity():
    # A set whose bits 62:0 have odd parity in an odd number of rows gains 0x80 in its checksum,
    # so frames of sets 0, 2 and 7 stored before row parity fail their checksum after it.
    before = [m.checksum(m.rows_words(rows)) for rows in TABLES]
    after = [m.checksum(m.stored_rows(rows)) for rows in TABLES]
    odd_rows = [sum(m.parity(word) for word in m.rows_words(rows)) for rows in TABLES]
    assert odd_rows[0] == 5 and odd_rows[2] == 9 and odd_rows[7] == 9
    assert (before[0], after[0]) == (0x96, 0x16)
    assert (before[2], after[2]) == (0x18, 0x98)
    assert (before[7], after[7]) == (0x2E, 0xAE)
    for index in range(m.SETS):
        assert after[index] == (before[index] + 0x80 * (odd_rows[index] & 1)) & 0xFF

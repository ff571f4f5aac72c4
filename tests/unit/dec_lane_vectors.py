"""Writes the decoder lane testbench vectors into build/unit/dec_lane/."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import esc_model as m  # noqa: E402

ONES = 2**64 - 1
STEPS = 2 * m.N_SEG


# TABLES

def top_row(q):
    r_min, _ = m.row_range(q)
    w_max = m.max_width(r_min)
    return [min(i * w_max, r_min - 8 + i) for i in range(1, 8)]


def bottom_row(q):
    r_min, r_max = m.row_range(q)
    w_max = m.max_width(r_min)
    b7 = r_max - m.max_width(r_max)
    return [max(i, b7 - (7 - i) * w_max) for i in range(1, 8)]


def wide_first_row(q):
    r_min, r_max = m.row_range(q)
    b1 = round(0.30 * (r_min + r_max) / 2)
    step = (r_min - 1 - b1) // 6
    return [b1 + step * i for i in range(7)]


def table(kind):
    if kind == "top":
        rows = [top_row(q) for q in range(m.ROWS)]
    elif kind == "bottom":
        rows = [bottom_row(q) for q in range(m.ROWS)]
    elif kind == "wide":
        rows = [wide_first_row(q) for q in range(m.ROWS)]
        assert all(m.row_ordered(r, q) for q, r in enumerate(rows))
        return rows
    else:
        rows = m.default_tables()[kind]
    assert all(m.row_legal(r, q) for q, r in enumerate(rows)), kind
    return rows


# SEGMENTS

def random_words(rng):
    return [rng.getrandbits(64) for _ in range(m.SEG_WORDS)]


def ending_one(rng, zeros):
    words = random_words(rng)
    value = m.words_to_int(words)
    value = (value >> (zeros + 1) << (zeros + 1)) | (1 << zeros)
    return m.int_to_words(value)


def nine_ones(rng):
    words = random_words(rng)
    words[0] |= 0x1FF << 55
    return words


def symbols_for(words, rows):
    symbols, _ = m.encode_segment(words, rows)
    return symbols


def with_tail(symbols, rows, rng, count):
    out = list(symbols)
    cut = next(n for n in range(m.N_SEG) if absorbed_after(out[:n + 1], rows) >= m.CUTOFF) + 1
    picks = rng.sample(range(cut, m.N_SEG), min(count, m.N_SEG - cut))
    for n in picks:
        out[n] = rng.randrange(1, 8)
    return out


def absorbed_after(symbols, rows):
    r = 256
    absorbed = 8
    for s in symbols:
        full = [0] + list(rows[(r >> 4) & 15]) + [r]
        width = full[s + 1] - full[s]
        z = 9 - width.bit_length()
        r = width << z
        absorbed += z
        if absorbed >= m.CUTOFF:
            break
    return absorbed


def short_symbols(rows, rng, low, high):
    """Mostly zero symbols whose segment ends with low <= A <= high, short of the cut-off."""
    while True:
        zero_share = rng.uniform(0.5, 0.7)
        symbols = [0 if rng.random() < zero_share else rng.randrange(1, 8) for _ in range(m.N_SEG)]
        if low <= absorbed_after(symbols, rows) <= high:
            return symbols


def random_symbols(rng):
    return [rng.randrange(8) for _ in range(m.N_SEG)]


# ROUNDS

def build_rounds(rng):
    rounds = []

    def add(name, kind, a, b):
        rows = table(kind)
        seg_a = a(rows) if callable(a) else a
        seg_b = b(rows) if callable(b) else b
        rounds.append((name, rows, seg_a, seg_b))

    def enc(words):
        def make(rows):
            symbols = symbols_for(words, rows)
            if rows != table("wide"):
                assert m.decode_segment(symbols, rows) == (words, False, False)
            return symbols
        return make

    for _ in range(4):
        add("random set 0", 0, enc(random_words(rng)), enc(random_words(rng)))
        add("random set 7", 7, enc(random_words(rng)), enc(random_words(rng)))
    for kind in (1, 2, 3, 4, 5, 6):
        add("random set %d" % kind, kind, enc(random_words(rng)), enc(random_words(rng)))
    zeros = [0] * m.SEG_WORDS
    ones = [ONES] * m.SEG_WORDS
    add("all zero, all one, set 0", 0, enc(zeros), enc(ones))
    add("all one, all zero, set 7", 7, enc(ones), enc(zeros))
    add("all one, all one, set 3", 3, enc(ones), enc(ones))
    for zeros_after in (0, 1, 7, 8, 9, 15, 63, 64):
        add("last one then %d zeros" % zeros_after, rng.choice((0, 7)),
            enc(ending_one(rng, zeros_after)), enc(ending_one(rng, zeros_after + 2)))
    for head in (1, 2, 3, 5, 9, 14, 20, 27):
        add("%d random words, then zero words" % head, rng.choice((0, 7)),
            enc(random_words(rng)[:head] + [0] * (m.SEG_WORDS - head)),
            enc(random_words(rng)[:head] + [0] * (m.SEG_WORDS - head - 1) + [1]))
    add("zero words between random words", 3,
        enc(random_words(rng)[:4] + [0] * 20 + random_words(rng)[:8]),
        enc([ONES] * 6 + [0] * 20 + random_words(rng)[:6]))
    add("nine ones first, set 0", 0, enc(nine_ones(rng)), enc(nine_ones(rng)))
    add("nine ones first, set 7", 7, enc(nine_ones(rng)), enc([ONES] + random_words(rng)[1:]))
    add("wide first width, all zero", "wide", enc(zeros), enc(zeros))
    add("wide first width, random", "wide", enc(random_words(rng)), enc(zeros))
    add("wide first width, underrun with truncation", "wide",
        lambda rows: short_symbols(rows, rng, 2049, 2056),
        lambda rows: short_symbols(rows, rng, 2049, 2056))
    add("wide first width, underrun with fill", "wide",
        lambda rows: short_symbols(rows, rng, 2030, 2048),
        lambda rows: short_symbols(rows, rng, 1700, 1900))
    add("tail after cut-off, set 0", 0,
        lambda rows: with_tail(symbols_for(random_words(rng), rows), rows, rng, 5),
        lambda rows: with_tail(symbols_for(random_words(rng), rows), rows, rng, 1))
    add("tail after cut-off, set 7", 7,
        lambda rows: with_tail(symbols_for(ones, rows), rows, rng, 40),
        enc(random_words(rng)))
    add("largest rows, random", "top", enc(random_words(rng)), enc(random_words(rng)))
    add("largest rows, all one and all zero", "top", enc(ones), enc(zeros))
    add("smallest rows, random", "bottom", enc(random_words(rng)), enc(random_words(rng)))
    add("smallest rows, all zero and all one", "bottom", enc(zeros), enc(ones))
    add("random symbols, set 0", 0, random_symbols(rng), random_symbols(rng))
    add("random symbols, largest rows", "top", random_symbols(rng), random_symbols(rng))
    add("random symbols, smallest rows", "bottom", random_symbols(rng), random_symbols(rng))
    add("random symbols, wide first width", "wide", random_symbols(rng), random_symbols(rng))
    for _ in range(4):
        add("random set 0 again", 0, enc(random_words(rng)), enc(random_words(rng)))
    return rounds


# OUTPUT

def write(out_dir, rounds, corrupt):
    os.makedirs(out_dir, exist_ok=True)
    tables = []
    symbols = []
    expect = []
    names = []
    for r, (name, rows, seg_a, seg_b) in enumerate(rounds):
        tables += ["%016x" % m.pack_row(row) for row in rows]
        for t in range(STEPS):
            symbols.append("%x" % (seg_a if t % 2 == 0 else seg_b)[t // 2])
        words_a, under_a, tail_a = m.decode_segment(seg_a, rows)
        words_b, under_b, tail_b = m.decode_segment(seg_b, rows)
        flags = int(under_a) | int(under_b) << 1 | int(tail_a) << 2 | int(tail_b) << 3
        expect += ["%016x" % w for w in words_a + words_b] + ["%016x" % flags]
        names.append("%d %s: underrun %d%d tail %d%d" % (r, name, under_b, under_a, tail_b, tail_a))
    if corrupt:
        expect[3] = "%016x" % (int(expect[3], 16) ^ 1)
    files = {
        "count.hex": ["%08x" % len(rounds)],
        "tables.hex": tables,
        "symbols.hex": symbols,
        "expect.hex": expect,
        "rounds.txt": names,
    }
    for name, lines in files.items():
        with open(os.path.join(out_dir, name), "w") as f:
            f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "dec_lane"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rounds = build_rounds(random.Random(args.seed))
    write(args.out, rounds, args.corrupt)
    print("%d rounds in %s" % (len(rounds), args.out))


if __name__ == "__main__":
    main()

"""Stimulus and expected frames for the esc_codec loop-back smoke test."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import esc_model as m  # noqa: E402


def frame_words(page_words, rows, tag, table_set, lanes):
    """Coded frame of one page: header words, then each round's symbol bits."""
    words = [m.checksum(m.stored_rows(rows)) | (table_set << 8) | (tag << 16), 0, 0]
    rounds = 64 // (2 * lanes)
    acc = 0
    count = 0
    for r in range(rounds):
        symbols = []
        for i in range(2 * lanes):
            seg = 2 * lanes * r + i
            sym, overrun = m.encode_segment(page_words[32 * seg:32 * seg + 32], rows)
            assert not overrun
            symbols.append(sym)
        for t in range(2 * m.N_SEG):
            group = 0
            for i in range(lanes):
                group |= symbols[2 * i + (t & 1)][t >> 1] << (3 * i)
            acc |= group << count
            count += 3 * lanes
            while count >= 32:
                words.append(acc & 0xFFFFFFFF)
                acc >>= 32
                count -= 32
    assert count == 0
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--pages", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tables = m.default_tables()
    os.makedirs(args.out, exist_ok=True)

    # Each row as the store keeps it, parity in bit 63: the store ignores the host's bit 63, so
    # the bench's ROW_READ expects back the word that it wrote.
    with open(os.path.join(args.out, "rows.hex"), "w") as f:
        for s in range(m.SETS):
            for word in m.stored_rows(tables[s]):
                f.write("%016x\n" % word)

    meta = []
    data = []
    frames = []
    for p in range(args.pages):
        tag = 0x1000 + 17 * p
        channel = (p + 1) % 4
        table_set = (3 * p + 5) % m.SETS
        words = [rng.getrandbits(64) for _ in range(64 * 32)]
        meta.append((tag, channel, table_set))
        data.extend(words)
        frames.extend(frame_words(words, tables[table_set], tag, table_set, args.lanes))

    with open(os.path.join(args.out, "meta.hex"), "w") as f:
        for tag, channel, table_set in meta:
            f.write("%04x\n%01x\n%01x\n" % (tag, channel, table_set))
    with open(os.path.join(args.out, "pages.hex"), "w") as f:
        for w in data:
            f.write("%016x\n" % w)
    with open(os.path.join(args.out, "frames.hex"), "w") as f:
        for w in frames:
            f.write("%08x\n" % w)


if __name__ == "__main__":
    main()

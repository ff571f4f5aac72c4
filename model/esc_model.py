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
    total = 0
    for row in rows:
        word = pack_row(row) if isinstance(row, list) else row
        for i in range(8):
            total += (word >> (8 * i)) & 0xFF
    return total & 0xFF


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

=====================================
Chiffchaff-ESC interface specification
=====================================

This note specifies everything that is seen at the ports of the partition
``esc_codec`` and of the top level ``chiffchaff_esc``, and the registers that
configuration packets reach. It is the reference for the testbench and for the
reference model (``model/esc_model.py``). Sizes are given for ``LANES`` = 8
unless a formula in ``LANES`` is shown.

Clock, reset and test
=====================

There is one clock, ``clk``, at both levels: 0.952 ns in functional mode and
10 ns in scan shift. Every port is synchronous to it.

``rst_n`` is active low and synchronous.

* The partition must see ``rst_n`` low for at least 8 cycles, the top for at
  least 16. Shorter pulses have no specified effect.
* From the first clock edge that samples ``rst_n`` low, and until the first
  ready or valid rises after it, no port accepts or offers a transfer: every ``*_ready`` and every
  ``*_valid`` output is low, ``ing_credit`` is low and ``ing_credit_init`` is
  high.
* A reset clears all state except the table store contents, which survive it.
  Pages, segments, frames and responses in flight are lost. A ROW_WRITE in
  flight at a reset is either stored whole or lost. The sticky flags are
  cleared.
* The host buffer and the LDPC engines keep running through our reset, so
  every stream marks its packet or frame starts with ``_first``. After reset
  each input drops beats until a beat with ``_first``.
* The partition accepts transfers at most 4 cycles after reset, the top at
  most 12, counted from the first edge that samples ``rst_n`` high: a beat
  offered then has moved, and ``ing_credit_init`` (``host_in_credit_init``) is
  low, by the 4th (12th) edge after it.
* At the top ``host_in_ready`` and ``host_out_valid`` are low from the first
  edge that samples ``rst_n`` low. The top passes its reset to the partitions
  through a three-stage pipeline, so every ``chan_tx{c}_valid`` and
  ``chan_rx{c}_ready`` is low, ``host_in_credit`` is low and
  ``host_in_credit_init`` is high from the fourth such edge. The partitions'
  logic is not in reset before then. ``host_in_ready`` stays low until
  ``host_in_credit_init`` falls.

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` serve full scan. In the
RTL ``scan_out`` is tied low and ``scan_in`` is unused. ``scan_en`` must be
low in functional mode.

With ``scan_en`` high the table store's bank is clocked and its write
registers are on the chains, so shift and capture write arbitrary words, with
any bit 63, into arbitrary rows. After a scan test ``rst_n`` is held low for
its minimum length, then every row is written again and the flags read once.

Ports of esc_codec
==================

All ports are on ``clk``. Every output comes straight from a register, and
every input reaches a register through at most a few gates.

===================  =====  ====  ==========================================
port                 dir    bits  function
===================  =====  ====  ==========================================
clk                  in     1     clock
rst_n                in     1     synchronous reset, active low
scan_en              in     1     scan shift enable
scan_in              in     8     scan chain inputs
scan_out             out    8     scan chain outputs
ing_valid            in     1     stream in, from the spine
ing_ready            out    1
ing_data             in     64
ing_first            in     1     first beat of a packet (its header)
ing_last             in     1     last beat of a packet
ing_credit           out    1     a segment slot freed (Credits)
ing_credit_init      out    1     high while the credit count is void
egr_valid            out    1     stream out, to the spine
egr_ready            in     1
egr_data             out    64
egr_first            out    1
egr_last             out    1
chan_tx{k}_valid     out    1     coded frames to LDPC encoder k (k = 0..3)
chan_tx{k}_ready     in     1
chan_tx{k}_data      out    32
chan_tx{k}_first     out    1
chan_tx{k}_last      out    1
chan_rx{k}_valid     in     1     coded frames from LDPC decoder k
chan_rx{k}_ready     out    1
chan_rx{k}_data      in     32
chan_rx{k}_first     in     1
chan_rx{k}_last      in     1
===================  =====  ====  ==========================================

A beat moves in a cycle where ``valid`` and ``ready`` are both high. A
sender never drops ``valid`` or changes the beat before it has moved. The
partition's ready outputs do not depend on its valid inputs in the same cycle.

The parameter ``LANES`` (4 or 8, default 8) is the number of encoder lanes and
of decoder lanes. Other values stop elaboration.

Ports of chiffchaff_esc
=======================

=======================  =====  ====  ======================================
port                     dir    bits  function
=======================  =====  ====  ======================================
clk, rst_n, scan_en      in     1     as at the partition
scan_in, scan_out        in/out 8
host_in_valid            in     1     stream from the host buffer
host_in_ready            out    1
host_in_data             in     128
host_in_first            in     1
host_in_last             in     1
host_in_credit           out    4     bit i: a segment slot of instance i freed
host_in_credit_init      out    1     high while the credit counts are void
host_out_valid           out    1     stream to the host buffer
host_out_ready           in     1
host_out_data            out    128
host_out_first           out    1
host_out_last            out    1
chan_tx{c}_*             out/in       as at the partition, c = 0..15
chan_rx{c}_*             in/out       as at the partition, c = 0..15
=======================  =====  ====  ======================================

Channel c belongs to instance c / 4 (``u_codec0`` to ``u_codec3``), where it
is that instance's port c mod 4.

Packets
=======

Every packet starts with a 64-bit header beat (``_first`` high) and ends with
a beat that has ``_last`` high. A packet of one beat has both.

Header word
-----------

=========  ==========  ====================================================
bits       field       use
=========  ==========  ====================================================
3:0        type        see the table of types
7:4        channel     channel 0..15 at the top; an instance uses bits 5:4
10:8       set         table set (segments, row access)
11         error       decoded segments only: the segment is known bad
17:12      index       segment index 0..63; for row access, bits 15:12 are
                       the row
23:18      reserved    0
39:24      tag         page tag, or a configuration request's tag
41:40      instance    configuration packets at the top: target instance
42         broadcast   configuration packets at the top: all four instances
63:43      reserved    0
=========  ==========  ====================================================

Reserved bits are sent as 0 and ignored on receipt. Fields not listed for a
type are ignored.

Types
-----

======  ==========  =========  =============================================
type    name        direction  beats after the header
======  ==========  =========  =============================================
0x1     SEG_WRITE   in         32: one 256-byte segment of a page to encode
0x2     ROW_WRITE   in         2: the row word, then a reserved word
0x3     ROW_READ    in         none
0x4     FLAG_READ   in         none
0x9     SEG_READ    out        32: one decoded segment
0xA     ROW_DATA    out        1: the row word
0xB     FLAG_DATA   out        1: the flag word
======  ==========  =========  =============================================

An input packet of any other type is dropped whole. A packet whose beat count
differs from the table may leave anything in its own segment, row or response,
and every later packet is handled as specified.

Pages and segments
==================

A page is 16 KiB, sent as 64 SEG_WRITE packets with index 0 to 63 in order.
Pages for one instance follow each other, never interleaved. The channel, set
and tag of a page are those of its segment 0; the same fields of segments 1 to
63 are ignored.

Segment data is a stream of 2048 bits. Bit p (p = 1..2048) of the stream is
bit 63 - ((p - 1) mod 64) of data word (p - 1) / 64, so each word is taken most
significant bit first.

Credits
-------

Ingress has 4 x LANES segment slots (two rounds). After reset the host may
send 4 x LANES SEG_WRITE packets to the instance, and one more for each
credit returned. Each cycle in which ``ing_credit`` (``host_in_credit[i]``) is
high returns one credit. ``ing_credit_init`` is high from reset until the
instance is ready again. When it falls, the host sets its count for the
instance to 4 x LANES, whatever it held. A SEG_WRITE beat sent against credit
waits at most 15 cycles on ``ing`` and 16 on ``host_in``, except that a
ROW_WRITE waiting for a page's table copy holds ingress until the copy is
made. Configuration packets need no credit.

After reset, ingress drops SEG_WRITE packets until one with index 0 and
returns one credit for each dropped packet, so a page cut by reset is
discarded whole and the next page is coded correctly.

Configuration
=============

Table store
-----------

The table store holds 8 sets of 16 rows. The row of set s, row q is at
address 16 s + q. A row packs the seven 9-bit boundaries B1 to B7 of one
quantized range: B_i is in bits 9 i - 1 : 9 (i - 1). Bit 63 of a stored row
is its parity bit, the XOR of bits 62:0, so that the 64 stored bits have even
parity. The lanes ignore bit 63. The store is not reset.

ROW_WRITE writes the first data word to the row named by set and row. The
store keeps bits 62:0 as sent and computes bit 63 from them, so the host's bit
63 is ignored. ROW_READ answers with ROW_DATA: the request header with type
0xA, then the stored row word, parity bit included. A response header repeats
the whole request header, reserved bits included, with only the type changed.
The hardware computes bit 63 when it writes a row and never changes a stored
row afterwards, so a row holds what its last ROW_WRITE stored, through resets.

Every read of the table store checks the word that it reads. These are the 16
reads of each table copy, for a page's encoding or a frame's decoding, and the
read of each ROW_READ. A word whose 64 bits have odd parity sets the
table_parity flag (Flags). The read itself goes on unchanged. The copy loads
the word, so the lanes take its bits 62:0 and the set's checksum all 64 bits,
and the ROW_READ returns it. A stored row with one bit flipped, bit 63
included, is therefore caught by the next read of it, and a ROW_WRITE of the
row stores good parity again. A row never written since power-up holds an
unknown word, so a copy of a set that holds one, or a ROW_READ of one, may set
the flag.

We check the rows because the store is never reset and keeps them for as long
as the chip has power. A bit that flipped in the bank would otherwise shape
every later page of its set with a wrong row, unseen, since the frame checksum
is then formed from the same wrong row on encoding and on decoding. Bit 63 was
unused, so the check costs no port and no memory, and the flag tells firmware
to write the set again.

Flags
-----

FLAG_READ answers with FLAG_DATA: the request header with type 0xB, then the
flag word, and clears the flags that it returns. A flag that is set in the
same cycle as it is read stays set for the next read.

====  =============  =========================================================
bit   flag           set when
====  =============  =========================================================
0     enc_overrun    an encoded segment did not absorb its data in 832 symbols
1     dec_underrun   a decoded segment reached symbol 832 before its cut-off
2     dec_checksum   a received frame's checksum differs from its set's
3     dec_tail       a decoded segment had a nonzero symbol after its cut-off
4     table_parity   a word read from the table store had odd parity (Table
                     store)
63:5  reserved       0
====  =============  =========================================================

A FLAG_READ returns the flags as they stand in the cycle in which ingress
takes its header. For table_parity that gives the following timing:

* A read granted the bank in cycle t leaves the bank in cycle t + 2 and is
  checked in cycle t + 3, while it stands in the table store's output
  register. table_parity is set from cycle t + 4. A ROW_READ is granted in
  the cycle in which ingress takes its header. A table copy granted in cycle g
  reads row k in cycle g + k, so it checks its rows in cycles g + 3 to g + 18.
* A FLAG_READ taken in cycle t + 4 or later returns the error. One taken in
  cycle t + 3, the cycle of the check, does not, and the flag stays set for the
  next read. An error is never lost: it is in the FLAG_DATA of the first
  FLAG_READ taken in a later cycle than its check.
* Seen at the ports: a FLAG_READ that follows a ROW_READ returns that
  ROW_READ's error, since ingress takes no FLAG_READ until egress has sent the
  ROW_DATA on, which is after cycle t + 4. A FLAG_READ accepted on ``ing``
  after the first word of a page's frame has moved on ``chan_tx`` returns the
  errors of that page's table copy, and one accepted after the first SEG_READ
  of a frame has moved on ``egr`` those of the frame's copy. At the top the
  same holds on ``host_in``, ``chan_tx`` and ``host_out``. A FLAG_READ accepted
  earlier may return some, all or none of a copy's errors, and the rest are in
  the next one.

The other flags are seen at the ports in the same way. A FLAG_READ accepted on
``ing`` after the last word of a round has moved on ``chan_tx`` returns the
enc_overrun of that round's segments. One accepted after a segment's SEG_READ
header has moved on ``egr`` returns that segment's dec_underrun and dec_tail,
and one accepted after the first SEG_READ of a frame has moved on ``egr`` the
frame's dec_checksum. At the top the same holds on ``host_in``, ``chan_tx``
and ``host_out``. A FLAG_READ accepted earlier may return such an error or
leave it for the next.

Ordering
--------

* Ingress handles its packets in arrival order. A ROW_WRITE that arrives
  before segment 0 of a page is seen by that page's encoding. A ROW_WRITE that
  arrives after segment 0 of a page waits until that page's table copy is
  made, so the page never sees it.
* Against the decode direction the order is free: a frame that starts while a
  ROW_WRITE is handled sees the set wholly before or wholly after the write,
  since each table copy is 16 consecutive reads that no configuration access
  splits.
* A ROW_READ returns the row as stored by every ROW_WRITE that arrived before
  it.
* At most one ROW_READ or FLAG_READ may be outstanding per instance. Its
  response leaves between two segment packets, never inside one, and waits for
  at most one segment packet.

Table rule
----------

For row q the range R lies in [256 + 16 q, 271 + 16 q]. With B0 = 0 and
B8 = R, a row is ordered when 0 < B1 < ... < B7 < 256 + 16 q. An ordered row
is legal when every width w = B(s+1) - B(s) meets 32 w^2 <= R^2 for every R of
its range. Firmware loads only legal rows. An ordered row that is not legal is
coded exactly as below, and may set the overrun, underrun and tail flags. A
row that is not ordered gives unspecified symbols and data, but every segment
still ends after 832 symbols and 32 words.

Interval update
===============

Each segment is coded on its own, with 9-bit registers R and V (encoder) or
R and L (decoder), and an absorbed-bit count A.

Encoder, for each of the 832 symbols n:

1. At start, R = 256, V = data bits 1 to 8 (bit 1 most significant), A = 8.
2. If the segment is cut off, the symbol is 0 and nothing changes.
3. Otherwise take the row q = R[7:4] of the page's set. The symbol s is the
   number of boundaries B1..B7 with B_i <= V. Let w = B(s+1) - B(s), and z
   the number of leading zeros of w as a 9-bit value.
4. V = ((V - B(s)) << z) | the next z data bits, R = w << z, A = A + z. Data
   bits past bit 2048 are 0.
5. The segment is cut off once A >= 2057.

If a segment is not cut off after symbol 832, the enc_overrun flag is set.

Decoder, for each received symbol s:

1. At start, R = 256, L = 0, A = 8.
2. If the segment is cut off, the symbol is checked to be 0 (else dec_tail
   is set) and nothing changes.
3. Otherwise take w and z as in the encoder. L + B(s) is formed with a carry
   into the bits already shifted out. The top z bits of that 9-bit sum are
   shifted out, L = the sum << z (9 bits), R = w << z, A = A + z.
4. The segment is cut off once A >= 2057. The decoder then rounds up: if any
   bit past data bit 2048 (shifted out or still in L) is 1, it adds one at
   data bit 2048, with the carry carried through.

The bits shifted out, counted from the first, are bit 0 (0 for any symbols
that an encoder makes, and always dropped), then data bits 1 to 2048, then
bits past the data. A segment that reaches symbol 832 without its cut-off sets
dec_underrun. Its data are the bits shifted out followed by the 9 bits of L,
truncated to 2048 bits, or filled with zeros up to 2048 bits. Every segment
gives exactly 32 words.

Decoded data words are written once each. Carries are resolved by holding the
last word that is not all ones and a count of the all-ones words after it.

Coded frame
===========

A page is coded in rounds of 2 x LANES segments, 64 / (2 x LANES) rounds. In
round r, lane i codes segments 2 LANES r + 2 i (its A segment) and
2 LANES r + 2 i + 1 (its B segment).

Cycle t of a round (t = 0 to 1663) carries symbol t / 2 of segment A (t even)
or B (t odd) of every lane, lane 0 in the lowest three bits, so 3 x LANES bits.
These bits follow each other, least significant bit first, into 32-bit words.
A round is 156 x LANES words.

A frame is 3 header words and then the rounds in order, 4,995 words at
both 4 and 8 lanes (the 4,992 words of a page's 53,248 symbols). Frame bit 0 is bit 0 of word 0, and each TLC cell takes
three consecutive frame bits from bit 0, least significant first, so every
symbol fills one cell.

=====  ======  ==========================================================
word   bits    field
=====  ======  ==========================================================
0      7:0     checksum: the sum modulo 256 of the 128 bytes of the 16
               stored row words of the set, as the table copy reads them
               (bit 63, the parity bit, included)
0      10:8    set
0      15:11   0
0      31:16   tag: on chan_tx the page tag; on chan_rx the tag of the
               current read command, put there by the LDPC engine
1, 2   31:0    0, ignored on receipt
=====  ======  ==========================================================

On chan_tx a frame goes to the port named by the page's channel bits 5:4, its
first word with ``_first`` and its last with ``_last``. The LDPC engine stores
the set and checksum with the page and returns them on reads.

On chan_rx the decoder takes frames whole, round robin over the four ports
that offer a frame. After reset a port drops words until ``_first``. A frame
is exactly 4,995 words from its ``_first`` word, and ``_last`` is not checked.

Decoded segments
================

Egress sends each decoded segment as a SEG_READ packet once its round is
decoded, in page order. Its header holds type 0x9, the rx port number in bits
5:4, 0 in bits 7:6 (the spine sets them to the instance), the set and the tag of the frame,
the segment index and the error bit, and all other bits are 0. The error bit
is set when the frame's checksum differed, or the segment underran, or it had
a nonzero tail symbol.

Throughput
==========

With the host keeping to its credits and sending ahead, every ``chan_tx`` port
ready and every LDPC decoder offering its frame words without gaps, each
direction codes one symbol per lane per cycle: over a sustained workload of
scrambled page data the lanes step in at least 99% of the cycles from the
first symbol to the last. A coded frame then moves at 0.75 words a cycle at
8 lanes. The table copy at a page start, the first words of a segment and the
decoder's write-out of a run of all-ones words that a carry could have
reached, at most n + 1 cycles for a run of n words, are the only planned
pauses.

Spine
=====

* The spine takes ``host_in`` packets of 128-bit beats. A segment packet is a
  header beat and 16 data beats; its low half is the instance's header, and
  the high half is ignored. A ROW_WRITE is a header beat and one data beat
  whose low half is the row. A ROW_READ or FLAG_READ is a header beat.
* Each beat becomes two instance beats, low half first, except a header beat,
  which becomes one (its low half).
* SEG_WRITE packets go to instance channel[3:2]. Other packets go to the
  instance field, or to all four when broadcast is set.
* ``host_in_credit[i]`` returns the credits of instance i, in order and
  without loss. ``host_in_credit_init`` is high from reset until every
  instance is ready again, with the same meaning as at the partition.
* Latency: on an idle path each 64-bit half of an accepted ``host_in`` beat
  is in the instance's ingress input register at most 4 cycles after the
  cycle of its acceptance, with the same count for all four instances.
* ``host_out`` carries each instance packet as a header beat (low half the
  header, high half 0) and data beats of two instance words each, low half
  first, with the high half 0 when the count is odd. The spine writes the
  instance number into bits 7:6 of a SEG_READ header and into bits 41:40 of
  a response header.
* The merge takes whole packets round robin over the four instances, and
  starts one only when it can send it without a bubble.
* Packets from one instance leave in the order that the instance sent them.

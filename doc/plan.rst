==========================
Chiffchaff-ESC design plan
==========================

Chiffchaff-ESC is the endurance-shaping codec of the SSD controller. It sits
between the host buffer and the sixteen per-channel LDPC engines. On writes it
maps each scrambled page onto TLC levels so that the low threshold states are
programmed more often, and on reads it removes the shaping from the
ECC-corrected levels. ECC stays outboard of the shaping, so the LDPC parity is
never shaped.

We build it in ASAP7 at 1.05 GHz (SS, 0.63 V, 100 C) as one top level,
``chiffchaff_esc``, which holds a spine and four instances of one hardened
partition, ``esc_codec``. Each instance serves four NAND channels. What is seen
at the ports and registers is given in the interface specification, and the
bit-exact coding is that of the reference model. This plan gives the structure,
the floorplan, the clocking and the budgets that follow from them.

Figures marked as estimates come from this plan's own arithmetic. Trial
synthesis and the first placement replace them, and the run that made each new
figure is named where it is entered.

Levels and sizes
================

==================  ============================  ====================  ===================================
level               instances                     own cells (estimate)  macros
==================  ============================  ====================  ===================================
``esc_codec``       ``u_codec0`` to ``u_codec3``  62,500 at LANES = 8   8 fakeram_256x64, 1 fakeram7_128x64
``chiffchaff_esc``  one                           30,000                the four partitions
==================  ============================  ====================  ===================================

That is 4 x 62,500 + 30,000 = 280,000 cells and 36 SRAMs as placed. Each level
stays under the 110,000 synthesized cells that a sign-off run can take in one
level.

The sizing parameter is ``LANES``, the number of lanes per direction. A page
of 64 segments is coded in rounds of 2 x LANES segments, and a round takes
1,664 cycles whether it is full or not. Only 4 and 8 divide the page evenly:

=====  ======  ==========================  ================
LANES  rounds  last round                  lane rate
=====  ======  ==========================  ================
4      8       full                        1.000
5      7       4 of 10 segments            64 / 70 = 0.914
6      6       4 of 12 segments            64 / 72 = 0.889
7      5       8 of 14 segments            64 / 70 = 0.914
8      4       full                        1.000
=====  ======  ==========================  ================

At 5 to 7 the rate falls below 0.99 and the frame length changes, so the RTL
stops elaboration at any value other than 4 or 8. After the first synthesis we
keep the value whose total comes nearer 280,000 cells.

The partition's cells by unit, all estimates:

===============================================  ============  ============
unit                                             LANES = 8     LANES = 4
===============================================  ============  ============
encoder lanes, about 3,000 cells each            24,000        12,000
decoder lanes, about 3,000 cells each            24,000        12,000
table register files (2 x 1,008 flops), loading  3,000         3,000
ingress, egress, bank arbiters                   4,000         4,000
packer, unpacker, channel port registers         5,000         4,000
table-store control, flags, clock gates, reset   2,500         2,500
partition                                        62,500        37,500
===============================================  ============  ============

At LANES = 4 about 40% of the partition comes off, and the subsystem comes to
about 180,000 cells. Of the 62,500 cells about 11,000 are flops (estimate): the
two table register files, about 400 per lane (two-word buffers, state and the
pipeline register), and the port, slot and response registers.

Clocks, reset and modes
=======================

There is one clock, ``clk``, at both levels, and nothing is asynchronous.
Every port is timed to ``clk``.

=====  ===================  ======================  ======================================
mode   period               uncertainty             analysis
=====  ===================  ======================  ======================================
func   0.952 ns (1.05 GHz)  30 ps setup, 8 ps hold  setup at SS, hold at SS and FF, 5% OCV
shift  10 ns (100 MHz)      30 ps setup, 8 ps hold  ``scan_en`` = 1 by case analysis
=====  ===================  ======================  ======================================

``rst_n`` is active low and synchronous to ``clk``. Every flop has a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset. Datapath flops without reset are qualified by valid bits that have one.
The reset rules seen at the ports are collected under Reset below.

Scan
----

We use full scan. Scan flops are swapped in after the floorplan, and the chains
are stitched in placement order after a first global placement. The scan ports
are declared in the RTL with ``scan_out`` tied low there.

* Each partition has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``,
  ``scan_en``), balanced within 10%. At about 11,000 flops (estimate) a chain is
  about 1,375 flops long.
* The top has 8 chains. Chain k threads the spine's own flops and then chain k
  of ``u_codec0``, ``u_codec1``, ``u_codec2`` and ``u_codec3`` in that order.
  A lockup latch, transparent while ``clk`` is low, is placed in the spine where
  the chain enters each partition, 32 in all.
* A top chain holds about 2,300 spine flops and 4 x 1,375 partition flops,
  about 7,800 in all (estimate), so a load takes about 78 us at 10 ns.

The latches are needed because every partition has its own clock tree. At the
partition boundary the skew between the last spine flop and the first partition
flop is not controlled in shift mode, and the latch gives the crossing half a
period of hold margin.

Clock gates
-----------

Clock gates are ICG cells behind one wrapper, with the test enable on
``scan_en``. Each lane, each table register file and each port register group
(``ing``, ``egr``, every ``chan_tx`` and every ``chan_rx``) has its own gate,
28 per partition at LANES = 8. While reset is asserted every gate in front of
registers with a reset is enabled, to avoid a gated flop missing its
synchronous reset. The channel ports' gates clock only data registers, which
have no reset, and the ports' valid flags sit outside them, so reset is not in
those enables (run R11).

Data flow in one partition
==========================

Traffic arrives as segment packets: a 64-bit header beat and 32 data beats,
one 256-byte segment. Configuration packets share the stream. The packet and
field formats are in the interface specification (Packets).

Encode direction
----------------

#. Ingress registers ``ing_*``, takes configuration packets to the table store,
   and writes each segment into its slot in the encode segment buffer. A page
   of 64 segments is dealt in rounds of 2 x LANES segments. Lane i gets
   segments 2i and 2i + 1 of the round, its A and B segments.
#. Ingress returns one ``ing_credit`` pulse for every slot that the lanes free.
   It has 4 x LANES slots, two rounds.
#. At page start the page's table set is copied into the encode table
   registers and its checksum is computed.
#. The encoder lanes run in lockstep on one round. A lane updates segment A
   and segment B on alternate cycles and emits one 3-bit symbol each cycle.
#. The packer takes one symbol from every lane each cycle, packs them least
   significant bit first into 32-bit words, and sends the frame to the
   ``chan_tx`` port that the page's channel field names.

Decode direction
----------------

#. The unpacker takes frames whole from the four ``chan_rx`` ports in round
   robin. Header word 0 names the set, and the set's copy into the decode table
   registers starts as soon as it arrives.
#. The decoder compares the checksum in the frame with the one it computes
   during the copy. A mismatch marks every segment of the frame as bad.
#. The decoder lanes take 3 x LANES bits a cycle from the unpacker and write
   the decoded words through their two-word buffers into the decode segment
   buffer.
#. Once a round is decoded, egress sends its segments as SEG_READ packets in
   page order. The error bit of a segment is set for a checksum mismatch, an
   underrun or a nonzero tail. Egress also holds one whole configuration
   response, which goes out between two segment packets, so ingress never
   waits on egress.

Segment buffers
---------------

Each direction has four 256x64 single-port banks. Lane i uses bank i mod 4, and
owns four 256-byte slots there: A and B of the running round and of the next.
At LANES = 8 a bank of 2 KiB holds the eight slots of two lanes. Lane accesses
have priority over ingress (encode) and egress (decode).

The bank bandwidth follows from the lane loop. A segment absorbs at most 8 bits
a symbol (z is at most 8), and gets a symbol every other cycle, so one
segment takes at most one 64-bit word every 16 cycles. On average it takes
2,057 bits in 832 symbols, one word every 52 cycles.

* A bank serves four segment streams at LANES = 8, so the lanes ask for at most
  one word every 4 cycles.
* A lane request waits at most for the three other streams of its bank, plus
  the read latency. The two-word buffer holds at least 16 cycles of data, so
  a lane need not wait on its bank.
* Ingress needs 32 words per segment and one segment every 104 cycles
  (1,664 / 16), 0.31 words a cycle, against at least 0.75 that the lanes leave
  free. The decode side mirrors this for egress.

Table store and table registers
-------------------------------

The table store is one 128x64 bank with 8 sets of 16 rows. A row packs the
seven 9-bit boundaries of one quantized range into 63 bits. The page header
selects the set by wear class (2 bits) and wordline layer group (1 bit).

Each direction has its own table register file, 16 x 63 flops, which fans out
to all lanes of that direction. The copy at page start is 16 consecutive reads
that no configuration access splits, so a page always sees a whole set. An
encode copy and a decode copy that meet on the bank are served one after the
other, so one waits at most 16 cycles.

The copy stops the lanes of that direction for about 18 cycles a page
(estimate). Against 6,656 lane cycles a page at LANES = 8 that is a rate of
0.997.

Each stored row keeps in bit 63 the XOR of its bits 62:0, so the row has even
parity, and every read of the bank is checked (interface specification, Table
store). The parity generator sits on the input of the bank's write data
register: the register takes bits 62:0 of the host word from ingress's head
register and their XOR in bit 63, so the host's bit 63 never reaches the bank.
The check is a 64-bit XOR on the table store's output register, gated by that
register's valids for the two copies and the ROW_READ, and it sets a new flag
flop, table_parity, bit 4 of the flag register, which grows from 4 to 5 flops.
We estimated each tree at six levels after a register, about 200 ps. Built
from synthesis with the rest of the partition, the three endpoints meet at SS
in the final layouts of release 1.4 (runs R84 and R85):

==========================================  ==========  ==========
endpoint, setup slack at SS (final layout)  1.05 GHz    1.2 GHz
==========================================  ==========  ==========
``u_flags.flags[4]`` (check)                +122.1 ps   +123.5 ps
``u_table_store.ram_write_data[63]``        +158.7 ps   +100.3 ps
``u_egress.response_word[4]``               +393.2 ps   +269.4 ps
==========================================  ==========  ==========

Placed there, neither tree touches the SRAM paths, whose setup and hold rest
on typical-only models (SRAM paths): the generator comes before the write data
register and the check after the output register, and the read data still go
straight from the bank into that register.

Coded frame
-----------

Each segment is coded into exactly N_SEG = 832 symbols. Cycle t of a round
carries symbol t / 2 of segment A (t even) or B (t odd) of every lane, lane 0 in
the lowest three bits. A round is therefore 1,664 cycles and
1,664 x 3 x LANES / 32 = 156 x LANES words.

A frame is three header words and then the rounds. The header is 96 bits, so
it fills exactly 32 TLC cells. Each cell takes three consecutive frame bits,
least significant first, from frame bit 0, and every shaped symbol then lands
in one cell. A page is 64 x 832 x 3 = 159,744 bits, 4,992 words, and the frame
is 4,995 words at either value of LANES.

The LDPC engine stores the frame with the page. On reads it puts the read
command's tag into header word 0 bits 31:16 and returns the set and checksum
as stored (interface specification, Coded frame).

Lane loop
---------

Each segment keeps a range R of 9 bits, normalized to [256, 512), and an offset
V in [0, R) (encoder) or a low register L (decoder). A segment starts with
R = 256 and V equal to its first 8 data bits, so V < R holds from the start.

* Stage 1. The row q = R[7:4] is selected from the table registers. The
  encoder compares V with the seven boundaries B1 to B7 (B0 = 0, B8 = R) and
  selects the symbol s. The decoder takes s from the unpacker.
* Stage 2. The width B(s+1) - B(s) is formed, then V - B(s) (encoder) or
  L + B(s) (decoder), the leading-zero count z of the width, and a left shift
  by z of R and V (or L). The encoder shifts in z data bits, and the decoder
  shifts out z bits.

The two segments of a lane share one two-stage datapath, half a step apart.
In one cycle stage 1 works on segment A while stage 2 finishes segment B, and
the next cycle the other way round. Each update closes in two cycles with no
bypass, and the lane emits one symbol every cycle.

The decoder resolves carries with a pending word and a count of the all-ones
words after it, so no bank word is written twice. When a carry resolves the
run is written out, which can stall the lane array for at most n + 1 cycles
for a run of n all-ones words. At the cut-off the decoder rounds its low value
up, as the interface specification gives (Interval update), because truncating
there decodes the last data bits one too low.

Segment length
--------------

The table rule keeps every width w within R x 2^-2.5 (32 w^2 <= R^2). A symbol
therefore shifts in at least log2(R / w) >= 2.5 bits. Over n symbols the
shifts add up to the sum of those terms plus log2 of the final range over the
first, and since both lie in [256, 512) that last term is above -1. So n
symbols shift in at least 2.5 n - 1 bits. With the 8 bits loaded at the start,
832 symbols absorb at least::

  8 + 2.5 x 832 - 1 = 2,087 bits

against the 2,048 + 9 = 2,057 that the cut-off needs. The margin is 30 bits,
about 12 symbols. A table that breaks the rule can leave a segment short, and
the encoder then sets its overrun flag and the decoder its underrun flag. Every
segment still ends after 832 symbols and 32 words.

Top level
=========

Spine
-----

``host_in`` carries packets of 128-bit beats. The spine registers each beat at
the south edge and steers every packet by its header: a SEG_WRITE to instance
channel[3:2], a configuration packet to its instance field, or to all four when
broadcast is set. Each instance has a flop FIFO with room for a whole segment
packet (17 beats), a 128-to-64 gearbox and a station beside its partition's
stream pins, all with valid/ready and skid buffers. Channel c belongs to
instance c / 4 as its port c mod 4, and every channel pin is buffered once in
the die-edge strip, with no register between the partition and the die pin.

The gearbox halves the rate, so a 17-beat host packet takes 33 cycles to reach
ingress. The FIFO takes the whole packet in 17 cycles and frees ``host_in`` for
the other instances meanwhile, so a slow instance never holds the others back.

On the return path each ``egr_*`` stream goes through a station and a FIFO that
holds a whole SEG_READ packet (33 x 64 bits) to a round-robin merge, a 64-to-128
gearbox and the ``host_out`` register at the south edge. The merge starts a
packet only when the whole packet is in its FIFO, so it can send it without a
bubble.

Latency
-------

The latency on an idle path counts each 64-bit half, at most 4 cycles from
acceptance to the instance's ingress input register, the same for all four
instances. We meet it with the low half in 3 cycles and the high half in 4:

===============================  ========  =========
register                         low half  high half
===============================  ========  =========
host input register, south edge  1         1
FIFO head                                  2
instance station                 2         3
ingress input register           3         4
===============================  ========  =========

The cycles count from the cycle in which ``host_in`` accepts the beat.

The gearbox takes the low half straight from the host input register while the
beat is written into the FIFO, and the high half from the FIFO head a cycle
later. The station of each instance sits beside its partition's stream pins, so
the last hop into ``ing_*`` is equally short for the near and the far pair. The
long wire, up to about 190 um for the far pair, is between the host input
register and the station.

Credits
-------

Each ``ing_credit`` pulse reaches ``host_in_credit[i]`` through two registers,
in order and without loss. ``host_in_credit_init`` is the OR of the four
``ing_credit_init`` outputs and the spine's own reset, registered.

Four instances each take 16 segments per 1,664-cycle round at LANES = 8. A
segment packet is 17 host beats, so ``host_in`` carries 4 x 16 x 17 = 1,088
beats in 1,664 cycles, a load of 65%. ``host_out`` carries the same.

Throughput
==========

===================================================  ===========  ===========
quantity                                             LANES = 8    LANES = 4
===================================================  ===========  ===========
symbols per segment                                  832          832
cycles per round                                     1,664        1,664
segments per round                                   16           8
rounds per page                                      4            8
words per round                                      1,248        624
frame, with the three header words                   4,995 words  4,995 words
``chan_tx`` or ``chan_rx`` words a cycle in a frame  0.75         0.375
lane cycles per page                                 6,656        13,312
``ing_*`` load (33 beats a segment)                  32%          16%
``host_in`` load, four instances                     65%          33%
data rate per instance and direction                 2.58 GB/s    1.29 GB/s
===================================================  ===========  ===========

The data rate is 16,384 bytes per 6,656 cycles at 1.05 GHz. The workload run of
each testbench measures ``enc_lane_rate`` and ``dec_lane_rate``, symbols per
lane-cycle from first to last symbol, against the specification's 0.99. The
page-start table copy is the largest known loss, at 0.997 (estimate).

Floorplan
=========

Partition outline
-----------------

The outline is a rectangle of about 1.5:1, sized so that standard cells (scan
flops and taps included) plus macros fill 66% of the core::

  A_core = (N x a + 8 x A_256 + A_128) / 0.66,   W = sqrt(1.5 A_core),   H = A_core / W

The first estimate uses the cell count above and an average cell area from the
flop share:

====================================  ===============  ======
term                                  basis            um2
====================================  ===============  ======
11,000 scan flops at 0.3645 um2       count estimated  4,010
51,500 other cells at 0.083 um2       estimate         4,275
8 fakeram_256x64 at 16.72 x 42.0 um   macro abstract   5,618
1 fakeram7_128x64 at 16.72 x 21.6 um  macro abstract   361
cells and macros                                       14,264
core at 66%                                            21,612
====================================  ===============  ======

The floorplan stage applies the formula to the synthesized netlist, with every
flop counted at the size of its scan twin and the taps of the planned rows.
The height is rounded to an even number of 0.27 um rows, so that both core
edges end on the same rail and the top's rows line up with every instance, and
the width is rounded to the site so that the area holds. The core stands two
rows (0.54 um) inside the north and south die edges, because a rail on the die
edge got a via to the M5 straps at one place only, and those rails dropped six
times more than the rest in the first routed sign-off (run R11).

==================  ================  ==================
figure              first estimate    revised floorplan
==================  ================  ==================
core                180 x 119.88 um   195.37 x 130.68 um
die                 180 x 119.88 um   195.37 x 131.76 um
rows                444               484
target utilization  66%               66%
width over height   1.5               1.495
==================  ================  ==================

The revised figures are those of run R33, the first floorplan of the revised
scripts, which routed and passed sign-off. The core is about that of the 66%
outline of runs R03 and R04 (195.32 x 130.68 um), whose bank rows all stood in
the west half.

Partition outline at freeze
---------------------------

The outline is frozen at 195.37 x 131.76 um (core 195.37 x 130.68 um), the
66% outline of the revised floorplan, which routed and passed sign-off in run
R33. The outline first frozen with the RTL was a 45% one, 179.71 x 210.06 um
(core 179.71 x 208.98 um) with both bank rows in the west half and a 121 um
middle band. The partition was routed and signed off on it (runs R10 to R14
and R28), and the top was built around it (runs R20 to R23 and R30). Its flow
stays in the history at commit ``5c4ea3e``.

We leave it because every bus between the west half and the lanes had to cross
one column at the bank rows' east end, which at 66% overflowed by 151,030
tracks (run R04) and at 52% still by 92,084, with 4,093 nets asking for 3,110
tracks (run R05), while even at 45% the router counted 22% of the die as
crowded there, 4,695 tracks over the adjusted capacity (run R09). The 45%
outline routes only because of its tall band, and it misses the 66% starting
utilization and the 1.5:1 outline, so the revised floorplan splits each
direction's banks between the two ends of its half, and the crossing with them.

Partition placement
-------------------

The partition is described in its R0 view, with the spine to the west (x = 0).

* Each direction has four fakeram_256x64 banks, 16.72 x 42.0 um, with all
  pins on the master's west edge, on M4. They stand in facing pairs: the
  western bank is mirrored (MY) and the eastern one stays R0, so both pin edges
  face a 10 um pin channel between them.
* The encode banks run along the north edge and the decode banks along the
  south edge. Banks 0 and 1 of each direction are the pair at the spine end
  (x = 0 to 43.44 um), banks 2 and 3 the pair at the channel end (x = 151.93 to
  195.37 um). The rows are rounded inward to the 48 nm M4 track grid so that
  the router reaches their pins (run R09).
* Each pair with its pin channel and a 2 um halo is one full placement
  blockage with no rows, kept for routing. The hold buffers of the SRAM inputs
  are placed at the channel mouths, in the middle band.
* The table bank (fakeram7_128x64, 16.72 x 21.6 um) is mirrored so that its
  pins face east, and sits on the north edge just east of the spine-end encode
  pair (x = 47.44 to 64.16 um). Only the two halos lie between them, since the
  pair's outer edge has no pins. It and its halo are a blockage too.
* Lane i uses bank i mod 4. The lanes of banks 0 and 1 (lanes 0, 1, 4 and 5)
  fill each half toward the spine end and those of banks 2 and 3 (lanes 2, 3,
  6 and 7) toward the channel end, encoder lanes in the north half and decoder
  lanes in the south half.
* Each table register file sits at the centre of its eight lanes, at x about
  98 um, so that its rows reach the nearest and the farthest lane alike.
* Ingress, egress and the table-store control sit at the spine end of the
  middle band, the packer, the unpacker and the channel port registers at the
  channel end. Each bank's control starts at its pair's channel mouth.

Global placement starts every unit in a seed box at these places, and the
crossing budget below uses the same boxes.

The 10 um pin channel holds the 278 signal pins of a facing pair (139 a bank).
Wires leave the pins on M4 and turn to the mouth on M3 and M5. At 36 nm (M3)
and 48 nm (M5) pitch the channel has 277 + 208 = 485 vertical tracks, so the
pair uses 57% of them before straps.

The sizes across the core:

=============================  ================================  ===============
item                           derivation                        size
=============================  ================================  ===============
facing pair                    16.72 + 10 + 16.72                43.44 um
pair with its halo             43.44 + 2                         45.44 um
bank row depth with its halo   42.0 + 2                          44.0 um
middle band height             130.68 - 2 x 44.0                 42.68 um
lane region width              195.37 - 2 x 45.44                104.49 um
table bank with halos          (16.72 + 4) x (21.6 + 4)          20.72 x 25.6 um
=============================  ================================  ===============

The rounding of the bank rows to the M4 grid takes up to one pitch off each
side of the middle band.

Partition pins
--------------

Signals route on M2 to M6, and the pins are on M4. Pins on M6 at the edges
landed beside the M6 supply straps, where the router found no way in (run R10).

============  ====================================================  ====  ====================================
edge (R0)     pins, north to south                                  pins  place
============  ====================================================  ====  ====================================
west          ``ing_*``, ``clk``, ``rst_n``, ``scan_*``, ``egr_*``  157   middle band, a third each, 42.68 um
east          ``chan_tx0``, ``chan_rx0`` and so on to ``chan_rx3``  288   middle band, an eighth a port
north, south  none                                                  0
============  ====================================================  ====  ====================================

The bank pairs block M4 beside both short edges, so the pins stay within the
middle band (y = 44.54 to 87.22 um). On the west edge ingress faces the encode
banks to the north and egress the decode banks to the south, with the clock,
reset and scan pins between them. The east order is the LDPC engines' order,
and in the MY instances the order north to south is unchanged.

Crossing budget
---------------

The crossing budget holds the wires that must cross the main lines of the
floorplan against the router's tracks there, before any layout run. Every cell
of the synthesized netlist takes the region of its unit (the seed boxes above,
each bank pair at its pin channel and the table bank at its pin edge), and the
cells that synthesis left at the top of the netlist take their driver's region.
Ports take their third or eighth of the band on their edge. A net crosses a cut
when its pins lie on both sides, and it counts one track.

The cuts are the east side of the spine-end pairs (x = 43.44 um), the line
through the table register files (x = 97.69 um), the west side of the
channel-end pairs (x = 151.93 um) and the midline between the halves
(y = 65.88 um). The supply of a cut is its tracks in the crossing direction,
M2, M4 and M6 for the vertical cuts and M3 and M5 for the midline, at the
kit's track pitches:

* M2 has seven tracks a row, and one of them lies on the row's rail.
* Each VDD and VSS strap pair takes every track that would come within the
  minimum spacing of it, 12 tracks per pair on M5 (0.216 um every 5.4 um) and
  on M6 (0.288 um every 10.8 um), and 8 per pair of the SRAM grid's M5 (0.120 um
  every 4.32 um) over the banks.
* The router's layer adjustment of 0.20 comes off what is left.
* The banks block M1 to M4 over their footprints, so M2 and M4 cross the pair
  cuts only over 46.68 of their 130.68 um.

The tables below are generated by ``scripts/crossing_budget.py`` from the
synthesized netlist. They are regenerated with::

  python3 scripts/crossing_budget.py --netlist build/esc_codec/synth.v > build/crossing_budget.rst

and the output replaces everything from the generated-by comment down to the
sentence naming the tightest cut.

.. Generated by scripts/crossing_budget.py from build/esc_codec/synth.v.

Tracks across each cut on M2 to M6, less the straps' share and the router's
adjustment of 0.20. M2 to M4 lose the length that runs over the banks.

============================  =============  ===============  =====  =========  ======  ======  ==========  ======
cut                           position (um)  over banks (um)  layer  open (um)  tracks  straps  adjustment  supply
============================  =============  ===============  =====  =========  ======  ======  ==========  ======
spine-end pairs, east side    x = 43.44      84.00            M2     46.68      1210    173     207         830
                                                              M4     46.68      973     0       195         778
                                                              M6     130.68     2042    145     379         1517
                                                              all                                           3125
table register files          x = 97.69      0.00             M2     130.68     3388    484     581         2323
                                                              M4     130.68     2722    0       544         2178
                                                              M6     130.68     2042    145     379         1517
                                                              all                                           6019
channel-end pairs, west side  x = 151.93     84.00            M2     46.68      1210    173     207         830
                                                              M4     46.68      973     0       195         778
                                                              M6     130.68     2042    145     379         1517
                                                              all                                           3125
midline between the halves    y = 65.88      0.00             M3     195.37     5427    0       1085        4342
                                                              M5     195.37     4070    434     727         2909
                                                              all                                           7250
============================  =============  ===============  =====  =========  ======  ======  ==========  ======

============================  =============  ======  ======  ===
cut                           nets crossing  supply  margin  use
============================  =============  ======  ======  ===
spine-end pairs, east side    962            3,125   2,163   31%
table register files          2,350          6,019   3,669   39%
channel-end pairs, west side  817            3,125   2,308   26%
midline between the halves    307            7,250   6,943   4%
============================  =============  ======  ======  ===

Buses across the cut at the spine-end pairs, east side (x = 43.44 um), widest
first:

=================================  ====  =====================  =====================================================
bus                                nets  from                   to
=================================  ====  =====================  =====================================================
``u_decoder.gen_lane[1] logic``    72    u_decoder.gen_lane[1]  gen_dec_bank[1]
``u_decoder.gen_lane[0] logic``    70    u_decoder.gen_lane[0]  gen_dec_bank[0]
``u_decoder.gen_lane[4] logic``    69    u_decoder.gen_lane[4]  gen_dec_bank[0]
``u_decoder.gen_lane[5] logic``    69    u_decoder.gen_lane[5]  gen_dec_bank[1]
``gen_dec_bank[2].u_bank.rd_out``  64    gen_dec_bank[2]        u_egress
``gen_dec_bank[3].u_bank.rd_out``  64    gen_dec_bank[3]        u_egress
``gen_enc_bank[0].u_bank.rd_out``  64    gen_enc_bank[0]        u_encoder.gen_lane[0,4]
``gen_enc_bank[1].u_bank.rd_out``  64    gen_enc_bank[1]        u_encoder.gen_lane[1,5]
``u_table_store.read_data``        59    u_table_store          u_dec_table, u_egress, u_enc_table
``u_ing_port.head_data``           36    u_ing_port             gen_enc_bank[0-3], u_egress, u_table_store
``u_decoder.slot_errors``          32    u_decoder              u_egress
``u_decoder.slot_tag``             32    u_decoder              u_egress
``u_ing_port.head_data``           24    u_ing_port             gen_enc_bank[0-3], u_egress, u_ingress, u_table_store
``u_ingress.queue_tag``            16    u_ingress              u_packer
132 narrower buses                 227
all                                962
=================================  ====  =====================  =====================================================

Buses across the cut at the table register files (x = 97.69 um), widest first:

=================================  ====  ===============  =====================================================
bus                                nets  from             to
=================================  ====  ===============  =====================================================
``u_dec_table.rows``               945   u_dec_table      u_decoder.gen_lane[0-7]
``u_enc_table.rows``               945   u_enc_table      u_encoder.gen_lane[0-7]
``gen_dec_bank[2].u_bank.rd_out``  64    gen_dec_bank[2]  u_egress
``gen_dec_bank[3].u_bank.rd_out``  64    gen_dec_bank[3]  u_egress
``u_dec_table.rows``               63    u_decoder        u_decoder.gen_lane[0-7]
``u_enc_table.rows``               63    u_encoder        u_encoder.gen_lane[0-7]
``u_ing_port.head_data``           36    u_ing_port       gen_enc_bank[0-3], u_egress, u_table_store
``u_ing_port.head_data``           24    u_ing_port       gen_enc_bank[0-3], u_egress, u_ingress, u_table_store
``u_ingress.queue_tag``            16    u_ingress        u_packer
80 narrower buses                  130
all                                2350
=================================  ====  ===============  =====================================================

Buses across the cut at the channel-end pairs, west side (x = 151.93 um),
widest first:

=================================  ====  =====================  =====================================================
bus                                nets  from                   to
=================================  ====  =====================  =====================================================
``u_decoder.gen_lane[2] logic``    71    u_decoder.gen_lane[2]  gen_dec_bank[2]
``u_decoder.gen_lane[3] logic``    70    u_decoder.gen_lane[3]  gen_dec_bank[3]
``u_decoder.gen_lane[7] logic``    70    u_decoder.gen_lane[7]  gen_dec_bank[3]
``u_decoder.gen_lane[6] logic``    69    u_decoder.gen_lane[6]  gen_dec_bank[2]
``gen_dec_bank[2].u_bank.rd_out``  64    gen_dec_bank[2]        u_egress
``gen_dec_bank[3].u_bank.rd_out``  64    gen_dec_bank[3]        u_egress
``gen_enc_bank[2].u_bank.rd_out``  64    gen_enc_bank[2]        u_encoder.gen_lane[2,6]
``gen_enc_bank[3].u_bank.rd_out``  64    gen_enc_bank[3]        u_encoder.gen_lane[3,7]
``u_ing_port.head_data``           36    u_ing_port             gen_enc_bank[0-3], u_egress, u_table_store
``u_ing_port.head_data``           24    u_ing_port             gen_enc_bank[0-3], u_egress, u_ingress, u_table_store
``u_unpacker.queue_entry``         18    u_unpacker             u_decoder
``u_ingress.queue_tag``            16    u_ingress              u_packer
``u_dec_table.checksum``           8     u_dec_table            u_unpacker
``u_enc_table.checksum``           8     u_enc_table            u_packer
100 narrower buses                 171
all                                817
=================================  ====  =====================  =====================================================

Buses across the cut at the midline between the halves (y = 65.88 um), widest
first:

===================================  ====  ==============  =====================================================
bus                                  nets  from            to
===================================  ====  ==============  =====================================================
``u_table_store.read_data``          59    u_table_store   u_dec_table, u_egress, u_enc_table
``u_ing_port.head_data``             36    u_ing_port      gen_enc_bank[0-3], u_egress, u_table_store
``u_packer.head_data``               36    u_packer        gen_tx_port[0-3]
``gen_rx_port[0].u_port.head_data``  33    gen_rx_port[0]  u_unpacker
``gen_rx_port[1].u_port.head_data``  33    gen_rx_port[1]  u_unpacker
``u_ing_port.head_data``             24    u_ing_port      gen_enc_bank[0-3], u_egress, u_ingress, u_table_store
``u_packer.head_data``               9     u_packer        gen_tx_port[1-2]
``u_table_store logic``              8     u_table_store   u_dec_table, u_enc_table
41 narrower buses                    69
all                                  307
===================================  ====  ==============  =====================================================

The tightest cut is the one at the table register files: 2,350 nets against
6,019 tracks (39%), a margin of 3,669 tracks.

At 66% on the 195.37 x 130.68 um core, the line through the table register
files is therefore the tightest cut, with 3,669 tracks to spare and 39% of its
supply in use. Nearly all of its demand is the rows of the two register files
(945 + 63 nets each, 2,016 in all), which fan out from the centre of the core
to all eight lanes of their direction. The pair cuts have fewer tracks to
spare, 2,163 at the spine end and 2,308 at the channel end, but use only 31%
and 26% of their supply. About half of that supply is M6 over the banks, which
reaches the band and the pin channels only through M5. The widest buses there
are the decoder lanes' writes to their banks and the read data of the far
decode banks, which egress takes back to the spine end. The midline carries
307 nets (4%), since only the table store's read data, the ingress port's data
and the channel port registers reach across it.

The count is a lower bound on the demand. It leaves out:

* the wiring inside a region that a cut passes through or touches, that is the
  table register files and the encoder and decoder control on the line through
  the register files, and ingress, egress, the reset and the decoder lanes at
  the midline;
* the scan chains, which are stitched after the first global placement, the
  clock tree, which counts here as one net, and the hold buffers;
* detours, since every net takes the straight way across.

The global route of run R33 checked the budget against the router. It had no
overflow after five passes, with 40% of M4 and 34% of M6 in use. Its tightest
place (105% of what detailed routing can fill, 0.2% of the die over 100%) lies
just east of the spine-end pairs, at the mouth where the ingress write bus, the
egress read data and the near lanes' bank buses meet, not on the table line:
the count above leaves out the wiring that a region holds inside itself, and
the table rows' trunks run inside the lane regions (design review, case 20).

Top outline
-----------

============  ==============================================  ===
item          derivation                                      um
============  ==============================================  ===
edge strips   at least 14 um for tapped rows, 2 um of margin  16
spine column  first outline                                   30
die width     16 + 180 + 30 + 180 + 16                        422
row channel   plain channel, the requirement's maximum        12
die height    2 + 120 + 12 + 120 + 2                          256
============  ==============================================  ===

``u_codec0`` is placed south-east (R0), ``u_codec1`` south-west (MY),
``u_codec2`` north-east (R0) and ``u_codec3`` north-west (MY). The south row
is the near pair, since the host ports are on the south edge.

* The edge strips hold the 1,152 channel port buffers (72 pins a channel),
  with taps, rails and straps. The buffers take about 42 um2 on each side, 1%
  of a strip, so the strip width is set by the tap rule, not by area. Rows
  under 14 um beside a partition get no taps.
* The row channel has no rows, since it is under 14 um. It carries the top's
  straps and routing only.
* The spine column holds the spine's logic, its clock tree and the stations.

At the first estimate the spine does not fit its 30 um column. Its FIFOs alone
are 4 x (17 x 128 + 33 x 64) = 17,152 flops, and with the other registers about
18,250 flops at 0.3645 um2 and 11,750 other cells at 0.08 um2 it comes to about
7,590 um2 (estimate), against 30 x 252 = 7,560 um2 (the column's rows stop
2 um from the north and south die edges, as the partitions do). We therefore
size the spine like a partition, W_spine = A_spine / (0.66 x 252 um), which at
the estimate is 46 um and makes the die 438 um wide. The column width is fixed from the top's
trial synthesis, and 422 um stands until then.

Top outline at freeze
---------------------

The partition sets the top's outline. These are the figures of the top built
around the 66% partition (runs R34 to R37):

============  ==================================================  ========
item          derivation                                          um
============  ==================================================  ========
edge strips   tapped rows for the channel port buffers            16.20
spine column  its cells at 52%; at 66% they spilled into the      63.07
              row channel (run R35)
die width     16.20 + 195.37 + 63.07 + 195.37 + 16.20             485.89
row channel   plain channel, a whole number of M8 pitches         8.64
              between the rows (run R34)
die height    two partitions and the channel                      272.16
============  ==================================================  ========

The die is 132,241 um2, against the goal of at most 135,000 um2. The north
pair stands 140.40 um above the die's south edge, 26 pitches of the M8 bands
and a whole number of M4 and M6 pitches, so that the top's tracks meet the
partitions' pins and both rows' supply pins meet the bands at the same phase.
The row channel outside the spine is a full placement blockage without rows,
kept for routing. The 45% partition had given a die of 437.40 x 432.00 um
(run R30).

Top pins
--------

========================  =======================================  ====  ======
pins                      edge                                     pins  layers
========================  =======================================  ====  ======
``host_in_*``             south, within the spine                  137   M5, M7
``host_out_*``            south, within the spine                  132   M5, M7
``clk``, ``rst_n``, scan  south, within the spine                  19    M5, M7
channels 0 to 3           east, south half, opposite ``u_codec0``  288   M4, M6
channels 8 to 11          east, north half, opposite ``u_codec2``  288   M4, M6
channels 4 to 7           west, south half, opposite ``u_codec1``  288   M4, M6
channels 12 to 15         west, north half, opposite ``u_codec3``  288   M4, M6
========================  =======================================  ====  ======

The 288 south pins in 30 um use every fourth M5 track and every third M7 track
on alternate pins. Signals route up to M7, and M8 and M9 are kept for power.

Power grid and IR drop
======================

The partition has M1 and M2 rails and M5 and M6 straps, with the M6 straps as
its power pins. The core's M5 straps are 0.216 um wide every 5.4 um and stop at
the SRAM grid's halo. Over the banks the SRAM grid's own M5 straps, 0.120 um
wide every 4.32 um, cross the banks' M4 supply stripes, so every bank is fed
along its whole length. The top has M1 and M2 rails in the spine and the
edge strips, and M5 and M6 straps there and in the row channel. Above them
(figures of run R37):

- M7 straps of both nets, 0.544 um wide, run over the whole die in pairs at a
  tenth of the 258.44 um between the two partition columns (25.844 um),
  midway between the columns' centre lines. Seven more, alternating VDD and VSS at 0.64 um,
  stand on each column's centre line. The sign-off drop analysis draws a
  partition's whole current from its M6 pins at that line, and on the first
  grid the nearest M7 strap was 9 to 13 um away along 0.288 um M6 pins.
- M8 bands, 1.6 um wide and 1.1 um apart, VDD and VSS alternating every
  2.7 um. The partitions' M6 pins come in VDD and VSS pairs every 10.8 um, and
  the bands are placed so that a band of each net starts 0.55 um from the
  middle of every pair, north and south row alike.
- M9 straps, 1.6 um wide and 1.05 um apart, at 5.384 um, which divides the
  column distance, so that a VDD strap lies over each column's centre line.

M8 and M9 are power-only, and each covers about 59% of the die. The rule
deck allows 2 um at most for one strap and wants 1 um between wide ones,
which sets these widths and gaps.

The supply comes in on a bump array of 16 um pads, 70 bumps in 7 rows at
40 um and 10 columns at 51.689 um (a fifth of the column distance, so that
two columns stand on the partitions' centre lines), VDD and VSS alternating
like a chessboard. Each bump feeds the M9 straps of its net under its pad.
``scripts/bump_sources.py`` writes these feed points into the top's sign-off
configuration from the routed DEF, and CI checks that they match.

The static IR drop limit is 3% per rail. Since the drops of the two levels add,
we share it out as follows:

==================  ============  =======================  =======================================
level               share         at 0.7 V (TT)            path
==================  ============  =======================  =======================================
``esc_codec``       0.75%         5.25 mV                  M6 pins down to the M1 rails
``chiffchaff_esc``  2.25%         15.75 mV                 bumps through M9 and M8 to the M6 pins
==================  ============  =======================  =======================================

The drop is analysed at the typical corner, 0.7 V, with the workload's power.
The partition's M5 straps are 0.216 um wide every 5.4 um, so that the current
of each 5.4 um band reaches an M6 pin within 5.4 um. On the 66% outline it
drops 0.64% (4.5 mV, runs R33 and R39), and the top 1.58% on VDD and 2.21% on
VSS (15.5 mV), 2.84% over both levels on VSS. These are release 1.0's figures.
With the SRAM clock gates of release 1.1 the 1.05 GHz grade drops 0.27% (VDD)
and 0.26% (VSS) in the partition and 1.16% and 1.54% at the top, 1.43% and
1.80% over both levels (R45, again in R59). The 1.2 GHz grade draws 55.73 mW a
partition at 833 ps and drops 0.33% and 0.35% in the partition and 1.36% and
1.67% at the top, 1.69% and 2.03% over both levels (R67), inside the same
shares.

The partition's path is short and dense, from its own M6 pins to the rails,
while the top carries the current of all four partitions and the spine from the
bumps. The top therefore gets three quarters of the budget.

The SRAMs are taken at 2.0 mW per 256x64 and 1.2 mW per 128x64 at full load,
17.2 mW per partition and 68.8 mW for the subsystem. The logic's power comes
from the activity of the workload run. The partition is analysed from its M6
pins and the top from the bumps.

Power
=====

Release 1.0 drew 73.6 mW per partition and 303.6 mW for the subsystem at the
workload (sign-off power at TT, ``+test=workload``, run R39). The partition's
breakdown in that run:

======================  =======  =================================================
source                  mW       what draws it
======================  =======  =================================================
SRAMs                   43.9     17.2 mW of the fixed full-load figures, 25.4 mW
                                 on the nine clock pins, 1.3 mW else
scan flops              12.9     13,228 SDFHx1, nearly all internal power on the
                                 clock pin
clock tree              8.0      804 BUFx12f and 36 BUFx16f
logic                   8.8      about 70,000 cells (R45), fill and taps aside
======================  =======  =================================================

Leakage is 1.3 mW of the whole. Each 256x64 bank's view charges the same
energy for every clock edge, whether its chip enable is up or not, so a bank
costs 2.83 mW at 1.05 GHz. The workload enables an encode bank on 9.9% of the
cycles, a decode bank on 14.9% and the table bank on 0.7%, so 22.6 of the
25.4 mW on the clock pins are spent on cycles that access nothing.

Power plan
----------

Release 1.1 recovers power at unchanged function, outline and constraints,
with a target of 58 mW per partition at the workload.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 14

   * - source
     - R39, mW
     - change
     - expected saving, mW
   * - SRAM clock pins, idle cycles
     - 22.6
     - Each SRAM is clocked through a clock gate of its own whose enable is
       the cycle's chip enable (``ram_select``), the register that already
       drives ``ce_in``. The bank sees exactly the edges it acts on, and its
       read data hold between accesses as before. The gate is the project's
       clock gate with ``scan_en`` on its test enable, like every other gate.
     - 22.5 (less the gates' own 0.1)
   * - table register files
     - 0.07
     - none: the two files (2,064 flops) have loaded through their own gate
       at page start since the first RTL
     - 0
   * - bank input registers
     - 0.74
     - not taken: gating ``ram_address`` and ``ram_write_data`` of each bank
       would put the lane requests, through the arbiter, on a new path into
       a gate that is clocked one subtree ahead of the registers
     - 0.6
   * - clock tree
     - 8.0
     - not taken: the tree's latency (250 ps) and skew (22 ps) stand in the
       frozen port budgets and the top's balance, and smaller leaf buffers
       would move both
     - 1 to 2 (estimate)

The first change alone is expected to bring the partition to about 51 mW,
inside the target, and the subsystem to about 214 mW, since the saving comes
off each of the four partitions. The other two are left for a later release. The
release run of 1.1 (R45) measured 51.24 mW per partition and 214.17 mW for
the subsystem.

Gate placement
--------------

The SRAM gates are kept off the clock tree while it is built, because the tree
builder would give them a tree of their own, clocked well before the registers.
Each gate then stands for two levels of the register tree. It hangs where the
branch to the leaf buffer nearest its SRAM's clock pin starts, one level ahead
of the registers' leaf buffers, and drives a BUFx16f of its own, which feeds
the SRAM's clock pin as the leaf-buffer copy of release 1.0 did. Gate and
buffer stand on the free row nearest the clock pin. That is the mouth of the
pin channel for the south banks. The north banks' clock pins lie at the far
end of their channels, 20 to 60 um of wire from the nearest free row, which
the buffer drives. The gate is the kit's strongest clock gate. Its enable is
``ram_select``, a register on the tree's leaves, so the enable path has the
cycle less the one level by which the gate is clocked ahead.

Budgets
=======

Ports
-----

In mode func the top ports have these external delays, on the 952 ps period
less the 30 ps setup uncertainty:

===================================  ==============  ===================
ports                                external delay  left inside the die
===================================  ==============  ===================
``host_in_*``, ``host_out_*``        475 ps          447 ps
``chan_tx{c}_*``, ``chan_rx{c}_*``   400 ps          522 ps
===================================  ==============  ===================

The host ports meet a register at the south edge, so their 447 ps cover only
the pin's buffer and wire. A channel's 522 ps are split between the top (die
pin, strip buffer and about 20 um of wire) and the partition (pin to port
register). That split, and the budgets of the partition's stream ports, are
derived in the constraints note from the floorplan estimates. They were
rebudgeted once from flat timing of the first routed assembly (run R25) and
are frozen since commit ``848fd67`` (Timing constraints, Rebudget from flat
timing).

Lane loop timing
----------------

Each stage of the loop has one 952 ps period. Less the 30 ps uncertainty,
about 70 ps of clock-to-output and setup, and 5% OCV, about 810 ps are left for
logic and wire (estimate).

=====  ===============================================================  =================
stage  work                                                             levels (estimate)
=====  ===============================================================  =================
1      row select by R[7:4], with the table registers' fan-out buffers  7
1      seven 9-bit compares with V                                      5
1      symbol encode, select B(s) and B(s+1)                            6
2      width and V - B(s) (or L + B(s)), 9 bits                         6
2      leading-zero count of the width                                  4
2      shift by z of R and V (or L), data bits in or out                4
=====  ===============================================================  =================

Stage 1 is about 18 levels and stage 2 about 14. At about 25 ps a level at SS
(estimate) that is 450 ps and 350 ps, plus the wire from the table registers,
which fan out to every lane over up to about 80 um. Stage 1 is the one to
watch, and the table register file is placed at the centroid of its lanes for
that reason.

SRAM paths
----------

The SRAM models give 218 ps from clock to read data, and 50 ps setup and hold
on the inputs. These models are typical only, so every SRAM timing figure at SS
and FF is an estimate. The 50 ps hold needs about five buffers on each SRAM
input (estimate), placed at the channel mouths.

Cell mix
--------

SLVT cells are at most 28% of the cells of each level, and LVT is not limited.


1.2 GHz grade
=============

The 1.2 GHz grade hardens the same RTL at 833 ps (SS, 0.63 V, 100 C) on the
same partition outline and die. Its constraints are derived beside the
1.05 GHz set (Timing constraints, 1.2 GHz grade), and the flow builds it with
``make GRADE=1200`` in a build folder of its own.

Timing plan
-----------

At 833 ps every register-to-register path has 119 ps less than at 952 ps. We
built both levels at the new period through placement, with scan flops, clock
gates, the OCV derates and the uncertainty in, from the present floorplans
(runs R51 and R52), and read the worst path of each class of path
(``make path-classes``, functional mode at SS). Before the tree is built the
clock is ideal and the wires are estimated from the placement.

.. list-table:: Worst setup path of each class at placement
   :header-rows: 1
   :widths: 22 9 8 9 52

   * - class
     - slack, ps
     - levels
     - wire, ps
     - worst path
   * - lane loop, stage 1
     - +43.8
     - 21
     - 12.9
     - decoder lane 6, ``step_count[0]`` to ``update_width[8]``
   * - lane loop, stage 2
     - +43.1
     - 22
     - 2.0
     - encoder lane 2, ``update_low[0]`` to ``absorbed[1][10]``
   * - SRAM read
     - +238.0
     - 3
     - 133.0
     - decode bank 3 read data to the egress FIFO
   * - SRAM address and write data
     - +509.4
     - 3
     - 31.6
     - encode bank 1 address register to the SRAM
   * - partition inputs
     - +52.9
     - 10
     - 4.7
     - ``chan_tx1_ready`` to the channel port's data register
   * - partition outputs
     - +66.8
     - 2
     - 11.6
     - a lane register to ``scan_out[0]``
   * - top, host inputs
     - +95.0
     - 5
     - 7.9
     - ``host_in_valid`` to the host input register
   * - top, host outputs
     - +141.5
     - 2
     - 2.4
     - host output register to ``host_out_data[35]``
   * - top, spine to partitions
     - +154.0
     - 2
     - 15.3
     - the reset pipe to ``u_codec3/rst_n``
   * - top, partitions to spine
     - +162.9
     - 8
     - 8.0
     - ``u_codec0/ing_ready`` to the ingress lane's credit register
   * - top, scan chains across the edges
     - +45.1
     - 3
     - 35.9
     - lockup latch to ``u_codec2/scan_in[6]``
   * - top, spine alone
     - +111.9
     - 13
     - 38.2
     - egress lane read pointer to the host output register

The lane loop's two stages are the deepest logic, 21 and 22 levels against
the 18 and 14 that the first plan estimated (Lane loop timing), and almost all
of their delay is in cells, so wire and placement move them little. The SRAM
paths keep more than 200 ps, and the ports and the spine more than 40 ps.
The top's partition paths are timed here with views of the placed partition.

The changes that close each class, in order of cost:

#. Placement and sizing. The flow's repair, which may swap any logic cell to
   SLVT, meets every class at placement with at least 43 ps. The clock tree
   then takes most of that back. The partition fell from +43.1 to +8.4 ps at
   the tree (R51), and its repair and routing ended at +13.6 ps. At the top,
   the tree put the host input registers and the lockup latches ahead of the
   named reference register (Timing constraints, Reference register) and fell
   from +45.1 to -45.8 ps, which repair, global routing and the ECO stage
   recovered to +6.1 ps (R52). No class needed more.
#. SLVT. At the end of R51 the partition has 10.4% SLVT cells against the 28%
   allowed, of which the lane loops take 7.5 points, repair and remapped cells
   without a unit 2.1 and the ports 0.7. The top has 3.7%, 2.7 points in
   repair cells and 0.7 in the host ports (``scripts/slvt_by_unit.py``).
#. Floorplan. No move is needed, so the outline of 195.37 x 131.76 um, the
   die and the pin positions of the 1.05 GHz grade stand.
#. RTL. No change is needed. The two-cycle lane loop and the spine's latency
   are as in the 1.05 GHz grade, which keeps the RTL of release 1.1.

The grade's margins are thin where the clock tree and the ports meet: the
channel inputs, which carry the top's 400 ps outside the die, the host
inputs, whose registers the top's tree clocks ahead of the reference
register, and the scan chains, which cross each partition edge in half a
cycle through a lockup latch. The flat timing of the first assembly and the
rebudget that followed it (Timing constraints, 1.2 GHz grade) are the check
on those.

At the end
----------

The frozen set was built again from the committed files, the partition in
run R58 and the top on its views in run R60, and timed flat across both levels
in run R62. The table gives each class's worst setup slack at placement in the
plan's runs (R51 and R52) and in these, and on the final layouts of these,
functional mode at SS with extracted parasitics (``make GRADE=1200
path-classes``).

.. list-table:: Worst setup slack of each class, ps
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - placed, R51 and R52
     - placed, R58 and R60
     - final, R58 and R60
     - final levels, SLVT cells
   * - lane loop, stage 1
     - +43.8
     - +45.4
     - +13.8
     - 16, 5
   * - lane loop, stage 2
     - +43.1
     - +46.5
     - +35.0
     - 20, 12
   * - SRAM read
     - +238.0
     - +240.5
     - +243.4
     - 3, 0
   * - SRAM address and write data
     - +509.4
     - +521.1
     - +333.1
     - 8, 0
   * - SRAM clock gate enables
     - not read
     - +569.9
     - +370.6
     - (``make GRADE=1200 sram-enables``)
   * - partition inputs
     - +52.9
     - +50.6
     - +8.0
     - 8, 3
   * - partition outputs
     - +66.8
     - +47.5
     - +7.7
     - 6, 0
   * - top, host inputs
     - +95.0
     - +64.4
     - +14.7
     - 9, 7
   * - top, host outputs
     - +141.5
     - +101.9
     - +68.8
     - 3, 0
   * - top, spine to partitions
     - +154.0
     - +153.1
     - +109.4
     - 2, 0
   * - top, partitions to spine
     - +162.9
     - +93.8
     - +93.9
     - 11, 2
   * - top, scan chains across the edges
     - +45.1
     - +70.7
     - +25.7
     - 2, 2
   * - top, spine alone
     - +111.9
     - +67.2
     - +66.7
     - 13, 6
   * - top, channel inputs
     - not read
     - +121.9
     - +36.1
     - 1, 1
   * - top, channel outputs
     - not read
     - +145.9
     - +111.7
     - 1, 0

The partition's ports and the lane loop's first stage bind, and the tree takes
about 30 ps from each. Nothing beyond placement, sizing and SLVT was needed:
the partition ends with 8.6% SLVT cells, 6.2 points of them in the lane loops,
2.0 in repair and remapped cells and 0.5 in the ports, and the top with 3.5%,
2.0 points in repair cells and 1.2 in the host ports (``scripts/slvt_by_unit.py``
on the final DEFs). The RTL stays release 1.1's, and the lane loop's first
stage, at +13.8 ps with 16 levels, is the margin that rests on it.

The SRAM clock gates' enables, a class of their own one cycle from their
register, keep 370.6 ps of setup at SS and 75.2 ps of hold at FF on the final
partition. In the shift mode (10 ns) the scan paths bind on hold only: flat
timing across both levels gives +10.8 ps at SS and +7.7 ps at FF in the shift
mode, the same worst hold as the functional mode, and more than 4.5 ns of
setup.

The final levels' own stage reports give +7.7 ps setup and +7.7 ps hold for
the partition (83,480 cells) and +14.7 ps and +8.8 ps for the top (42,120
cells), and flat timing +7.4 ps and +7.7 ps, with every partition port met in
all four contexts (Port budget history, 1.2 GHz grade). The sign-off figures
of the grade's release run are in the README.

Reset
=====

The top registers ``rst_n`` once at the south edge and sends one pipelined copy
to each instance, with the same number of stages for all four, so the four
partitions leave reset in the same cycle. Each partition registers ``rst_n``
at its pin and fans it out.

The host buffer and the LDPC engines keep running through our reset. The
minimum reset lengths and the rules that follow are given in the interface
specification (Clock, reset and test, and Credits). In short:

* No port accepts or offers a transfer while the logic behind it is in reset,
  and the top keeps ``host_in_ready`` low until ``host_in_credit_init`` falls.
* Every stream marks its packet or frame starts with ``_first``. After reset an
  input drops beats until a ``_first``, and an output cut by reset starts its
  next packet with ``_first``.
* After reset ingress drops SEG_WRITE packets until one with index 0, and
  returns a credit for each, so a page cut by reset is dropped whole.
* ``ing_credit_init`` (``host_in_credit_init`` at the top) is high during reset
  and until the instance is ready again. When it falls, the host sets its count
  to 4 x LANES.
* The table store keeps its contents. The flags are cleared, and the table
  registers are loaded again at the next page start.

The partition must accept transfers within 4 cycles of the end of reset. Its
input register, one fan-out stage and the registered ready take 3. The top has
12 cycles, spent on its own register, at most 3 stages to the partitions, the
partition's 4, at most 2 registers back for the credit init and the registered
``host_in_ready``, 11 in all.

Freeze
======

The RTL is frozen at commit ``0152db8``. The last change before it took the
reset and the port valids out of the channel ports' clock-gate enables, which
had missed setup by 15.7 ps in the first routed sign-off (run R11). The
partition outline was first frozen with it at the 45% outline of runs R28
and R30 (179.71 x 210.06 um, die 437.40 x 432.00 um). The revised floorplan
(Floorplan) replaced that outline with the 66% one, 195.37 x 131.76 um, and
the die followed at 485.89 x 272.16 um (runs R33 and R37). The netlist did not
change. The constraint set is frozen at commit ``848fd67``, after the
one rebudget from flat timing. Any later RTL change needs a reason from a
report, a review or a failing test, and CI proves every final netlist equal
to the RTL.

Release 1.1 moved the RTL freeze to commit ``862e4bd`` (the SRAM clock
gates), release 1.3 to commit ``b532d9d``, the table store's row parity, for
the reason given in the interface specification (Table store), and release 1.4
to commit ``e4118a4``. Release 1.4 mends two faults that failing tests showed:
ingress counts a short SEG_WRITE's slot at its last beat (``b39ac68``), and
the top's host input keeps its ready low while ``host_in_credit_init`` is high
(``e4118a4``). Both grades' constraint sets stay frozen, since no change adds
a port.

Late changes on routed layouts
==============================

A change that comes after a grade's layouts are closed, and touches only the
partition's logic, is made on the routed databases, keeping every cell and
wire that still serves. Release 1.3's row parity was made so:

* The base is the released layout of each grade, rebuilt by the flow from the
  release's commit at the same thread count.
* The ECO netlist is the base's routed netlist with the input logic of the
  changed registers copied in from a synthesis of the new RTL, up to the
  registers and ports that it reads, which keep their names
  (``scripts/eco_netlist.py``). A new register is a scan flop on the clock
  leaf and scan enable of a neighbour, stitched after it in its chain. Cells
  that then drive nothing are removed. The equivalence checker proves the ECO
  netlist equal to the new RTL.
* The routed base takes the ECO netlist in one stage
  (``flow/stages/update.tcl``): the cells that still serve keep their places
  and wires, the new ones are placed beside their loads, only the nets whose
  pins changed are routed again, and the detailed router finishes them. The
  ECO stage, fill and the final stage follow as in a full build.
  ``scripts/eco_changes.py`` counts what changed against the base.

These scripts stay in the tree, and the Makefile rules that run them are those
of commit ``d617652``. Release 1.4 changes the spine and the top's clock-tree
stage as well as the partition, so both levels of both grades were laid out
again from synthesis.

Open points
===========

* The counts, areas and densities of the first estimate above were replaced
  by those of trial synthesis (run R01), the first placement (runs R02 and
  R03) and the routed outline (runs R12 to R14).
* The crossing budget counts a lower bound of the demand (Crossing budget).
  The global route of run R33 is the check that it holds.
* SRAM timing rests on typical-only models.
* The SRAMs have no test logic of their own, and no memory BIST is planned.

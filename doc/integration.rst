=================
Integration notes
=================

Chiffchaff-ESC shapes the page data that the controller writes to TLC NAND and
removes the shaping on reads. It sits between the host buffer and the sixteen
per-channel LDPC engines, as one hardened block, ``chiffchaff_esc``, with four
``esc_codec`` partitions inside. Every port is specified in the interface
specification. These notes list what the rest of the chip must do for the
subsystem to work at its rated throughput.

Host buffer
===========

The host buffer talks to the spine through ``host_in`` and ``host_out``, both
128-bit valid/ready streams. A sender never drops ``valid`` or changes a beat
before it has moved.

* Every packet starts with a header beat, whose low half is the 64-bit header,
  and has ``_first`` on that beat and ``_last`` on its last beat.
* A page is 64 SEG_WRITE packets of one header and 16 data beats, index 0 to 63
  in order. Pages for one instance never interleave, but segment packets for
  different instances should, since one instance alone uses only about 16% of
  ``host_in``.
* At full rate both streams are 65% loaded (17 beats a segment, 64 segments
  per 1,664 cycles over the four instances).
* ``host_out`` carries SEG_READ packets and configuration responses, each a
  header beat and data beats of two 64-bit words. The header names the instance
  in bits 7:6 (SEG_READ) or 41:40 (responses).

Credits
-------

SEG_WRITE packets are sent only against credit, one count per instance.
Configuration packets need none.

=============================  ==============================================
event                          host's count for instance i
=============================  ==============================================
``host_in_credit_init`` falls  set to 4 x LANES (32 at LANES = 8)
``host_in_credit[i]`` pulse    plus one
SEG_WRITE sent to instance i   minus one
=============================  ==============================================

A host that keeps to its counts never finds ingress full for more than a few
bank cycles, and a stalled instance never blocks the others.

Restart after reset
-------------------

Our reset can come while the host buffer keeps running.

* Packets and responses in flight are lost. A SEG_READ packet on ``host_out``
  may stop without ``_last``, and the host buffer must drop it when the next
  ``_first`` comes.
* ``host_in_ready`` stays low until ``host_in_credit_init`` falls. The host may
  then keep sending the packet it was in, which is dropped up to the next
  ``_first``.
* After reset each instance drops SEG_WRITE packets until one with index 0,
  and returns a credit for each. The host resends a page cut by reset from
  segment 0, and repeats any read whose segments did not all arrive.

LDPC engines
============

Channel c is port c mod 4 of instance c / 4. Channels 0 to 3 and 8 to 11 are on
the east edge, 4 to 7 and 12 to 15 on the west, each port's pins in the order
``chan_tx0``, ``chan_rx0``, ``chan_tx1`` and so on, north to south.

* A coded frame is 4,995 words of 32 bits: three header words and the coded
  page. The engine stores all of it with the page, header included.
* Each TLC cell takes three consecutive frame bits, least significant first,
  from bit 0 of word 0. The 96 header bits fill 32 cells exactly, and every
  symbol after them fills one cell.
* On reads the engine returns the stored frame on ``chan_rx`` with the read
  command's tag in header word 0 bits 31:16. Bits 15:0 are returned as stored.
  Words 1 and 2 are ignored.
* A frame starts with ``_first`` and is exactly 4,995 words long. ``_last`` is
  sent on the last word but not checked.
* During a frame a port carries 0.75 words a cycle at LANES = 8. An engine that
  takes or delivers less stalls its instance, and only that instance.
* After our reset, ``chan_rx`` drops words until ``_first``, so a frame cut by
  reset must be sent again.

The parity stays outboard. The engine encodes the shaped frame and stores its
parity unshaped, and corrects the levels before it returns the frame.

Firmware
========

The table store is not reset and holds nothing usable after power-up.

* Firmware writes every row of a set with ROW_WRITE before the first page that
  uses it. Rows must meet the table rule of the interface specification (Table
  rule). A row that breaks it can leave segments short, which sets the
  overrun and underrun flags and loses data.
* A set that live pages on the NAND use must not be rewritten. A page read with
  a changed set decodes wrong, and the checksum mismatch only marks it.
* At most one ROW_READ or FLAG_READ may be outstanding per instance. A
  broadcast read counts as one for each of the four.
* A SEG_READ with the error bit set is bad data. FLAG_READ tells which case it
  was, and clears the flags it returns.

Clocking and reset
==================

=================  ==========================================================
item               value
=================  ==========================================================
``clk``            one clock, 1.05 GHz in function, 100 MHz in scan shift
clock pin          south edge, within the spine
host ports         475 ps input and output delay outside the block
channel ports      400 ps input and output delay outside the block
``rst_n``          active low, synchronous to ``clk``, at least 16 cycles
after reset        transfers accepted within 12 cycles of ``rst_n`` rising
=================  ==========================================================

Nothing in the block is asynchronous, so ``rst_n`` must be synchronized to
``clk`` by the chip. The port delays count from ``clk`` at our pin, so any skew
to the host buffer and to the LDPC engines is part of their share.

Scan and test mode
==================

=============  ==============================================================
port           use
=============  ==============================================================
``scan_en``    1 in shift, 0 in function and in capture
``scan_in``    8 chain inputs
``scan_out``   8 chain outputs
=============  ==============================================================

Chain k runs through the spine and then through chain k of the four
partitions, with lockup latches at the partition boundaries inside the block.
A chain is 9,091 flops long through four lockup latches (run R24), about
91 us a load at 100 MHz.
The clock gates open on ``scan_en``. Capture uses the functional timing. The
SRAMs are not in the chains and have no BIST of their own.

Power
=====

There is one supply, VDD and VSS, with no power domains and no retention. The
block's power pins are its M9 straps over the whole die, 1.6 um wide at
5.374 um, and the supply lands on 110 bumps of 16 um, VDD and VSS alternating
in 11 rows at 40 um and 10 columns at 45.144 um (plan, Power grid and IR drop). The
static IR drop budget is 3% per rail from those bumps down, 2.25% in the top
and 0.75% in the partitions, so the chip's own drop above the bumps is outside
it. The SRAMs take 2.0 mW per 256x64 and 1.2 mW per 128x64 at full load,
68.8 mW for the 36. Signals route up to M7, and M8 and M9 carry the block's
straps, so the chip routes no signals over the block.

Hand-off views
==============

``make final`` builds both levels to GDS, with the partitions merged into the
top, and ``make views`` writes the abstract and timing views of the partition
and of the top from their routed databases, one mode and corner a session.
The top's Liberty views are written with the partitions' views inside, at
SS and FF, the corners at which the top is timed.

========  ===============================  =====================================
view      levels                           where
========  ===============================  =====================================
GDS       top, with the partitions merged  ``build/chiffchaff_esc/final/``
LEF       top and partition                ``build/LEVEL/views/``
Liberty   top and partition, per mode and  ``build/LEVEL/views/``
          corner
netlist   top and partition                ``build/LEVEL/final/``
SPEF      top and partition                ``build/LEVEL/final/``
SDC       func and shift modes             ``constraints/``
========  ===============================  =====================================

The SRAM models are typical only, so every figure in the Liberty views that
depends on an SRAM path at SS or FF is an estimate. The die is 437.40 x
432.00 um and each partition 179.71 x 210.06 um (runs R28 and R30). The
partition is signed off; the top's open items are listed in the README.

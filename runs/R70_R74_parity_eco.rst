==================================================================
R70 to R74: the table-store parity change as an ECO on release 1.2
==================================================================

The row parity of release 1.3 (commit ``b532d9d``) changes three registers'
input logic and adds one flop, all inside the partition. We made it on the
routed layouts of release 1.2 at both grades, not by a new place and route.

R70: the base
=============

Release 1.2's files (commit ``7cd334f``, taken by ``git archive``) were built
at 8 threads to GDS and views at both grades, side by side, in the build
folders that the release 1.3 flow uses for its base, 21 and 22 minutes. The
results are byte for byte those of the release 1.2 builds of R59 and R67:

============================================  ==================  ==================
file                                          1.05 GHz (R59)      1.2 GHz (R67)
============================================  ==================  ==================
``esc_codec/final/esc_codec.def``             fd29a068, equal     60bfd8f0, equal
``esc_codec/final/esc_codec.gds``             9346c39f, equal     e20e6581, equal
``chiffchaff_esc/final/chiffchaff_esc.def``   f33f40ae, equal     ae01061a, equal
``chiffchaff_esc/final/chiffchaff_esc.gds``   78c5e7b0, equal     25a7b875, equal
``esc_codec/views/esc_codec_slow.lib``        669da789, equal     51e6f0ce, equal
============================================  ==================  ==================

The first eight hex digits of each SHA-256 are shown.

R71 and R72: the ECO at both grades
===================================

The ECO netlist is the released routed netlist with the input cones of
``u_table_store.ram_write_data[63]``, ``u_egress.response_word[4]`` and the new
``u_flags.flags[4]`` copied from a synthesis of the new RTL, their leaves joined
to the same registers and ports. The new flop is a scan flop on the clock and
scan enable of ``flags[3]``, stitched after it, so chain 4 has 1,657 flops and
the others 1,656. The equivalence check proved the ECO netlist equal to the
new RTL (999 of 999 compare points, ``scan_en`` held 0, 36 s).

The routed base then took the ECO netlist in stage ``12_update`` and was
routed in detail. The router placed and routed only what the new netlist
needed: of the 208 cells that the ECO netlist copies in at 1.05 GHz, 116 were
found equal to cells already there and kept, so 92 were added::

    router violations 0
    update: cells added 92, removed 0, resized 2, moved 55

==================================  ================  ================
after the update, flow report       1.05 GHz (R71)    1.2 GHz (R72)
==================================  ================  ================
setup at SS, before and after       +25.4, +25.4 ps   +7.7, +10.5 ps
hold at FF, before and after        +7.2, +7.2 ps     +7.7, +7.7 ps
cells added, removed                92, 0             92, 0
cells resized, moved                2, 55             7, 34
nets rerouted (new)                 394 (92)          354 (92)
wire left untouched                 97.31%            97.34%
cells left untouched                99.93%            99.95%
router violations                   0                 0
==================================  ================  ================

The ECO stage found its targets met and changed nothing at either grade. The
top took the new partition views; its LEF is byte for byte the released one,
its ECO stage changed nothing, and its final DEF is byte for byte the released
DEF. The routed partition netlists are equal to the RTL (equivalence check,
both grades). Scan shift passes through every chain of both levels, chain 4
of the partition with 1,657 flops.

On the 1.05 GHz partition, sign-off's layout and timing groups (everything but
the bench groups, which were being reworked) passed 23 checks, with setup
+27.5 ps, hold +7.0 ps and 51.26 mW. Its ``frozen`` check against the
released layout passed 6 of 6 (ports, pins, pin order, outline, clock tree
with the new flop excepted) and counted 92 cells added, 0 removed, 2 resized,
55 moved and 486 nets rerouted. The top has no ``frozen`` entry: sign-off
refuses a start that is the final layout itself, which the top's DEF is.

R73: the new RTL from synthesis, for comparison
===============================================

``make ECO=0 BUILD=build/full THREADS=8`` built the new RTL through the whole
1.05 GHz flow, 24 minutes:

=====================  ====================  ====================
1.05 GHz               ECO on the base       full build (R73)
=====================  ====================  ====================
partition setup, SS    +27.5 ps (sign-off)   +14.0 ps (sign-off)
partition hold, FF     +7.0 ps (sign-off)    +7.0 ps (sign-off)
partition power        51.26 mW              50.98 mW
partition cells        84,263                84,937
top setup, flow        +57.3 ps              +36.9 ps
top hold, flow         +8.0 ps               +8.8 ps
top cells              42,146                42,132
=====================  ====================  ====================

The full build places every cell anew and lands on a different, slower
placement of the same logic. The ECO keeps release 1.2's closure and adds
0.3 mW.

R74: the views check
====================

Release 1.2 listed the 1.2 GHz grade's ``check-views`` as a miss: the
partition's slow and typical views read up to 5.6 ps optimistic in setup at
``u_codec1``'s channel inputs against flat timing, with a tolerance of 5 ps.
On R70's 1.2 GHz base we measured one such path, ``chan_rx1_data[8]``, both
ways. The view's setup arc, -59.06 ps, is the data path inside the partition
(161.57 ps) less the early capture latency (241.23 ps) plus the flop's setup
(20.60 ps). Flat timing's own capture on the early clock gives -59.5 ps, so the
view is right to 0.5 ps, and the internal clock wire that we had blamed adds
the same 4 ps in both. The bracket was at fault: flat timing wrote the late
clock arrival at the partition's clock pin (183.25 ps), while the required
times in the same table come from the early capture clock (177.60 ps). The
5.65 ps between them is the top tree's early to late spread at the pin.

Flat timing now writes both arrivals and each edge's input slew, and the
check reads setup and early clock-to-output against the early arrival, late
clock-to-output against the late one, and each setup table at its own edge's
slew (commit ``bc62f86``). The views and the tolerance are unchanged. On the
1.2 GHz base every view then lies within 1.3 ps of flat timing (typical
1.3, the others 0.0), and on R71's 1.05 GHz layouts within 0.0 ps. The check's
tests show a bracket built from the late arrival failing.

Checks seen to fail
===================

* The equivalence checker, given release 1.2's routed netlist against the new
  RTL, reports NOT-EQUIVALENT (exit 1) with the difference at the table bank's
  ``wd_in[63]`` after 14 frames, so the ECO netlist's proof can fail.
* The new bench test fails on scratch copies of the RTL with the change broken:
  the write parity removed (bit 63 read back wrong, a false flag 4, both
  levels), the flag's read branch dropping bit 4 (only ``+test=parity`` fails,
  "flag reads 20 cycles after the frame returned 00000, then 00000"), and the
  flag word cut to four bits (``+test=parity`` fails, the older flags test
  passes). With the upset put into the wrong partition at the top, it fails on
  both instances.
* Mutants drawn on the new lines under other draws than sign-off's own were
  all caught, by ``+test=parity`` or by the older tests: ``flags[4]`` stuck at
  0 in ``flags | set``, ``set[4]`` stuck at 1, ``^read_data`` stuck at 1, bit 4
  of the reset constant inverted, and ``row_data_valid`` stuck at 0 in the
  check. No draw landed on the write parity or on the flag word's bit 4, which
  the scratch copies above cover. The partition's own draw passes at 26 of 30
  (control 19 of 20); four other draws (seeds 7, 12, 17 and 20) score 24 of 30,
  on survivors outside the parity logic.

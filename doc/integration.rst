=================
Integration notes
=================

Chiffchaff-ESC goes into the chip as one hardened block, ``chiffchaff_esc``,
which holds four instances of the hardened partition ``esc_codec``. These
notes give what the chip's floorplan, grid, timing and test need. The ports,
packets, frames, credits, reset and the firmware's table rules are specified
in the interface specification (Clock, reset and test, Ports of
chiffchaff_esc, Packets, Pages and segments, Configuration, Coded frame) and
are not repeated. The final layouts of both levels are those of release 1.4,
laid out from synthesis by its release runs R84 (1.05 GHz grade) and R85
(1.2 GHz grade) on the floorplan, outline, die, pin placement, grid and
constraints of the earlier releases. In both runs the partition passes every
check that applies (SIGNOFF PASS), and the top passes all but ``mutants``
(23 of 30 caught) and ``drc``, which stay open as listed limits of those
checks (SIGNOFF OPEN). Figures below that name R45 or R67 were measured on the
layouts of releases 1.1 and 1.2 and describe what the chip sees in the same
way, and release 1.4's own figures are in its section (Release 1.4).

The die is 485.892 x 272.160 um (R45) and the partition 195.372 x 131.760 um
(R45). ``u_codec0`` and ``u_codec2`` stand R0 at x = 274.482 um, ``u_codec1``
and ``u_codec3`` MY at x = 16.038 um (lower-left corners), the south pair at
y = 0 and the north pair at y = 140.400 um. The spine runs from x = 211.410 to
274.482 um between the partition columns, 16.038 um edge strips hold the
channel port buffers, and the 8.64 um row channel has no rows.

Pins
====

The partition is described in its R0 view, with the spine to the west. Its
signal pins are on M4, 84 x 24 nm at 0.096 um, since on M6 they landed beside
the supply straps out of the router's reach. They lie in the middle band
between the bank pairs' halos (y = 44.54 to 87.22 um), because the bank pairs
close M4 at the short edges beside them, and the north and south edges have
none. The placed ranges (R84):

====  ==============================  ====  ==================================
edge  pins                            bits  y, um
====  ==============================  ====  ==================================
west  ``ing_*``                       70    73.260 to 81.708
west  ``rst_n``, ``clk``              2     67.116, 68.652
west  ``scan_*``                      17    58.860 to 70.572
west  ``egr_*``                       68    44.940 to 53.196
east  ``chan_tx0_*``, ``chan_rx0_*``  72    81.900 to 85.260, 76.620 to 81.804
east  ``chan_tx1_*``, ``chan_rx1_*``  72    71.724 to 76.524, 65.964 to 71.148
east  ``chan_tx2_*``, ``chan_rx2_*``  72    60.588 to 65.868, 55.212 to 60.108
east  ``chan_tx3_*``, ``chan_rx3_*``  72    51.756 to 55.116, 44.556 to 49.836
====  ==============================  ====  ==================================

On the west edge, which faces the spine, ingress takes the north third of
the band beside the encode banks, egress the south third beside the decode
banks, and clock, reset and scan the middle. On the east edge each channel
port has its own eighth of the band in the LDPC engines' order, which the MY
instances keep from north to south. The top's pins (R84):

================================  ======  ====================  ======  ====
pins                              edge    range, um             layers  bits
================================  ======  ====================  ======  ====
``host_in_*``                     south   x 219.900 to 233.100  M5, M7  137
``clk``, ``rst_n``, ``scan_*``    south   x 233.104 to 252.780  M5, M7  19
``host_out_*``                    south   x 252.816 to 269.916  M5, M7  132
channels 0 to 3                   east    y 44.556 to 85.260    M4      288
channels 8 to 11                  east    y 184.956 to 225.660  M4      288
channels 4 to 7                   west    y 44.556 to 85.260    M4      288
channels 12 to 15                 west    y 184.956 to 225.660  M4      288
================================  ======  ====================  ======  ====

The host and test pins are on the south edge within the spine, where the
spine registers the host streams and the reset (``clk`` at x = 236.460 um,
``rst_n`` at 234.396 um). Every channel pin stands at the y of its
partition's pin, so each channel runs straight across the edge strip through
one buffer. The block's signals route up to M7 and M8 and M9 carry its
supply, so the chip routes no signal over it.

Port timing
===========

The partition's port budgets are frozen at commit ``848fd67`` (Timing
constraints, Rebudget from flat timing). Each is the delay outside the
partition in the functional mode:

==================================================================================  ====  ======  ======
ports                                                                               dir   min ps  max ps
==================================================================================  ====  ======  ======
``rst_n``, ``ing_valid``, ``ing_data``, ``ing_first``, ``ing_last``, ``egr_ready``  in    -40     155
``ing_ready``, ``egr_valid``                                                        out   18      695
``ing_credit``, ``ing_credit_init``, ``egr_data``, ``egr_first``, ``egr_last``      out   18      323
``scan_in``                                                                         in    0       573
``scan_out``                                                                        out   -30     585
``chan_tx*_ready`` and the ``chan_rx*`` inputs                                      in    -30     534
the ``chan_tx*`` outputs and ``chan_rx*_ready``                                     out   -26     594
==================================================================================  ====  ======  ======

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 4 fF. Flat
timing meets every port in all four places, worst 72.1 ps of setup and 17.8 ps
of hold (R45, Port budget history, On the final layout).

The budgets count from the mean clock arrival at the partition's registers,
not from its ``clk`` pin, so the partition's own insertion is outside them and
a top must bring ``clk`` to the pin early by that much. Our top's tree takes
each partition clock pin as a sink with its view's insertion, so it balances
the spine's registers against the partition's:

======  ======================  =========================  ======================  =================
corner  partition, mean (R45)   view tree path (R45)       spine, mean (flat R45)  at the pins (R45)
======  ======================  =========================  ======================  =================
SS      250.7 ps                212.4 to 256.6 ps          411.3 ps                131.8 to 157.9 ps
TT      184.7 ps                158.6 to 197.9 ps          not timed               not timed
FF      148.3 ps                128.4 to 166.1 ps          252.3 ps                83.0 to 102.0 ps
======  ======================  =========================  ======================  =================

The partition's mean is the ``clock_arrival`` figure of its sign-off (tree
skew 24.2 ps). The tree path is the views' rising ``min_clock_tree_path`` to
``max_clock_tree_path`` at a clock transition of 0 ps, later for slower
transitions and the falling edge. The last column is the top's own timing,
early to late. The sides line up exactly when the pin sees the spine's mean
less the partition's, 161 ps at SS and 104 ps at FF, and in R45 the partition
port registers sit 20 to 32 ps ahead of the spine registers facing them. The
top's own sign-off gives a mean arrival at its registers of 420.2 ps at SS,
318.4 ps at TT and 261.4 ps at FF, with 35.8 ps of skew (R45).

Across the boundary the skew from launching to capturing register must stay
within -235 ps (capture first) and +130 ps (capture later), the range that the
frozen budgets hold with their margins (``make check-port-clocks``). R45
measures -123.1 ps (``ing_valid`` of ``u_codec1``) to +40.1 ps (``egr_data``
of ``u_codec1``), both at SS.

The top's own budgets are in Timing constraints (Top-level budgets). They
count from the mean clock arrival at the top's registers, so the chip's skew
to the host buffer and to the LDPC engines comes out of their share.

Power
=====

The partition's supply pins are its M6 straps, 12 of VDD and 12 of VSS,
0.288 um wide, each a pin over the block's whole width. They stand in pairs
every 10.8 um, VSS at y = 5.940 + 10.8 k um and VDD at 6.324 + 10.8 k um
(k = 0 to 11, R45), over M5 straps of 0.216 um every 5.4 um. The top's grid
follows, from its power stage report (R45), with the partition columns at
x = 113.724 and 372.168 um:

==================  =====  =====  ======  =========================================================================================
straps, um          width  gap    pitch   placement, um
==================  =====  =====  ======  =========================================================================================
M7, column cluster  0.544  0.096  0.64    seven on each column centre line, VDD at 0 and +-1.28, VSS at +-0.64 and +-1.92
M7, general         0.544  0.512  25.844  VDD and VSS pairs, ten to the column distance, half a pitch off the centre lines
M8 bands            1.6    1.1    5.4     VDD and VSS every 2.7, offset 2.082, a band of each net 0.55 from every pin pair's middle
M9                  1.6    1.05   5.384   offset 0.660, VDD over each centre line, 89 VDD and 90 VSS, the block's supply pins
==================  =====  =====  ======  =========================================================================================

The M7 straps land on the partitions' M6 pins, and the cluster is there
because the sign-off drop analysis draws each partition's current from its
pins at the centre line. The M8 pitch is half the pin pair pitch, so every
pair has a band of each net beside it, VDD to the north.

The bump map of the top's sign-off configuration (from the routed DEF of
R45) has 70 bumps of 16 um in 7 rows at 40 um (y = 16.08 to 256.08 um) and 10
columns at 51.689 um (x = 10.346 to 475.546 um), a fifth of the column
distance, so two columns stand on the partition centre lines. VDD and VSS
alternate like a chessboard from VDD at the south-west, and each bump feeds
three points on every M9 strap of its net under its pad. Each partition is a
load of 51.24 mW (R45). Release 1.0's partition drew 73.6 mW (R39), and
release 1.1 takes it down by gating each SRAM's clock with the SRAM's chip
enable.

The static drop limit is 3% per rail from the bumps down, shared between the
levels because their drops add:

==================  =====  ========  ==========================================  ===============================================
level               share  at 0.7 V  path                                        measured
==================  =====  ========  ==========================================  ===============================================
``esc_codec``       0.75%  5.25 mV   M6 pins down to the M1 rails                VDD 0.269% (1.88 mV), VSS 0.261% (1.83 mV), R45
``chiffchaff_esc``  2.25%  15.75 mV  bumps through M9, M8 and M7 to the M6 pins  VDD 1.163% (8.1 mV), VSS 1.539% (10.8 mV), R45
both                3%     21 mV     bumps down to the M1 rails                  VDD 1.433%, VSS 1.800%, R45
==================  =====  ========  ==========================================  ===============================================

The drop is analysed at TT, 0.7 V, on the workload's power, and the chip's
own drop above the bumps is outside the 3%. ``make check-ir-split`` checks
each share and the sum per rail from both sign-off reports, and passes on R45.
The top's VSS drop is worst at ``u_codec1``'s centre line (x = 113.724 um), and
it is 0.71 percentage points inside its share. It grows in proportion to the
partitions' load (2.21% at release 1.0's 73.6 mW, R39). By that proportion,
an estimate and not a run, the top grid holds partitions of up to about 75 mW
each. The top's analysis takes each
partition's current at its centre line, and a model that spreads it over the
partition has not been run.

Scan
====

=================================  ======  ==========================================  ===
part of a chain                    chains  flops a chain                               run
=================================  ======  ==========================================  ===
``esc_codec``                      8       1,656 (13,248 in all)                       R45
spine of ``chiffchaff_esc``        8       2,467, chain 7 2,468 (19,737 in all)        R45
whole chain of ``chiffchaff_esc``  8       9,091, chain 7 9,092, and 4 lockup latches  R45
=================================  ======  ==========================================  ===

Chain k runs from ``scan_in[k]`` through the spine's flops and chain k of
``u_codec0`` to ``u_codec3`` in turn to ``scan_out[k]``, entering each
partition through a lockup latch in the spine (32 in all, no extra shift
cycle). At 100 MHz a load takes 9,092 cycles, 90.9 us (R45). Capture runs at
the functional timing. ``scan_en`` has no arc in any view, since both modes
hold it by case analysis, so it must settle before the next clock edge. The
SRAMs are on no chain and have no BIST, and the shift simulation of the
routed netlists is zero-delay.

Reset and credits
=================

Reset, its length, the ports' behaviour around it and the restart of the
host's credit counts are given in the interface specification (Clock, reset
and test, and Pages and segments, Credits). The chip must also drive
``rst_n`` from a register on its own ``clk`` tree within the host budget of
475 ps, since nothing in the block is asynchronous.

What the views leave out
========================

The LEF comes from ``write_abstract_lef -bloat_occupied_layers`` on the routed
partition (R45). One obstruction covers the whole outline on M1 to M6 and on
the LVT, RVT and SLVT implant layers, and only the pins are open (445 signal
pins on M4, 24 supply straps on M6). The LEF has no antenna figures, so a
chip antenna check sees neither the gate area behind a pin nor the
partition's diodes. It has no SYMMETRY statement, so a tool that honours one
may refuse the MY instances.

The Liberty views are extracted models of the ports, written from the final
SPEF (R45). They hold setup and hold checks at the inputs, early and late
clock-to-output arcs at the outputs, and at ``clk`` the minimum period
(875 ps at SS, 624 ps at TT, 487 ps at FF), the pulse width and the tree
paths above. ``scan_en`` and the unread ``chan_rx*_last`` have no arc.

* Paths inside the partition are not in them (its own sign-off and flat
  timing time those), nor is any noise or crosstalk data.
* There is no power. VDD and VSS are supply pins, but no internal or leakage
  power is given and no signal pin names a supply, so the partition's
  51.24 mW (R45) enters the top's drop analysis as a fixed load.
* The area, 17,588 um2 (R45), is that of the cells and SRAMs, not the
  outline's 25,742 um2. Input drives and derates are left out for the top to
  apply.

The GDS carries each partition's nine SRAMs as empty cells, because the kit
has no layout of them, so the chip's DRC and LVS must take them as black
boxes. The top's own DRC check finds 4,422 M4.W.3 markers, every one inside
one of the 36 SRAM footprints (R45, ``scripts/drc_in_macros.py``), a listed
limit of the check.

Estimates
=========

The kit has one typical Liberty view for each SRAM, which every corner reads,
and the constraints derate its delays by 10% instead of 5%. These figures are
therefore estimates:

* Every slack at SS and FF of a path that starts or ends at an SRAM, in the
  partition's sign-off (R45) and in flat timing (R45).
* Every arc and check of the partition's views that an SRAM path sets (R45).
* The SRAMs' share of the power, 21.25 of the partition's 51.24 mW (R45),
  4.05 mW from their Liberty behind the clock gates and 17.20 mW from the
  requirement's 2.0 mW per ``fakeram_256x64`` and 1.2 mW per
  ``fakeram7_128x64`` at full load. The partition's drop (R45), the top's load
  of 51.24 mW per partition and the top's drop rest on it.

Hand-off views
==============

``make views`` builds the hand-off set of both levels from their final
databases. The file sizes are in the release section of the README.

=============  ===========================================  =========================================
view           levels, modes and corners                    in ``build/LEVEL/views/``
=============  ===========================================  =========================================
GDS            both, the top with the partitions merged     ``LEVEL.gds``
LEF            both                                         ``LEVEL.lef``
Liberty        both, func at SS, TT and FF, shift at SS     ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
               and FF                                       ``LEVEL_shift_fast.lib`` and so on
netlist        both                                         ``LEVEL.v``
SPEF           both, one per extraction corner              ``LEVEL.spef``
SDC, frozen    both, func and shift                         ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
SDC, resolved  both, one for each Liberty view              ``LEVEL_func_slow_resolved.sdc``,
                                                            ``LEVEL_shift_fast_resolved.sdc`` and so on
=============  ===========================================  =========================================

The kit's extraction rules have one corner, so one SPEF serves every timing
corner. GDS, netlist and SPEF link to the final stage's files, the frozen SDC
files copy the constraints of ``constraints/``, and each Liberty view lies
beside the SDC that it was written with (``LEVEL_slow.sdc`` and so on, without
the drives and derates). Neither level has a typical view of the shift mode.
The top's typical view is written like the others, in a session of its own
from the routed top with the TT cell libraries and the partition's typical
view.

The frozen SDC source the sign-off's SDC procedures and take their reference
pin, the register clock pin nearest the mean clock arrival, from the routed
layout that is loaded, so only the sign-off and our own flow can read them.
The resolved SDC hold the same constraints with the reference pin and the port
lists written out, and they propagate the clock as the frozen SDC do on a built
tree. ``flow/resolve_sdc.tcl`` writes them from the frozen SDC on the final
database and its SPEF, one mode and corner a session. The register nearest the
mean is another one at each corner, so there is one resolved file for each mode
and corner. Both modes name the same pin at a corner (final layouts of R45):

======  =========================================================================  =============================================================
corner  ``esc_codec``                                                              ``chiffchaff_esc``
======  =========================================================================  =============================================================
SS      ``u_decoder.gen_lane[5].u_lane.g_segment[1].pending_q[39]$_DFFE_PP_/CLK``  ``g_lane[0].u_egress.g_entry[0].entry_data[12]$_DFF_P_/CLK``
TT      ``u_decoder.gen_lane[1].u_lane.g_segment[0].word_q[34]$_SDFFE_PP0P_/CLK``  ``g_lane[1].u_egress.in_packet$_DFFE_PP_/CLK``
FF      ``u_decoder.gen_lane[0].u_lane.drain_data_q[0][14]$_DFFE_PP_/CLK``         ``g_lane[0].u_egress.g_entry[15].entry_data[98]$_DFF_P_/CLK``
======  =========================================================================  =============================================================

The chip's timer reads, for each corner that it times, the resolved SDC of that
mode and corner with the Liberty views of the same corner, the netlists and the
SPEF. Another timer can find another register near the mean in the frozen
files, so the resolved files are the constraints to hand on.
``make check-resolved-sdc`` times each level's final layout with the frozen and
with the resolved SDC, one mode and corner a session as the sign-off does, and
requires every endpoint's worst setup and hold slack, every port delay with
its reference pin, and every other constraint as the timer holds it to agree
within 0.01 ps. ``make check-resolved-sdc-selftest`` shows the check failing
on a copy with one budget moved by 1 ps.

1.2 GHz grade
=============

The 1.2 GHz grade is a hand-off set of its own, in ``build/g1200/LEVEL/views``
(``make GRADE=1200 views``). A chip takes one grade's set whole: its Liberty
views hold its delays, its SDC its budgets. What differs from the 1.05 GHz
grade above (final layouts of R58 and R60, and their release run R67):

Pins. The partition has the same pins in the same bands, edges and layers. The
pin stage places them from the grade's netlist, so their order within a band
differs, by up to 9.9 um from the 1.05 GHz grade's; the top's channel pins
follow. The die and the partition outline are the 1.05 GHz grade's.

Port timing. The partition's budgets at 833 ps, frozen at commit ``8ac8232``
(Timing constraints, 1.2 GHz grade), count from one named register, the same
in every mode, corner and timer, ``u_decoder.gen_lane[2].u_lane.drain_data_q[0][14]$_DFFE_PP_/CLK``
(the top's is ``g_lane[1].u_egress.in_packet$_DFFE_PP_/CLK``):

==================================================================================  ====  ======  ======
ports                                                                               dir   min ps  max ps
==================================================================================  ====  ======  ======
``rst_n``, ``ing_valid``, ``ing_data``, ``ing_first``, ``ing_last``, ``egr_ready``  in    34      219
``ing_ready``, ``egr_valid``                                                        out   -35     451
``ing_credit``, ``ing_credit_init``, ``egr_data``, ``egr_first``, ``egr_last``      out   -73     136
``scan_in``                                                                         in    0       614
``scan_out``                                                                        out   -48     509
``chan_tx*_ready`` and the ``chan_rx*`` inputs                                      in    -11     488
the ``chan_tx*`` outputs and ``chan_rx*_ready``                                     out   -37     456
==================================================================================  ====  ======  ======

The named registers lie within 3.1 ps of their level's mean clock arrival at
SS, TT and FF, and the sign-off configuration of the grade's partition holds
each budget 5 ps wider than the SDC to cover that. The resolved SDC therefore
name the same register at every corner. Flat timing meets every port in all
four places, worst 7 ps of setup (``scan_in`` of ``u_codec2``) and 29 ps of
hold (Port budget history, 1.2 GHz grade). The boundary skew ran from -123.3
to +48.1 ps, inside the -130 to +60 ps that the grade's budgets hold.

Clocks. The partition's mean clock arrival is 266.0, 198.2 and 160.6 ps at SS,
TT and FF, the top's 465.8, 351.8 and 288.4 ps.

Power. Each partition draws 55.73 mW at the workload at 833 ps, and the top
takes that figure for its drop analysis; the subsystem draws 233.57 mW. The
static drop is 0.33% (VDD) and 0.35% (VSS) in the partition and 1.36% and
1.67% at the top, 1.69% and 2.03% over both levels, from the same bump map.

Release 1.2 called the partition's slow and typical Liberty views up to 5.6 ps
optimistic in setup at some channel inputs against flat timing. That came
from flat timing's bracket, which read setup at the late clock arrival; the
views of both releases lie within 1.3 ps of the bracket as it is now taken
(Release 1.3).

Release 1.3
===========

Release 1.3 adds row parity to the table store (interface specification,
Table store and Flags) and was made as an ECO on the routed layouts of
release 1.2 at both grades. For the chip:

* Ports, pins, outlines, dies, modes, clocks and memories are unchanged. The
  partition's LEF is byte for byte release 1.2's, and so are the top's DEF and
  its own cells. The top's GDS merges the changed partition.
* The flag word gains bit 4, ``table_parity``. Firmware that reads the flags
  should treat it as a request to write the set's rows again.
* ROW_READ returns bit 63 as the parity of bits 62:0, whatever bit 63 the host
  wrote. The frame checksum is taken over the stored words, so in a set with
  an odd number of rows whose bits 62:0 have odd parity it differs by 0x80
  from release 1.2's. Of the model's default sets, sets 0, 2 and 7 change
  (0x96 to 0x16, 0x18 to 0x98 and 0x2e to 0xae). A page written by a release
  1.2 part in such a set reads back on a release 1.3 part with
  ``dec_checksum`` set and its data intact. Firmware that sends bit 63 as the
  parity of bits 62:0 gets the same words and checksums from both releases.
* Scan shift and capture write the table store (Clock, reset and test). After
  a scan test ``rst_n`` is held low for its minimum length, then every row is
  written again and the flags read once.
* Partition chain 4 has 1,657 flops and the others 1,656, and chain 4 of the
  partition now inverts. At the top, chain 4 has 9,095 flops, inverting as
  before, and is the longest, so a load takes 9,095 cycles, 90.95 us
  at 100 MHz. The tester's chain definitions come from the new chain lists
  (``build/LEVEL/scan_chains.txt``).
* Figures of the release runs, partition and top: at 1.05 GHz (R75, R77)
  setup +27.5 and +53.7 ps, hold +7.0 and +7.9 ps, 51.26 and 214.17 mW; at
  1.2 GHz (R78) +11.6 and +13.9 ps, +7.5 and +8.6 ps, 55.75 and 233.57 mW.
  Flat timing meets every port in all four contexts at both grades, worst
  +72.0 ps at 1.05 GHz and +7.5 ps at 1.2 GHz (``scan_in`` of ``u_codec3``
  and ``u_codec2``).
* The 1.2 GHz grade's views now lie within 1.3 ps of flat timing, and the
  note above on their optimism at the channel inputs no longer holds: it came
  from flat timing's bracket, not from the views (R74).
* The Liberty views, SPEF, netlists and resolved SDC are written anew from the
  changed partition. The resolved SDC may name other reference registers
  than release 1.2's, since the mean clock arrival moved by a fraction of a
  picosecond.

Release 1.4
===========

Release 1.4 mends a hang on short SEG_WRITEs and the credit restart at the
top, and lays both levels of both grades out again from synthesis. For the
chip:

* Ports, outlines, dies, modes, clocks, memories and constraints are
  unchanged. Pins lie in the same bands. The ranges of the partition's west
  and east pin groups moved by up to 3.5 um from release 1.1's, and those of
  the top's south edge by up to 1.4 um (Pins gives R84's). The LEF, Liberty,
  netlists, SPEF and resolved SDC of both levels are new.
* ``host_in_ready`` stays low until ``host_in_credit_init`` falls, for every
  packet type. A configuration packet offered during that window now waits
  for it, at most until E+8 (E the first edge that samples ``rst_n`` high).
* A SEG_WRITE of the wrong length now spoils only its own segment, whatever
  its length, and the credits come back as for a full one.
* Scan chains are stitched anew. Partition chain 7 has 1,657 flops and the
  others 1,656; at the top chain 7 has 9,096 flops and the others 9,091, so a
  load takes 9,096 cycles, 90.96 us at 100 MHz. The tester's chain
  definitions come from the new chain lists (``build/LEVEL/scan_chains.txt``).
* Figures at 1.05 GHz (R84), partition and top: setup +26.2 and +34.9 ps,
  hold +7.8 and +8.3 ps, 50.83 and 212.73 mW; clock latency 248 and 421 ps
  at SS; static drop 0.31% and 0.32% (VDD, VSS) in the partition, 1.43% and
  1.84% over both levels. Flat timing meets every port in all four contexts,
  worst +69.5 ps (``scan_in`` of ``u_codec2``), hold at least +22.2 ps.
* Figures at 1.2 GHz (R87), partition and top: setup +19.7 and +15.1 ps,
  hold +5.9 and +7.7 ps, 55.95 and 234.33 mW; clock latency 270 and 415 ps at
  SS; static drop 0.36% and 0.31% in the partition, 1.57% and 1.99% over both
  levels. Flat timing meets every port in all four contexts, worst +30.2 ps
  (``scan_in`` of ``u_codec2``), hold at least +31.1 ps. The top's named
  reference register lies +1.4, +4.0 and +4.7 ps from the mean clock arrival
  at SS, TT and FF, after the ECO stage moved it to another leaf of its tree.

=========================================
R34 to R36: the top on the 66% partition
=========================================

The top was built again around the R33 partition. Its floorplan, grid, pins
and bump map are derived from the placed partitions, so the first tries ran
the unchanged scripts and each failure pointed at one cause.

R34 stopped in the power stage, at the grid check of ``power.tcl``: the M8
band at 7.48 um beside a partition pin pair carried no strap where VDD was
expected.

With the 11.88 um row channel the north pair stood 143.64 um above the south
pair, 26.6 M8 pitches of 5.4 um, so the M8 bands met the two rows' supply pin
pairs at different phases and the grid's phase, set between them, served
neither. The north pair now stands a whole number of M8 pitches above the
south pair, which makes the row channel 8.64 um (32 rows).

R35 then placed and routed globally, but overflowed by 190,227 tracks, all of
it horizontal and along the row channel (y = 120 to 140 um, over the die's
whole width). The router counted 18% of the die above what detailed routing
can fill, up to 354%, and stopped the stage.

The spine had been sized at 66% like the partition: 49.68 um wide on a die
272 um high. After the tree, repair added 40% more cells (33,480 to 47,219),
setup stayed at -99.8 ps behind chains of a dozen buffers, and the spine's
cells spread into the row channel's rows along its whole length. The spine is
now sized at 52% (63.07 um), and the row channel is a full placement blockage
without rows, kept for routing alone. R36 then routed with no overflow and no
router violation, setup +57.7 ps and hold +8.4 ps at the end of the flow.

Flat timing of R36 failed hold at FF on five channel inputs of ``u_codec0``
(worst -1.7 ps, ``chan_rx1_data[27]`` into
``gen_rx_port[1].u_port.spare_data[27]``), where the top's own timing with
the partition's views read +55.7 ps on the same path. The fast view's hold arc
was 11 to 19 ps (rise and fall at the smallest slew and load) where the flat
path asked for about 81 ps. The view session had
extracted the routed partition again, and that extraction's annotation left
the clock latencies at FF about 35% short (92 ps to that register, against
140 ps from the SPEF that the final stage writes). The final stage already
read its SPEF back for the same reason. A first guess, a hold margin of 14 ps
at the top, left the flat miss at -2.1 ps and was dropped. The views are now
written from the final SPEF:

===================================  ========================  ===================
view                                 extracted in the session  final SPEF
===================================  ========================  ===================
fast, shortest clock tree path       76.5 ps                   122.4 ps
slow, longest clock tree path        173.9 ps                  248.8 ps
fast, hold at ``chan_rx1_data[27]``  10.8 ps (fall 19.1)       55.8 ps (fall 64.5)
===================================  ========================  ===================

=====  ================================  ============  ==========  ========  ========
run    change                            stage         overflow    WNS ps    hold ps
=====  ================================  ============  ==========  ========  ========
R34    unchanged scripts                 power         n/a         n/a       n/a
R35    north pair on the M8 phase        global route  190,227     -99.8     +20.2
R36    spine at 52%, row channel closed  GDS           0           +57.7     +8.4
=====  ================================  ============  ==========  ========  ========

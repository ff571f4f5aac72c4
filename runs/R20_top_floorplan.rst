======================================
R20: the top around the tall partition
======================================

The top was floorplanned again around the routed partition of R10
(179.66 x 208.98 um, taller than wide). The outline follows from the
partition's LEF: two partitions high with the 11.88 um row channel between,
and across the west strip, two partitions, the spine and the east strip.

The first attempt kept the spine at the width that its own cells give beside
the taller partitions (8,920 um2 of cells at 66% of 430 um, 31 um), raised to
a 40 um minimum. Placement met timing with ideal clocks (+106.6 ps at SS), but
global route did not close::

    GRT-9038  Overflow: 10447 tracks on 9279 gcell edges, 1332 edges short of tracks.
    GRT-1285  1121 nets must cross the edge of the area from (194.9, 0.0) to (236.0, 429.8) um,
              but at these settings the router counts 909 tracks across it
    GRT-9011  Tightest area (237.1, 213.2) (239.4, 215.5) um: 150% of what detailed routing can fill

The crowded gcells sat at the mouths of the row channel beside the spine.
The channel has rows for the repair buffers, and global placement had spread
2,045 spine cells (613 um2, FIFO entries and the host output merge) into it,
east and west of the spine. Every net from those cells back to the spine
crosses the spine's edge in the 12 um of the channel, since the partitions
close M2 to M6 elsewhere.

Two changes followed:

* Soft placement blockages cover the row channel outside the spine, so global
  placement keeps the spine's logic in the spine while repair may still
  place buffers there.
* The spine is at least 46 um wide (the plan's figure for the spine sized
  like a partition). At 40 um the spine held 51% of its area in cells after
  placement and 61% after hold repair, before the spill was taken back.

With the blockages, 25 cells stand in the channel after placement (all
buffers), and the router's worst spot on the same layout moved to the
spine's east edge with 45 gcell edges over the adjusted capacity and none
over the real one (R21 has the figures).

=========================  ==================  ==================
figure                     spine 40 um         spine 46 um, blocked
=========================  ==================  ==================
core                       431.30 x 429.84 um  437.29 x 429.84 um
spine cells in the channel 2,045 (613 um2)     25 (8.7 um2)
func WNS at SS, placed     +106.6 ps           +85.2 ps
global route overflow      10,447 tracks       45 (adjusted), none raw
=========================  ==================  ==================

Both runs used the views of the R10 partition and the scan chains of R21's
first attempt; the 40 um run reached global route only because the hold
repair was given 40% of the cells. Detailed routing was not run on either.

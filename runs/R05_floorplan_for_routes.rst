===================================
R05 to R08: a floorplan for routing
===================================

Four global routes of the partition judged the floorplan, each from the
floorplan stage on.

* R05: target 52% at an aspect of 1.3 (205 x 158 um). Overflow fell to 92,084
  tracks (63% of the tracks in use), but the router warned that 4,093 nets
  had to leave the west half, over 3,110 tracks.
* R06: the same area at an aspect of 1.0 (180 x 180 um), with the route
  adjustment at 0.20. Overflow fell to 23,970, all of it in a column from
  x = 70 to 90 um over the whole height: the east end of the bank rows, with
  the table bank between them.
* R07: the table bank moved from the middle band to the east end of the north
  bank row, behind its own pin channel. Overflow stayed at 24,483: the
  crossing grew to 5,621 nets over 5,040 tracks, because the freed band took
  lane cells.
* R08: routability-driven placement at a density of 0.58. Overflow rose to
  26,680 and setup fell to -51.8 ps, so it was dropped.

The overflow map of R06, in tracks a 10 um tile, showed where the wires went::

     x (um)    50   60    70    80    90  100
     y 120      4  119  1252  1231   153    0
     y  60      0  110   696   540     1    0

Every bus between the west half (banks, ingress, egress, the table store) and
the lanes crosses the line at the bank rows' east end, and the rows block M1
to M4, so the middle band's height sets the crossing. R09 made the core taller
rather than wider.

=========  ===========  =======  ========  ==========  =========
run        core um      WNS ps   hold ps   overflow    area um2
=========  ===========  =======  ========  ==========  =========
R04        195 x 131    -36.6    +3.3      151,030     25,524
R05        205 x 158    -18.0    +8.0      92,084      32,459
R06        180 x 180    -20.3    +8.0      23,970      32,452
R07        180 x 180    -31.0    +6.7      24,483      32,452
R08        180 x 180    -51.8    +8.1      26,680      32,452
=========  ===========  =======  ========  ==========  =========

WNS and hold are after hold repair, at SS and over all scenes.

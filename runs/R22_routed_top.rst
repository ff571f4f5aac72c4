===================
R22: the routed top
===================

The top was built from its floorplan against the first routed partition of
the taller outline (179.71 x 210.06 um), with its views written from that
database one mode and corner a session. Hold repair ran with a 5 ps margin
and up to 40% of the cells as buffers, the settings left from R21. The outline is 437.40 x 432.00 um:
two partitions high with an 11.88 um row channel, and a 46.01 um spine.

Two faults stopped detailed routing before it closed, and both were fixed in
the floorplan scripts:

* The north pair stood at y = 221.94 um, which is not a whole number of M4
  pitches, so every pin of u_codec2 and u_codec3 lay between the top's M4
  tracks::

      [ERROR DRT-0073] No access point for u_codec2/scan_out[0] (esc_codec). 890 pins have none

  The north pair now stands a whole number of pitches of the partition's pin
  layer above the die's south edge (y = 221.904 um), 0.036 um below the north
  edge.

* The host and test pins are placed before the grid, and the spine's M5 and M7
  straps run to the south edge. With pins on every track, six of them stood
  beside a VSS strap, and the router left 26 violations there (metal and cut
  spacing, end of line, five shorts). After the grid is built, every south pin
  within a track of a strap of its layer now moves along the edge to the
  nearest free track (46 pins on this layout).

At SS the tree reaches the earliest partition clock pin at 197 ps and the
latest spine register at 503 ps. With the partitions' own tree added from
their views, the earliest partition register sees 359 ps. The spread of
144 ps across the boundary is what repair had to cover, and timed with the extracted top and the views, the boundary paths
have room at every corner:

===============================  ==========  ==========
worst boundary path              setup (SS)  hold (FF)
===============================  ==========  ==========
into a partition                 +94.8 ps    +19.3 ps
out of a partition (egr ports)   +327.3 ps   +17.4 ps
===============================  ==========  ==========

Global route closed with 61 gcell edges over the adjusted capacity and none
over the real one, and detailed routing took under a minute on four threads::

    [INFO DRT-0199]   Number of violations = 0.

=============================  =================
figure                         R22 (extracted)
=============================  =================
core                           437.40 x 432.00 um
cells                          46,142 (SLVT 3.1%)
hold buffers                   2,671 + 2,066 at global route
func WNS at SS                 +71.0 ps
func TNS at SS                 0
hold (worst scene, FF)         +4.0 ps
router violations              0
=============================  =================

Sign-off between layouts (slack, electrical, clocks) passed on this layout
with +90.6 ps of setup and +3.0 ps of hold at FF, timed with the partitions'
views as given, not flat. The GDS merge of this layout did not end (R23).
Flat timing across both levels was not run.

=========================================
R23: the top on the second tall partition
=========================================

The top was built again from its floorplan against the second routed
partition of the taller outline (same size, 179.71 x 210.06 um), with one
make call that writes the views from the routed partition and then runs every
stage of the top. Hold repair is back at the partition's settings (8 ps
margin, at most 12% of the cells), which the scan chains of R21 leave room
for: it took 2,859 buffers.

The GDS merge of R22 had not ended after 40 minutes. The stream script
replaced each instance of a copied partition cell by the top's own copy while
reading cell boxes in the same loop, and each change made the next box read
update the whole layout. The matches are now found once a cell, and the
instances are changed after that in one batch. The merge of four partitions
then took five and a half minutes::

    [INFO] wrote build/chiffchaff_esc/final/chiffchaff_esc.gds with 1006 cells

At SS the earliest partition clock pin sees 187 ps and, with the partition's
own tree from its views, its earliest register 329 ps, against 467 ps for the
latest spine register. The boundary paths, timed with the extracted top and
the views:

=================================  ==========  ==========
worst boundary path                setup (SS)  hold (FF)
=================================  ==========  ==========
into a partition                   +47.3 ps    +32.3 ps
out of a partition (egr ports)     +248.5 ps   +19.1 ps
=================================  ==========  ==========

=============================  ===================  ===================
figure                         R22 (first)          R23 (second)
=============================  ===================  ===================
core                           437.40 x 432.00 um   437.40 x 432.00 um
cells                          46,142               44,729
hold buffers                   2,671 + 2,066        2,859 + 651
global route overflow          61 (adjusted)        62 (adjusted), none raw
router violations              0                    0
func WNS at SS, extracted      +71.0 ps             +34.6 ps
hold at FF, extracted          +4.0 ps              +8.2 ps
GDS merge                      killed at 40 min     5.5 min
=============================  ===================  ===================

Sign-off between layouts (slack, electrical, clocks, macros, placement, grid,
routing) on this layout::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row chiffchaff_esc:routing: remove the row
    figures: setup_slack_ns=0.040698 hold_slack_ns=0.007789 router_violations=0

Setup read +40.7 ps and hold +7.8 ps, timed with the partitions' views as
given, not flat. The routing check itself passed; it fails only because the
pending list still names the top's routing as open. Not run: the whole
sign-off (DRC, LVS, IR drop, power, function and logic checks) and flat
timing across both levels.

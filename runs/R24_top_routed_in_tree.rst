======================================
R24: the top from the project's tree
======================================

R24 is the top of R23, built again from its floorplan with the flow of the
project's tree, on the partition of R14 (the views written again from it).
Against R23 it adds the scan enable's tree repair in the global-route stage
and the router's own violation count. The run took 13 minutes on eight
threads, the GDS merge of the four partitions included::

    scan enable tree: 96 cells raised to x4
    router violations 0
    GRT-9010  78 gcell edges exceed the adjusted capacity by 78 tracks; all have free tracks.

Timed with the extracted top and the partition views:

=====================  ==========  ==========
figure                 R23         R24
=====================  ==========  ==========
func WNS at SS         +34.6 ps    +36.6 ps
hold at FF             +8.2 ps     +7.8 ps
cells                  44,729      44,729
SLVT share             n/a         4.5%
router violations      0           0
=====================  ==========  ==========

The routed top's scan chains (8 of 9,091 flops through 4 lockup latches each)
shift in simulation, and its control outputs are at their reset levels at the
end of the minimum reset and stay known after it.

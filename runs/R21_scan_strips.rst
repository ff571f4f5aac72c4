=======================================
R21: scan strips and hold at the spine
=======================================

After the tree, hold repair at the top stopped twice at its buffer limit::

    RSZ-0046  Found 15415 endpoints with hold violations.
    RSZ-0032  Inserted 6123 hold buffers.
    RSZ-0060  Max buffer count reached.

With the limit raised to 40% of the cells it took 18,363 buffers on the 40 um
spine and ran out again at 20,465 on the 46 um spine. Nearly all of the
failing endpoints were scan inputs (SI) of the spine's FIFO flops, which are
timed in both modes, with launch and capture on different clock-gate
branches::

    g_lane[0].u_egress.g_entry[2].entry_data[60]/CLK   228.9 ps (FF)
      -> QN -> g_lane[1].u_ingress.g_entry[3].entry_data[80]/SI   arrival 257.6
    g_lane[1].u_ingress.g_entry[3].entry_data[80]/CLK  280.5 ps    slack -26.5

The chains are cut into bands, and each band into strips of about 5 um that
are walked east and west in turn. The strip count was computed from the
band's height in database units against a strip height in microns, so a band
of 54 um was cut into about 10,800 strips of one flop or none. The chains
then ran in y order alone, zigzagging across the spine at nearly every flop:
17,735 of the 19,729 steps changed clock net.

The strip count now uses the band's height in microns. At the top, the flops
of one clock net also run together within a strip, in the order of their
mean x (``scan_clock_groups``), since the FIFO entries of different lanes
interleave in the spine. The steps between clock nets fell to 1,982.

===============================  ===============  ===============
figure (46 um spine, R10 views)  before           after
===============================  ===============  ===============
steps between clock nets         17,735           1,982
hold endpoints before repair     13,560           (not counted)
hold buffers                     20,465 (limit)   about 2,400
func WNS at SS after hold        n/a              +3.1 ps
func WNS at SS, global route     n/a              +38.6 ps
hold at FF, global route         n/a              +8.0 ps
global route overflow            n/a              45 (adjusted), none raw
===============================  ===============  ===============

The strip fix is in the scan script that both levels share. The partition
of R10 and its views were built before it, so its own chains are still in
y order, and its next run will stitch them differently.

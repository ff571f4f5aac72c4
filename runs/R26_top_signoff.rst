================================
R26: first sign-off of the top
================================

R26 ran the whole sign-off of the top (``signoff run
signoff/chiffchaff_esc.toml --out build/signoff/chiffchaff_esc -j 8
--record``, 55 minutes, from a checkout of commit ``bdff50b``) on the layout of
R24, with the partition as a macro from its views and GDS. Timing, clocks,
electrical, grid, LVS and the bench passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 38 s
    FAIL  structure    5 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  crossings    2 of 2 items passed, 175 s
    PASS  placement    4 of 4 items passed, 393 s
    PASS  grid         7 of 7 items passed, 498 s
    PASS  parasitics   3 of 3 items passed, 753 s
    PASS  electrical   13 of 13 items passed, 757 s
    PASS  corners      11 of 11 items passed, 772 s
    PASS  slack        36 of 36 items passed, 776 s
    PASS  macros       7 of 7 items passed, 814 s
    FAIL  equiv        5 of 6 items passed, 870 s
    PASS  gatesim      20 of 20 items passed, 970 s
    PASS  power        3 of 3 items passed, 1066 s
    FAIL  rtl          4 of 6 items passed, 1113 s
    PASS  lvs          7 of 7 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  exceptions   3 of 3 items passed, 1606 s
    PASS  constrained  19 of 19 items passed, 1607 s
    PASS  clocks       10 of 10 items passed, 1607 s
    PASS  sdc          20 of 20 items passed, 1609 s
    PASS  routing      6 of 6 items passed, 1772 s
    OPEN  mutants      1 of 2 items passed, 1874 s
    FAIL  drc          3 of 4 items passed, 3137 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL chiffchaff_esc (not signed off): 23 passed; failed: equiv, rtl, structure, drc, levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The failures and what followed:

* ``structure``: the 32 lockup latches of the scan chains were not listed.
  They are now allowed latches.
* ``equiv`` and ``rtl``: 32 partition inputs differ from the RTL, the
  ``scan_in`` pins that the chain stitcher feeds from the top's chains where
  the RTL ties them to 0. ``[[inserted]]`` takes only the top's own ports, so
  they are listed as a limit of the check. The project's equivalence run ties
  them back to 0 and proves the routed top equal to the RTL (2,034 compare
  points), and the scan shift test checks the chains.
* ``drc``: 4,003 markers of M4.W.3, all inside the SRAM footprints of the
  four partitions (``scripts/drc_in_macros.py``). The partition's SRAM grid
  lands vias on the SRAMs' M4 supply bars, and the kit's SRAMs have no
  layout, so the via's M4 stands alone. The partition's own run takes the
  SRAMs as black boxes and passed. Listed as a limit of the check.
* ``levels``: no partition run had judged the partition's GDS, which was
  streamed again after R14 (the stream now writes no dates).
* ``mutants``: 23 of 30, the listed open item.

The run counted the partitions' power as 0, because no partition run had
judged their GDS, so its IR drop of 1.82% (12.7 mV) at the top carried the
spine's 9.9 mW alone. The configuration now gives each partition its own
run's 74.6 mW. A run of ``structure``, ``power`` and ``ir`` alone then passed
structure and failed the drop::

    PASS  structure    7 of 7 items passed
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 10.467 % (at most 2.25), 73.3 mV at u_codec1 (105.84, 103.524)
        fail drop/VSS: 10.748 % (at most 2.25), 75.2 mV at u_codec1 (105.84, 103.14)

The worst points are the partitions' centres, where the check reports each
partition as one load. The spine's own cells drop up to 16.5 mV (2.36%)
beside the row channel. The top's grid above M6 (M7 straps of 0.544 um every
21.6 um, M8 and M9 of 1.6 um every 40 um) was sized without the partitions'
current, and is open.

==========================  ===================
figure                      R26
==========================  ===================
setup slack (func, SS)      +43.1 ps
hold slack (FF)             +7.4 ps
clock latency, skew         409, 50 ps
port skew                   15 ps
lane rates                  0.9951, 0.9944
IR drop, spine power only   1.82%
IR drop, with partitions    10.75%
DRC markers (non-stock)     4,003, all in SRAMs
==========================  ===================

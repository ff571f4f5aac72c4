================================
R14: the partition signs off
================================

R14 rebuilt the partition with one flow change from R13. The scan stitcher
divided a band's height in database units by a strip height in microns, so
each chain zig-zagged over about a thousand times more strips than planned,
and a chain stepped between far-apart flops at nearly every link. Counted in
microns, the chains run in a few strips each. Most of the hold buffers that
the scan inputs needed went away:

==========================  ============  ============
figure                      R13           R14
==========================  ============  ============
cells after routing         94,452        84,175
signal wire                 1,256,054 um  638,479 um
setup slack (func, SS)      +24.9 ps      +23.1 ps
hold slack (FF)             +7.0 ps       +8.0 ps
clock latency, skew         312, 32 ps    290, 24 ps
port skew                   13 ps         10 ps
power (workload, TT)        77.7 mW       74.6 mW
IR drop, worst rail         0.67%         0.67% (4.7 mV)
==========================  ============  ============

The whole sign-off run (26 minutes, ``--record``, from a checkout of commit
``963cff6``) passed, and its figures are in ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  placement    4 of 4 items passed, 90 s
    PASS  bench        12 of 12 items passed, 106 s
    PASS  crossings    2 of 2 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  rtl          6 of 6 items passed, 382 s
    PASS  grid         7 of 7 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  electrical   13 of 13 items passed, 821 s
    PASS  parasitics   3 of 3 items passed, 825 s
    PASS  slack        36 of 36 items passed, 827 s
    PASS  corners      11 of 11 items passed, 827 s
    PASS  gatesim      18 of 18 items passed, 905 s
    PASS  macros       11 of 11 items passed, 1019 s
    PASS  power        3 of 3 items passed, 1047 s
    PASS  routing      6 of 6 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1281 s
    PASS  exceptions   3 of 3 items passed, 1361 s
    PASS  clocks       10 of 10 items passed, 1362 s
    PASS  constrained  19 of 19 items passed, 1362 s
    PASS  sdc          20 of 20 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 1575 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esc_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack check notes that paths touching the SRAMs are estimates, since
the SRAMs have typical timing views only. Mutants: 26 of 30 and 19 of 20
control mutants caught. Coverage: 99.9% of lines and 99.2% of branches.

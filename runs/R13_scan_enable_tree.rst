=============================
R13: the scan enable's tree
=============================

R13 is R12 with the scan enable's tree repaired in the global-route stage. A
first try called the repair of case-analysis nets there, which found nothing
to do, because the timer sees no transition on a constant net. The stage now
walks the tree from ``scan_en`` and raises every buffer and inverter that
drives more than one pin to x4::

    scan enable tree: 53 cells raised to x4

``--only electrical,slack`` then passed (setup +24.9 ps, hold +7.0 ps), and
the whole sign-off run (27 minutes, ``--record``) passed every check but two
stale rows of ``signoff/pending``::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row esc_codec:slack: remove the row
    FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row esc_codec:routing: remove the row

The run took its files from a checkout of the commit before the rows were
removed. Nothing in the layout fails.

==========================  ============  ============
figure                      R12           R13
==========================  ============  ============
setup slack (func, SS)      +22.4 ps      +24.9 ps
hold slack (FF)             +7.2 ps       +7.0 ps
slew pins over the limit    12            0
IR drop, worst rail         0.67%         0.67%
clock latency, skew         310, 32 ps    312, 32 ps
power (workload, TT)        77.7 mW       77.7 mW
==========================  ============  ============

===============================================
R28: partition rebuilt on the frozen budgets
===============================================

R28 took the partition from synthesis to GDS with the port budgets set once
from flat timing (commit ``848fd67``, Timing constraints, Rebudget from flat
timing) and ran its whole sign-off (``signoff run signoff/esc_codec.toml
--record``, 20 minutes, from a checkout of commit ``5ebe82b``).

The new input minimums of -40 ps (spine side) and -30 ps (channels) made hold
repair add delay at the inputs, which took setup from 26.6 to 3.7 ps after
hold repair. Routing gave it back:

=================  ==========  ==========  ==========
stage              WNS ps SS   hold ps SS  hold ps FF
=================  ==========  ==========  ==========
repair_setup       26.6        -60.8       -63.8
repair_hold        3.7         11.2        8.0
global_route       9.3         17.6        8.0
final              14.0        11.7        6.1
=================  ==========  ==========  ==========

The sign-off passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  structure    7 of 7 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        12 of 12 items passed, 66 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  crossings    2 of 2 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  grid         7 of 7 items passed, 425 s
    PASS  lvs          7 of 7 items passed, 437 s
    PASS  rtl          6 of 6 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 552 s
    PASS  parasitics   3 of 3 items passed, 556 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  corners      11 of 11 items passed, 561 s
    PASS  macros       11 of 11 items passed, 587 s
    PASS  gatesim      18 of 18 items passed, 652 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  power        3 of 3 items passed, 934 s
    PASS  exceptions   3 of 3 items passed, 1062 s
    PASS  clocks       10 of 10 items passed, 1063 s
    PASS  constrained  19 of 19 items passed, 1063 s
    PASS  sdc          20 of 20 items passed, 1064 s
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1181 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esc_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against R27 on the floorplan budgets: setup +10.8 ps (was +23.1), hold +6.9 ps
(was +8.0), IR drop 0.67% (4.7 mV, unchanged), power 75.1 mW (was 74.6),
clock latency 282 ps and skew 26 ps, 85,872 cells after routing (was
84,175), 71,348 synthesized. The top's views and GDS were then rebuilt from
this layout.

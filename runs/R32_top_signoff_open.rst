=================================================
R32: the top's whole sign-off, open on two rows
=================================================

R32 ran the whole sign-off of the top again on R30's layout (``signoff run
signoff/chiffchaff_esc.toml --record``, 35 minutes, sign-off 1.6d, from a
checkout of commit ``5430abb``), now with the partitions' scan inputs held at
0 under ``[[inserted]]`` and with the ``ir``, ``levels``, ``equiv`` and
``rtl`` rows gone from ``signoff/pending``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 86 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  crossings    2 of 2 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  rtl          6 of 6 items passed, 244 s
    PASS  gatesim      20 of 20 items passed, 487 s
    PASS  grid         7 of 7 items passed, 632 s
    PASS  macros       7 of 7 items passed, 694 s
    PASS  electrical   13 of 13 items passed, 702 s
    PASS  parasitics   3 of 3 items passed, 704 s
    PASS  corners      11 of 11 items passed, 706 s
    PASS  slack        36 of 36 items passed, 708 s
    OPEN  mutants      1 of 2 items passed, 840 s
    PASS  power        3 of 3 items passed, 964 s
    PASS  lvs          7 of 7 items passed, 1033 s
    PASS  ir           2 of 2 items passed, 1409 s
    PASS  exceptions   3 of 3 items passed, 1649 s
    PASS  constrained  19 of 19 items passed, 1650 s
    PASS  clocks       10 of 10 items passed, 1650 s
    PASS  sdc          20 of 20 items passed, 1652 s
    PASS  routing      6 of 6 items passed, 1724 s
    OPEN  drc          3 of 4 items passed, 2055 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN chiffchaff_esc (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but two, both listed as limits of the check:

* ``drc``: 4,071 M4.W.3 markers, all inside the 36 SRAM footprints of the
  four partitions (``scripts/drc_in_macros.py``: 4,071 inside, 0 outside).
  The deck ran on 388 of the die's 1,936 windows.
* ``mutants``: 23 of 30, as in R26 and R30, with the seven survivors traced
  in ``tests/mutant_survivors.rst``.

The figures equal R30's: setup +14.7 ps, hold +7.6 ps, IR drop 1.24%,
310.3 mW, clock latency 394 ps and skew 38 ps.

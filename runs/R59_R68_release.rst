==========================================================
R59 to R69: the release runs of 1.2, both speed grades
==========================================================

Both grades were rebuilt from clean checkouts with ``build/`` empty, on 8
threads, with ``RECORD=1``, and then judged under the release bars.

R59: the 1.05 GHz grade
=======================

``make signoff THREADS=8 RECORD=1`` at commit ``3d75646``, 67 minutes. The
same stages gave the same report lines as R45 (84,171 and 42,146 cells,
+25.4 and +57.3 ps setup before the ECO stage, which changed nothing), and
sign-off recorded R45's figures, so ``runs/signoff.csv`` did not change::

    esc_codec: SIGNOFF PASS esc_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF OPEN chiffchaff_esc (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: PASS, 7 of 7 (flat-timing own-checks check-views check-resolved-sdc check-floorplan scan-esc_codec scan-chiffchaff_esc)

The two ``tool:`` rows were tried again with sign-off 1.6d and stand as in
R45: ``mutants`` 23 of 30 (control 17 of 20) and ``drc`` 4,422 M4.W.3
markers, all inside the SRAMs.

R66, ``signoff run signoff/LEVEL.toml --release`` on R59's build, each level
into ``build/signoff_release/LEVEL``, 64 minutes for both::

    SIGNOFF PASS esc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiffchaff_esc (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults

R65 and R67: the 1.2 GHz grade
==============================

R65, ``make signoff GRADE=1200 THREADS=8 RECORD=1`` at commit ``c1cd2ce``,
built both levels and then found no sign-off configuration: the shell read
``$level_1200`` as one unset variable. Commit ``1ca09c3`` braces the name.

R67, the same at commit ``1ca09c3``, 94 minutes, beside other runs. Both
levels' layouts came out byte for byte as R58's and R60's (the DEF and
netlist checksums agree)::

    esc_codec: SIGNOFF PASS esc_codec_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF FAIL chiffchaff_esc_1200 (not signed off): 26 passed; failed: routing; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: FAIL, 7 of 8 passed: check-views

The top's ``routing`` check did not run to its end: the router that sign-off
starts for its rule check was killed by the system (exit -9) while two other
sign-off runs and CI's layout ran on the machine, so memory ran out. The
check had passed on the same layout in R63 (6 of 6 items). ``check-views`` is
the listed miss of the grade (``R58_grade_frozen_build.rst``).

R69 ran the top's whole sign-off again alone on R67's build, with
``--record``, into the same folder::

    SIGNOFF OPEN chiffchaff_esc_1200 (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

It took 39 minutes. ``routing`` passed (6 of 6 items), and the two open
checks are the ``tool:`` rows: ``mutants`` 23 of 30 (control 17 of 20) and
``drc`` 4,314 M4.W.3 markers, all inside the 36 SRAMs
(``scripts/drc_in_macros.py``). Its figures equal R67's where R67's top run
got to them, and ``--record`` wrote the top's rows of ``runs/signoff.csv``.
With R69 in place of R67's top run, the grade's release verdicts are the
partition ``SIGNOFF PASS`` and the top ``SIGNOFF OPEN`` on its two ``tool:``
rows alone.

Figures
=======

Sign-off of R67 (partition) and R69 (top), flat timing and own checks of R67.

===================================  =====================  =====================
figure                               esc_codec_1200         chiffchaff_esc_1200
===================================  =====================  =====================
setup at SS, hold at FF              +11.4 ps, +7.5 ps      +13.9 ps, +8.6 ps
power at the workload                55.73 mW               233.57 mW
leakage                              1.32 mW                0.11 mW (spine)
SLVT share                           8.6% (7,200 cells)     3.5% (1,460 cells)
IR drop, VDD and VSS                 0.334%, 0.352%         1.355%, 1.674%
clock latency, skew at SS            266 ps, 18 ps          466 ps, 21 ps
cells, synthesized and routed        71,648, 83,480         33,624, 42,120
die                                  25,742 um2             132,240 um2
lane rates, encode and decode        0.9941, 0.9939         0.9951, 0.9944
mutants, all and control             26 of 30, 19 of 20     23 of 30 (open), 17 of 20
lines and branches covered           99.9%, 99.2%           as 1.05 GHz
===================================  =====================  =====================

Over both levels the drop is 1.688% (VDD) and 2.025% (VSS) against 3%
(``make GRADE=1200 check-ir-split``). Flat timing: ``func_ss`` +7.4 ps, hold
+10.8 ps at SS and +7.7 ps at FF, shift +4,590.9 ps, every partition port
met in all four contexts, worst +7 ps at ``scan_in`` of ``u_codec2``. The
boundary skew ran from -123.3 to +48.1 ps (bars -130 and +60 ps), and the
named registers lay within 3.1 ps of the mean clock arrival. Scan shift
passed through all 8 chains of each level (1,656 flops a partition chain,
9,091 and 9,092 flops and 4 lockup latches a top chain). The spine's latency
is the RTL's, the same at both grades (``tests/spine_latency_tb.sv``).

Power at the workload (``scripts/power_breakdown.py``), mW:

=======================  =========  =========  =========  =========
mW                       R67        R69 top    R59        R59 top
=======================  =========  =========  =========  =========
total (power_mw)         55.73      233.57     51.24      214.17
SRAMs, from their views  4.46       0.00       4.05       0.00
clock gates              0.07       0.06       0.06       0.05
scan flops               14.72      4.57       12.90      4.04
clock buffers            8.91       2.71       8.20       2.36
other cells              10.37      3.30       8.82       2.76
fixed macro figures      17.20      222.92     17.20      204.96
leakage, of the total    1.32       0.11       1.26       0.10
=======================  =========  =========  =========  =========

The partition draws 8.8% more at 833 ps than at 952 ps, less than the 14% of
the clock rate, since the SRAMs' fixed figures do not scale with it. Leakage
at TT rose by 0.06 mW with 7,200 SLVT cells against the 1.05 GHz grade's 638.

Worst setup path of each class on the final layouts is in
``R58_grade_frozen_build.rst``; R67's layouts are the same.

R68: the 1.2 GHz grade under the release bars
=============================================

``signoff run signoff/LEVEL_1200.toml --release`` on R67's build (the top
reads R67's report of the partition for its levels check), each into
``build/g1200/signoff_release/LEVEL``::

    SIGNOFF PASS esc_codec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiffchaff_esc_1200 (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults

The partition in 30 minutes, the top in 40. As at the 1.05 GHz grade, the
release bars take no open item, so the top fails on its two ``tool:`` rows
with R69's figures, and every other check passes, ``record`` included at both
levels against the rows that R67 and R69 wrote.

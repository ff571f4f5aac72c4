===========================================================
R58 to R64: the 1.2 GHz grade on its frozen constraint set
===========================================================

The frozen set of the grade built again from the committed files, with
``build/`` emptied by a restart of the machine: ``make GRADE=1200 THREADS=8
final-esc_codec`` (R58, 3 minutes) and ``final-chiffchaff_esc`` (R60, on R58's
views, 4 minutes), flat timing of both (R62), and the sign-off checks that the
grade changes, in runs of their own while the 1.05 GHz grade's release run
(R59) went on beside them.

=====  ===========  ===========================================================
run    level        what it decided
=====  ===========  ===========================================================
R58    partition    GDS: +7.7 ps setup at SS, +7.7 ps hold at FF (stage
                    report), 83,480 cells, 8.6% SLVT; the ECO stage found
                    nothing to change
R60    top          GDS: +14.7 ps, +8.8 ps, 42,120 cells, 3.5% SLVT, die
                    485.89 x 272.16 um as in the 1.05 GHz grade; the ECO stage
                    found nothing to change
R61    partition    ``signoff run --only timing,power,ir``: 10 checks passed,
                    setup +11.4 ps, hold +7.5 ps, 55.73 mW at 0.833 ns
R62    both         flat timing: ``func_ss`` +7.4 ps, hold +10.8 ps (SS) and
                    +7.7 ps (FF), every port met in all four contexts; the
                    after section of the grade's budget history
R63    top          ``signoff run --only logic,layout,timing``: 17 checks
                    passed, setup +13.9 ps, hold +8.6 ps; ``power`` and ``ir``
                    could not run without the partition's whole report
R64    top          ``--only power,ir,mutants,drc`` with R61's report in
                    place: 233.57 mW, IR passed; ``mutants`` 23 of 30 and
                    ``drc`` 4,314 M4.W.3 markers, all inside the SRAMs, the two
                    ``tool:`` rows of the 1.05 GHz grade
=====  ===========  ===========================================================

Worst setup path of each class
==============================

``make GRADE=1200 path-classes``, functional mode at SS, on R58 and R60:

===================================  ==========  ==========  ======================
class                                placed, ps  final, ps   final levels, SLVT
===================================  ==========  ==========  ======================
partition, lane loop stage 1         +45.4       +13.8       16, 5
partition, lane loop stage 2         +46.5       +35.0       20, 12
partition, SRAM read                 +240.5      +243.4      3, 0
partition, SRAM address and write    +521.1      +333.1      8, 0
partition, inputs                    +50.6       +8.0        8, 3
partition, outputs                   +47.5       +7.7        6, 0
top, host inputs                     +64.4       +14.7       9, 7
top, host outputs                    +101.9      +68.8       3, 0
top, spine to partitions             +153.1      +109.4      2, 0
top, partitions to spine             +93.8       +93.9       11, 2
top, scan chains across the edges    +70.7       +25.7       2, 2
top, spine alone                     +67.2       +66.7       13, 6
top, channel inputs                  +121.9      +36.1       1, 1
top, channel outputs                 +145.9      +111.7      1, 0
===================================  ==========  ==========  ======================

The SRAM clock gates' enables keep 370.6 ps of setup at SS and 75.2 ps of
hold at FF on the final partition (``make GRADE=1200 sram-enables``).

Own checks on R58 and R60
=========================

All passed but one: the floorplan (the spine 63.07 um wide, the die unchanged),
utilization (66.0% and 69.5%), SLVT (8.6% and 3.5%), the routing reports, the
bump map with the grade partition's 55.73 mW, boundary skew (59 port groups),
the named reference registers (+1.8, +0.1 and -0.7 ps in the partition at SS,
TT and FF, -3.1, +0.8 and +2.9 ps at the top; the self-test refused -5.1 ps),
scan shift through all 8 chains of each level, the IR split (partition 0.334%
and 0.352%, top 1.355% and 1.674%, 1.688% and 2.025% in sum, VDD and VSS,
R61 and R64), and the resolved SDC of both levels with its self-test.

Two checks failed on their first run and were mended in the project's own
scripts, neither touching the layout:

* ``make GRADE=1200 views`` stopped at the resolved SDC: the resolver knew only
  the 1.05 GHz set's form, in which the sign-off helper picks the reference.
  It now reads the grade's named register and its two ``if`` commands, and
  checks the name against the pin that the timer holds. The 1.05 GHz grade's
  ten resolved files came out byte for byte as before on R59's build.
* The IR split check refused the grade's reports as another design's
  (``esc_codec_1200``); it now takes the grade's suffix.

``make GRADE=1200 check-views`` fails, and stays in as a listed miss. The
partition's slow and typical Liberty views give the setup of 96 channel input
bits (of 30 port groups and views, all at ``u_codec1`` worst) up to 5.6 ps
more negative than the bracket that flat timing measures, against a tolerance
of 5 ps; the fast views lie within 2.7 ps. For ``chan_rx1_data[8]`` the view
counts the partition's clock latency from an ideal ramp at the clock port
through 41 um of wire to the first clock buffer, and its table adds about
5 ps for the top's clock slew at the pin (16.6 to 21.5 ps). Flat timing reads
the clock at the hierarchical pin 1.4 ps after it reaches that buffer's input,
so the wire inside the partition adds nothing there. The 1.05 GHz grade's
views have the same clock net; their brackets are wider (9 ps against 4.7 ps
here) and hold the offset (0.8 ps outside in R59). The views are optimistic
for setup by that much at these ports; the assembly itself is judged by flat
timing, which meets there by 13 ps or more (Port budget history, 1.2 GHz
grade).

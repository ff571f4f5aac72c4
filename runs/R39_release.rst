=====================
R39: the release run
=====================

R39 is ``make signoff THREADS=8 RECORD=1`` in a clean checkout of commit
``0d76b25`` with ``build/`` empty, 75 minutes on 8 threads. It synthesized
both levels, built the partition to GDS and its views, the top around them to
GDS and its views, ran the whole sign-off of each level with ``--record``,
then flat timing and the project's own checks. Both final DEFs are identical
to those of R33 and R37 but for their tool stamps, so every layout figure of
those runs stands for R39 as well. The run ended::

    esc_codec: SIGNOFF PASS esc_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF OPEN chiffchaff_esc (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: PASS, 6 of 6 (flat-timing own-checks check-views check-floorplan scan-esc_codec scan-chiffchaff_esc)

The top's two open checks are the ``tool:`` rows of ``signoff/pending``:
``mutants`` at 23 of 30 (control 17 of 20) and ``drc`` at 4,474 M4.W.3
markers, all inside the partitions' SRAMs. The own checks include the IR
split (2.219% VDD and 2.843% VSS over both levels), utilization (65.9% at the
floorplan, 69.5% routed), SLVT share (0.8% and 0.6%), the boundary clocks,
the hand-off views against the DEFs and flat timing, the floorplan rules and
scan shift through all sixteen chains.

=================================  ================  ================
figure                             esc_codec         chiffchaff_esc
=================================  ================  ================
verdict                            SIGNOFF PASS      SIGNOFF OPEN
setup, SS                          +23.1 ps          +48.9 ps
hold, FF                           +7.8 ps           +8.4 ps
IR drop (worse rail)               0.64%             2.21%
power                              73.6 mW           303.6 mW
clock latency and skew             250 and 22 ps     446 and 38 ps
cells, synthesized and routed      71,348, 83,827    33,457, 41,961
die                                25,742 um2        132,240 um2
mutants, all and control           26/30, 19/20      23/30, 17/20
lines and branches covered         99.9%, 99.2%      99.9%, 99.6%
lane rates, encode and decode      0.9941, 0.9939    0.9951, 0.9944
=================================  ================  ================

``runs/signoff.csv`` holds the figures that this run recorded.

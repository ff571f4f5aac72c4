======================================================
R75 to R79: the release runs of 1.3, both speed grades
======================================================

Both grades were built from clean checkouts of ``main`` with ``build/``
empty, on 8 threads, with ``RECORD=1``: first release 1.2's layouts from
commit ``7cd334f``, then the ECO, then sign-off.

In a clone of depth 1, which lacks release 1.2's commit, the build stops at
once::

    release 1.3 is built on the layouts of release 1.2, commit 7cd334f, which this checkout's
    history lacks: fetch the full history (git fetch --unshallow) or build with ECO=0

R75 and R77: the 1.05 GHz grade
===============================

R75, ``make signoff THREADS=8 RECORD=1`` at commit ``ed087c6``, 53 minutes,
with R76's layout beside it for its first 25 minutes. The base, the ECO and
the final layouts of both levels came out byte for byte as R71's (DEF
checksums)::

    esc_codec: SIGNOFF PASS esc_codec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's run stopped at its first checks::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/chiffchaff_esc/synth.v

The ECO build takes the top's stages from the base and so never synthesized
the top. Commit ``d617652`` copies the base's synthesized top, the netlist
that release 1.2's top was built from, and nothing else changes. We stopped
R75's top run, and R77 ran the top's whole sign-off at ``d617652`` on R75's
build, with ``--record``, 42 minutes::

    SIGNOFF OPEN chiffchaff_esc (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

R75's own checks passed 9 of 10. ``own-checks`` failed only because the IR
split needs the top's report, which the stopped run did not write. Run again
after R77 it passed, so the own checks stand at 10 of 10: ``flat-timing``,
``own-checks``, ``check-views``, ``check-resolved-sdc``, ``check-floorplan``,
``scan-esc_codec``, ``scan-chiffchaff_esc``, ``equivalence-eco``,
``equivalence-eco-final`` and ``eco-report``.

R76 and R78: the 1.2 GHz grade
==============================

R76, ``make GRADE=1200 THREADS=8`` of both levels' final layouts and views at
``ed087c6``, from an empty ``build/``, 24 minutes beside R75. R78,
``make signoff GRADE=1200 THREADS=8 RECORD=1`` on R76's build at
``d617652``, alone but for R75's own checks and R77 in its first minutes,
67 minutes. It copied the top's synthesized netlist and rebuilt nothing
else::

    esc_codec: SIGNOFF PASS esc_codec_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF OPEN chiffchaff_esc_1200 (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: PASS, 11 of 11 (flat-timing own-checks check-views check-resolved-sdc check-floorplan scan-esc_codec scan-chiffchaff_esc check-reference-offset equivalence-eco equivalence-eco-final eco-report)

Figures
=======

=====================================  ====================  ====================
                                       1.05 GHz (R75, R77)   1.2 GHz (R78)
=====================================  ====================  ====================
partition setup, hold                  +27.5, +7.0 ps        +11.6, +7.5 ps
top setup, hold                        +53.7, +7.9 ps        +13.9, +8.6 ps
flat setup, hold (func, SS and FF)     +26.9, +7.2 ps        +7.5, +7.7 ps
worst port setup                       +72.0 ps (u_codec3    +7.5 ps (u_codec2
                                       ``scan_in``)          ``scan_in``)
partition power, leakage               51.26, 1.26 mW        55.75, 1.32 mW
top power, of it the spine             214.17, 9.21 mW       233.57, 10.65 mW
IR drop, VDD and VSS, both levels      1.433%, 1.800%        1.688%, 2.025%
SLVT, partition and top                0.8%, 0.6%            8.6%, 3.5%
cells after routing                    84,263 and 42,146     83,572 and 42,120
frozen: added, removed, resized,       92, 0, 2, 55, 486     92, 0, 7, 34, 445
moved, nets rerouted
=====================================  ====================  ====================

The worst setup port of each context at 1.2 GHz: ``u_codec0`` +34.1 ps
(``chan_rx3_valid``), ``u_codec1`` +31.3 ps (``chan_tx0_ready``), ``u_codec2``
+7.5 ps (``scan_in``), ``u_codec3`` +18.8 ps (``chan_tx0_ready``); the worst
hold 31.9, 34.2, 28.9 and 30.2 ps at the channel ports. At 1.05 GHz: +78.6,
+77.7, +72.6 and +72.0 ps, hold 21.6, 20.8, 17.8 and 19.9 ps (``egr_data``).
No port misses in either grade, and the boundary skew runs from -123.1 to
+40.1 ps (1.05 GHz) and -123.3 to +48.0 ps (1.2 GHz).

The top's sign-off takes each partition at the power that its configuration
gives, release 1.2's 51.24 and 55.73 mW, 0.02 mW under release 1.3's.

R79: the release bars
=====================

``signoff run signoff/CONFIG.toml --release`` on the release runs' builds, each
level into ``build/signoff_release/LEVEL`` of its grade, some of them side by
side at 4 threads (partitions) and 8 (tops)::

    SIGNOFF PASS esc_codec: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiffchaff_esc (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS esc_codec_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiffchaff_esc_1200 (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults

The release bars accept no open item, so the tops fail on their two ``tool:``
rows, as in releases 1.0 to 1.2. Every other check passes under the release
bars, the partitions' ``frozen`` check included. The 1.05 GHz partition's run
took 39 minutes and its top's 39, the 1.2 GHz partition's 39 and its top's 40. A first
try of the 1.2 GHz partition's run, started beside two other sign-off runs,
was stopped by our memory watch at 2 GB free and run again alone beside one.

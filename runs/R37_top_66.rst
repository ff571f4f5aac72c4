===========================================
R37 and R38: the top on the 66% partition
===========================================

R37 rebuilt the top from synthesis on the partition views written from the
final SPEF (R34 to R36), with the spine at 52%, the row channel closed and the
hold margin back at 8 ps. Global route had no overflow (tightest place 108%
of what detailed routing can fill, at the spine's east edge beside
``u_codec0``'s stream pins), detailed route no violation, and the flow ended at
+53.3 ps setup and +8.5 ps hold.

Flat timing of R33's partition and R37's top, at SS and FF in both modes,
met everywhere::

    scene         WNS ps       TNS ps    hold ps     hold TNS    setup     hold
    func_ss         38.5          0.0       17.4          0.0        0        0
    func_ff        210.3          0.0        7.9          0.0        0        0
    shift_ss      4569.8          0.0       17.4          0.0        0        0
    shift_ff      4734.3          0.0        7.9          0.0        0        0

The worst paths are the same in every context, since the partition's own
paths bind. Setup at SS is +38.5 ps inside each instance, into
``u_decoder.gen_lane[7].u_lane.drain_data_q[1][3]``, and the thinnest hold is
+7.9 ps at FF on a scan path inside each decoder lane (``drain_data_q[0][8]``
to ``drain_data_q[0][24]``), the same path as in the partition's own
sign-off. At the ports:

======================  ============  =========  ================  ==============  ================
context                 internal WNS  hold (FF)  worst port setup  port            worst port hold
======================  ============  =========  ================  ==============  ================
u_codec0, SE, R0, near  +38.5         +7.9       +54.2             scan_in         +19.4 (egr_data)
u_codec1, SW, MY, near  +38.5         +7.9       +54.0             chan_tx3_ready  +17.2 (egr_data)
u_codec2, NE, R0, far   +38.5         +7.9       +45.8             scan_in         +15.3 (egr_data)
u_codec3, NW, MY, far   +38.5         +7.9       +54.5             chan_tx3_ready  +16.7 (egr_data)
======================  ============  =========  ================  ==============  ================

Every partition port meets in all four contexts with the constraint set of
commit ``848fd67`` unchanged (doc/budget_history.rst, On the final layout).
The boundary skew at the port registers lies between -131.8 and +51.7 ps,
inside the -235 to +130 ps that the frozen budgets hold, and ``make
check-views`` finds each partition view within 5 ps of flat timing's arcs.

R38 is the top's whole sign-off on R37's layout (``signoff run
signoff/chiffchaff_esc.toml``, 23 minutes, without ``--record``). Every check
passed but five. ``mutants`` (23 of 30) and ``drc`` (4,474 M4.W.3 markers,
all inside the partitions' SRAMs by ``scripts/drc_in_macros.py``) are the two
listed ``tool:`` rows. ``levels`` failed because the partition's run of R33
had ended FAIL on its stale goal row and its record, ``goals`` because the
top's die-area row had nothing left under it (the row was removed), and
``record`` because the figures differ from R32's recorded ones.

==============================  ==================  ==================
figure                          R30 and R32 (45%)   R37 and R38 (66%)
==============================  ==================  ==================
die                             437.40 x 432.00 um  485.89 x 272.16 um
die area                        188,957 um2         132,240 um2
setup, SS (sign-off)            +14.7 ps            +48.9 ps
hold, FF (sign-off)             +7.6 ps             +8.4 ps
flat setup / hold               +10.6 / +1.3 ps     +38.5 / +7.9 ps
IR drop, VDD / VSS              0.94% / 1.24%       1.58% / 2.21%
IR drop with the partition      1.90%               2.84% (VSS)
bumps                           110                 70
power                           310.3 mW            303.6 mW
clock latency and skew          394 and 38 ps       446 and 38 ps
cells, synthesized / routed     33,412 / 46,041     33,457 / 41,961
SLVT share                      2.2%                0.6%
==============================  ==================  ==================

The drop is now within 0.04 points of the top's 2.25% share on VSS. The die
is 272 um high, so it holds seven bump rows at 40 um instead of eleven, and
each bump carries about 1.6 times the current. Both rails pass, and the sum
over the two levels is 2.84% against 3%.

==================================================================
R80 to R88: release 1.4, both levels laid out anew at both grades
==================================================================

Release 1.4 mends three faults. A SEG_WRITE shorter than 33 beats hung its
instance, since ingress counted a segment's slot only when data word 31 was
written (``b39ac68``). At the top a SEG_WRITE header held through a reset was
taken at E+4, four edges before ``host_in_credit_init`` fell at E+8 (E is the
first edge that samples ``rst_n`` high), so the host held 33 credits for 32
slots (``e4118a4``). The top's clock-tree stage named the router's own
repair option instead of the hooks file's procedure (``c4b8fe1``). The first
two change the partition's and the spine's RTL and the third the top's flow,
so both levels of both grades were laid out again from synthesis. Release
1.3's ECO rules left the Makefile (``e627cd7``). Their scripts stay in the
tree and run from the Makefile of ``d617652``.

Each fault has a test that fails before its mend: ``+test=short_segment`` at
both levels hangs on the ingress of ``97d14a9`` (watchdog, 40,001 cycles
without a transfer, the frame stopped at word 3 and no credit back), the top's
``+test=reset_hold,short_segment`` fails on the spine of ``97d14a9`` with::

    ERROR cycle 450: instance 0: beat 0 of a packet of type 1 moved while credit_init is high
    ERROR cycle 7690: instance 0: credit pulse with every slot free

and the portability check, run on the tree of ``e4118a4``, fails with
``VERDICT FAIL``: its one ``FAIL`` line points at ``flow/chiffchaff_esc/cts.tcl:17``, the line
that called the router's own repair command with its own option (the line quotes that option,
which only ``tools/`` may name, so it is not copied here).

The bench's new check also shows that configuration packets moved in that
window on the old spine (``type 2`` at cycles 21 and 23).

R80: layouts
============

``make THREADS=8 final-esc_codec views-esc_codec final-chiffchaff_esc
views-chiffchaff_esc`` and the same with ``GRADE=1200``, side by side from an
empty ``build/`` at ``e627cd7``, both grades done in 11 minutes. The flow's
own report after the ECO stage, which changed nothing at either level:

==============  ==========  ==========  ==========  ==========
figure          partition   top         partition   top
                1.05 GHz    1.05 GHz    1.2 GHz     1.2 GHz
==============  ==========  ==========  ==========  ==========
setup at SS     +22.3 ps    +36.5 ps    +14.8 ps    +13.5 ps
hold at FF      +8.0 ps     +8.5 ps     +5.6 ps     +8.2 ps
synth cells     71,575      33,446      71,806      33,692
routed cells    83,703      41,756      83,872      41,995
SLVT share      0.7%        0.8%        10.5%       3.7%
router DRC      0           0           0           0
==============  ==========  ==========  ==========  ==========

The release runs' layouts (R84, R85) came out with the same final DEF as
R80's, byte for byte, at both levels and grades.

R81 to R83: sign-off runs before the release
============================================

* R81, the 1.05 GHz partition's whole sign-off on R80's build with the bench
  of ``e627cd7`` (before the new tests), 22 minutes::

    SIGNOFF PASS esc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  at +26.2 ps setup, +7.8 ps hold and 50.83 mW, within 2% of release 1.3's
  recorded figures (``record``). The top's 1.05 GHz configuration takes this
  power for each partition.
* R82, the top's function checks with mutants at 4 threads beside R81, to
  time CI's step: ``mutants`` 685 s, 23 of 30 caught (the row's figure),
  11.5 minutes for lock, design, bench, coverage and mutants.
* R83, the 1.2 GHz partition's whole sign-off on R80's build at ``632ac7c``
  (the new tests in), 21 minutes::

    SIGNOFF PASS esc_codec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  at +19.7 ps setup, +5.9 ps hold and 55.95 mW, which the grade's top
  configuration takes for each partition.

R84 and R85: release runs
=========================

* R84, ``make signoff THREADS=8 RECORD=1`` at commit ``51deb75`` from a
  clean checkout, 72 minutes, its layout beside R85's::

    esc_codec: SIGNOFF PASS esc_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF OPEN chiffchaff_esc (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: PASS, 7 of 7 (flat-timing own-checks check-views check-resolved-sdc check-floorplan scan-esc_codec scan-chiffchaff_esc)

  The top's drc markers, 4,424 M4.W.3, all lie inside the 36 SRAMs
  (``scripts/drc_in_macros.py``: 0 outside). The later ECO stage change
  (``078fc97``) leaves this grade's layouts byte for byte as they were (both
  final DEFs built again at that commit).
* R85, ``make signoff GRADE=1200 THREADS=8 RECORD=1`` at commit ``d4c5d69``
  from a clean checkout, 69 minutes::

    esc_codec: SIGNOFF PASS esc_codec_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF FAIL chiffchaff_esc_1200 (not signed off): 26 passed; failed: sdc; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: FAIL, 7 of 8 passed: check-reference-offset

  The grade's SDC count the top's port delays from one named register,
  ``g_lane[1].u_egress.in_packet``, and carry a 5 ps guard band for its
  offset from the mean clock arrival. The new tree put it on a late leaf
  (``clknet_leaf_97_clk``): +5.7 ps from the mean at FF by the flow's
  extraction (``check-reference-offset``, bar 5.0 ps), and +8.0 ps by
  sign-off's, whose ``sdc`` check then read the minimum input and output
  delays 3.0 ps above 0 against the mean::

    fail input_delay/func: chan_rx0_data[0], ... [0.002983, 0.413] ns against the mean clock arrival at FF (min at most 0, max at least 0.4)

  Every other check of the top passed, flat timing among them (+13.5 ps
  setup, +6.5 ps hold at FF).

R86 and R87: the reference register moved
=========================================

The ECO stage now measures the named register's offset at every corner and,
where it exceeds 4 ps, moves the register's clock pin to the leaf of its own
tree within 30 um whose sinks, with 0.1 ps a micron for the new wire, lie
nearest the mean (``078fc97``). A first try let any leaf serve and took a
gated one, which would have gated the register; leaves are now those named
after the register's own tree. On R80's 1.2 GHz top:

.. code-block:: none

   eco: reference register g_lane[1].u_egress.in_packet$_DFFE_PP_/CLK, offset func_ss +1.2, func_ff +5.7 ps
   eco: leaf clknet_leaf_78_clk, 5.5 um away, expected 4.9 ps from the mean
   eco: reference register moves from clknet_leaf_97_clk to clknet_leaf_78_clk
   router violations 0
   eco: reference register after the move, offset func_ss +1.4, func_ff +4.7 ps
   eco: moved  setup 13.3 ps at SS (target 0.0), hold 8.2 ps (target 0.0), 0 slew and cap violations

``check-reference-offset`` then read +1.4, +4.0 and +4.7 ps at SS, TT and FF,
and R86, ``signoff run signoff/chiffchaff_esc_1200.toml --only sdc`` on that
layout, passed (20 of 20 items, 20 minutes). No other level or grade sets the
step's bar, and their layouts did not change.

* R87, ``make signoff GRADE=1200 THREADS=8 RECORD=1`` at commit ``078fc97``
  from a clean checkout, 84 minutes, beside CI::

    esc_codec: SIGNOFF PASS esc_codec_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    chiffchaff_esc: SIGNOFF OPEN chiffchaff_esc_1200 (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: PASS, 8 of 8 (flat-timing own-checks check-views check-resolved-sdc check-floorplan scan-esc_codec scan-chiffchaff_esc check-reference-offset)

  The partition's final DEF is R80's. The top's ECO stage made the move
  above again, and the top passed ``sdc`` with the rest. The top's drc
  markers, 4,326 M4.W.3, all lie inside the SRAMs (0 outside).

======================  ============  ============  ============  ============
figure                  partition     top           partition     top
                        1.05 GHz      1.05 GHz      1.2 GHz       1.2 GHz
                        (R84)         (R84)         (R87)         (R87)
======================  ============  ============  ============  ============
setup at SS             +26.2 ps      +34.9 ps      +19.7 ps      +15.1 ps
hold at FF              +7.8 ps       +8.3 ps       +5.9 ps       +7.7 ps
power                   50.83 mW      212.73 mW     55.95 mW      234.33 mW
static drop, VDD        0.31%         1.43% both    0.36%         1.57% both
static drop, VSS        0.32%         1.84% both    0.31%         1.99% both
clock latency at SS     248 ps        421 ps        270 ps        415 ps
routed cells            83,703        41,756        83,872        41,995
======================  ============  ============  ============  ============

Flat timing across both levels met in every mode and corner: +35.9 ps setup
and +8.0 ps hold at 1.05 GHz, +13.3 and +6.5 ps at 1.2 GHz, with every
partition port met in all four contexts (worst ``scan_in`` of ``u_codec2``,
+69.5 and +30.2 ps). Boundary skew ran from -110.1 to +36.2 ps and from
-112.3 to +30.0 ps. The partition's views lie within 0.2 and 0.0 ps of flat
timing's brackets.

Against release 1.3 (R75, R77, R78), the partitions built from synthesis
lose 1.3 ps of setup at 1.05 GHz and gain 8.1 ps at 1.2 GHz, and the tops
lose 18.8 and gain 1.2 ps; flat setup moves from +26.9 to +35.9 ps and from
+7.5 to +13.3 ps.

Power of the partitions at the workload, from the release runs
(``scripts/power_breakdown.py``):

=======================  =========  =========
mW                       R84        R87
=======================  =========  =========
total (power_mw)         50.83      55.95
SRAMs, from their views  4.05       4.46
clock gates              0.06       0.07
scan flops               12.89      14.71
clock buffers            7.80       9.03
other cells              8.83       10.48
fixed macro figures      17.20      17.20
leakage, of the total    1.26       1.34
=======================  =========  =========

R88: release bars
=================

``signoff run signoff/CONFIG.toml --release`` of both partitions, on R84's
and R87's builds, side by side at 4 threads, 43 minutes each::

    SIGNOFF PASS esc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS esc_codec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tops' ``--release`` runs were not made: with the two ``tool:`` rows open
they can only fail on them, and R84 and R87 judged every other check.

CI runs
=======

Each a full ``.ci/run`` from a clean clone with an empty HOME:

* at ``078329a``: 3 of 46 failed, the portability check and the own checks'
  tests, on the portability check's own test file, which named a tool in its
  bad inputs (mended in ``c9b33a7``), and the 1.2 GHz grade's reference
  register check, R85's miss (mended in ``078fc97``);
* at ``078fc97``: 46 of 46 passed in 45 minutes, beside R87;
* at ``d314d04``: 2 of 46 failed (``portable`` and ``check_tests``, 2,696 s):
  this record quoted the portability check's ``FAIL`` line, which names the
  router's own option, outside ``tools/`` (mended in ``1274428``);
* at ``1274428``: 46 of 46 passed in 45 minutes, the top's mutant check
  OPEN under its pending row.

Unchecked here: the bench runs at 8 lanes only; the figures of the credit
wait, carry-run pause and flag timing in the interface specification were
measured with probes in a copy of the bench, not by the committed one.

==================
Timing constraints
==================

Both levels run on one clock, ``clk``, in two modes. The constraints are
written in ps and fF, the units of the ASAP7 libraries, and live in
``constraints/LEVEL_MODE.sdc``:

==========  ==========  ======================  ===========  ===========
mode        period      ``scan_en``             setup slack  hold slack
==========  ==========  ======================  ===========  ===========
``func``    952 ps      0 by case analysis      at SS        at SS, FF
``shift``   10,000 ps   1 by case analysis      at SS        at SS, FF
==========  ==========  ======================  ===========  ===========

Every mode carries 30 ps of setup and 8 ps of hold uncertainty, and 5%
derates on cells and nets, early and late. The SRAMs have a single typical
view for all corners, so their own delays get 10% instead. Port delays count
from the mean clock arrival at the registers (``at_mean_arrival clk``), which
is the clock edge itself before the tree is built.

Drives and loads
================

Every input except the clock is driven by a ``BUFx4_ASAP7_75t_L``, which
stands for a spine station, an edge-strip buffer or, at the top, the
neighbouring block. The clock input has the same driver. Outputs see 4 fF in
the partition (a buffer input and up to 15 um of wire) and 10 fF at the top
(a pin of the neighbouring block and its wire).

Top-level budgets
=================

The top's port budgets are the specification's and are not derived here.

=========================================  ===========  ===========
ports                                      ``func``     ``shift``
=========================================  ===========  ===========
``host_*``                                 475 ps       2,000 ps
``chan_*``                                 400 ps       2,000 ps
``rst_n``                                  475 ps       2,000 ps
``scan_in``, ``scan_out``                  100 ps       2,000 ps
=========================================  ===========  ===========

The reset enters at the south edge beside the host ports, so it takes the
host budget. Nothing samples the scan ports in the functional mode, where
they get 100 ps outside. That keeps the last stretch of each chain, from the
north-west partition's scan output to the south edge (470 ps at SS in the
first placement), within one cycle. Minimum delays are 0 ps.

Partition budgets
=================

A path across the partition edge has 952 - 30 = 922 ps between a register
on one side and a register on the other. We estimate each side from the
floorplan, give each side half of what is left over, and write the outside
share, counted from the partition pin, as the port delay.

Figures for the estimates, SS, with the 5% late derate:

================================================================  ======
item                                                              ps
================================================================  ======
clock to output of a port register (DFFHQNx2, 10 fF)              97
repeater stage: 65 um of M4 or M5 and a BUFx4                     77
port buffer in an edge strip (BUFx4, 10 fF)                       62
three gates between a port and its register                       110
setup of a scan flop                                              25
write of a spine FIFO entry (select and enable)                   75
clock skew between the port registers of the two levels           30
================================================================  ======

The partition is placed in four contexts: ``u_codec0`` (south-east, R0),
``u_codec1`` (south-west, MY), ``u_codec2`` (north-east, R0) and ``u_codec3``
(north-west, MY). The mirror keeps the spine-side pins against the spine and
the channel pins against the die edge, and leaves their order along the
edge as it is, so the mirrored and unmirrored instance of a pair see the same
distances. The two pairs differ on the spine side only. The near (south) pair
gets its stations within about 40 um. For the far (north) pair we allow a
spine register up to 200 um away, near the host ports, since the spine's
latency is fixed and the far pair's data may leave the shared south end
late. The channel side is the same in all four contexts: 16 um of edge strip
and the die edge.

==========  =========  ======================================  ==========  =========  ==========
ports       direction  outside, worst context                  outside ps  inside ps  budget ps
==========  =========  ======================================  ==========  =========  ==========
``ing_*``   in         register, 200 um (3 stages), skew       358         135        573
``egr_*``   out        200 um (3 stages), FIFO write, setup,   361         112        585
                       skew
``chan_*``  out        strip buffer and wire, 400 ps of the    495         107        655
                       top, skew
``chan_*``  in         400 ps of the top, strip buffer and     497         135        642
                       wire, skew
==========  =========  ======================================  ==========  =========  ==========

The budget is the outside estimate plus half of 922 ps less both estimates.
For example, ``ing_*``: (922 - 358 - 135) / 2 = 215, and 358 + 215 = 573 ps.
The inside estimates assume the interface specification's rule that every
output comes from a register and every input reaches a register through a
few gates, which leaves the partition 349 ps (``ing_*``), 337 ps (``egr_*``),
267 ps (``chan_*`` out) and 280 ps (``chan_*`` in).

``rst_n``, ``scan_in`` and ``scan_out`` sit with the spine-side ports and
take the ``ing_*`` and ``egr_*`` budgets. ``egr_ready`` and the ``chan_tx``
ready inputs take the input budget of their side, the ``ing_ready``,
``ing_credit`` and ``chan_rx`` ready outputs the output budget of theirs.

Minimum delays hold the other side's earliest change. An input may change
right at the mean clock arrival (0 ps): a register at FF gives at least
38 ps, less the 30 ps of skew. An output must hold for 30 ps after it (-30
ps), the skew to the receiving register, whose own hold time is about 0 ps.

In the shift mode only the chains move, and every port gets 2,000 ps, a fifth
of the period and far more than any path of the floorplan needs.

These budgets were estimates for the first routed assembly. They have since
been set once from its flat timing, as the next section describes, and are
frozen.

Rebudget from flat timing
-------------------------

We timed the first routed assembly flat (run R25, both netlists and both
SPEFs, SS and FF) and timed the routed partition alone with its own SDC at the
same corners, at the same receiving pins. For every port bit the difference
of the two slacks is the error of its budget, so the budget that the assembly
really leaves is the old one corrected by that difference. For an input,
``max = old max - (flat setup slack - own setup slack)`` and
``min = old min + (flat hold slack - own hold slack)``; an output follows the
same two rules. Setup is read at SS and hold at SS and FF. The worst bit over
the four contexts sets each group, and the new budget adds 60 ps to the
maximum and takes 20 ps off the minimum. The partition then closes every port
with at least the flat slack less these margins, and the assembly keeps that
much room for the top's later changes.

``flow/port_slack_alone.tcl`` times the partition alone and
``scripts/rebudget.py`` makes the table below (``make port-slack-alone``, then
``python3 scripts/rebudget.py --setup-margin 60 --hold-margin 20``).

=====================================  ======  ==============  ==============  ==============
ports                                  dir     before, ps      measured, ps    frozen, ps
=====================================  ======  ==============  ==============  ==============
``rst_n``, ``ing_*``, ``egr_ready``    in      0 / 573         -19.6 / 95.2    -40 / 155
``ing_ready``, ``egr_valid``           out     -30 / 585       58.0 / 634.3    18 / 695
``ing_credit*``, ``egr_*`` data        out     -30 / 585       38.5 / 263.1    18 / 323
``chan_*``                             in      0 / 642         -10.0 / 473.8   -30 / 534
``chan_*``                             out     -30 / 655       -5.4 / 534.0    -26 / 594
``scan_in``                            in      0 / 573         not set         0 / 573
``scan_out``                           out     -30 / 585       not set         -30 / 585
=====================================  ======  ==============  ==============  ==============

Each pair is minimum / maximum delay outside the partition. The handshake
outputs ``ing_ready`` and ``egr_valid`` reach the spine's flow control through
longer logic than the data, so they have a group of their own, which keeps
the data outputs' minimum. The input
minimums are negative because the spine's registers at the boundary are
clocked 70 to 90 ps before the partitions' port registers, and a channel
input counts from the top's mean clock arrival, which lies as far before the
partition's. Both skews now stand in the budgets. Across the boundary the
measured skew ran from 175.6 ps with the capture before the launch
(``egr_valid``) to 110.3 ps with the capture after it (``scan_in``). The
project's boundary clock check (``make check-port-clocks``) holds every later
assembly within the setup margin beyond the first and the hold margin beyond
the second, from -235 to +130 ps. The scan ports carry no data in the functional mode, where
their paths run through the lockup latches and borrow time, so they keep
their floorplan budgets there and are timed in the shift mode.

The sign-off configuration of the partition holds the same figures under
``[[timing.port]]``.

1.2 GHz grade
=============

The 1.2 GHz grade hardens the same RTL at 833 ps on the same floorplan, with
its own constraint set in ``constraints/g1200`` (``make GRADE=1200``). The
1.05 GHz set above stays frozen as it is. The grade's clocks, modes,
uncertainty, derates, drives and loads are those of the 1.05 GHz set; the top's
port budgets are the specification's, 475 ps for the host ports and the reset
and 400 ps for the channel ports, which the grade does not change.

Reference register
------------------

The 1.05 GHz set counts every port delay from the mean clock arrival at the
registers, and each timer and corner finds the register nearest that mean for
itself, so the resolved SDC of one corner may name another register than the
next. The grade's set names one register a level, in every mode, corner and
timer:

============  =====================================================================
level         reference pin
============  =====================================================================
partition     ``u_decoder.gen_lane[2].u_lane.drain_data_q[0][14]$_DFFE_PP_/CLK``
top           ``g_lane[1].u_egress.in_packet$_DFFE_PP_/CLK``
============  =====================================================================

The partition's register was 1.7 ps (SS) and 1.4 ps (FF) before the mean
clock arrival of the routed partition of run R45, the top's was the one nearest
the mean at TT in R45's routed top. Before the clock tree is built the clock is
ideal and the reference adds nothing. Once the tree is built (the flow sets
``clock_tree_built``), a missing register stops the run, so a changed name
can't fall back to the clock alone unseen.

Partition budgets at 833 ps
---------------------------

A path across the partition edge now has 833 - 30 = 803 ps. The floorplan is
that of the 1.05 GHz grade, so its delays outside the partition (the spine's
and the top's wires, buffers and logic up to the partition pin) and inside it
(from the pin to the partition's register) are taken as the routed assembly of
run R45 measured them at 952 ps: outside, each group's largest measured
outside delay over the four contexts (``scripts/rebudget.py`` with zero
margins, R45's flat timing against the partition alone); inside, its worst bit
timed alone, 922 ps less the 1.05 GHz budget less the bit's own setup slack at
SS. Each group gets the outside delay plus half of what the two leave of
803 ps; where they leave less than nothing, each side must find half of the
shortfall. ``scripts/grade_budget.py`` makes the table from the two measured
tables, which are kept in ``runs/g1200``:

.. code-block:: none

   python3 scripts/grade_budget.py --measured runs/g1200/R45_rebudget_measured.tsv \
       --alone runs/g1200/R45_port_bits_alone.tsv --sdc constraints/esc_codec_func.sdc \
       --old-period 952 --period 833 \
       --groups spine_inputs spine_handshakes spine_outputs channel_inputs channel_outputs

=====================================  ===  =======  ==============  ==========  ======
ports                                  dir  outside  inside          remainder   budget
=====================================  ===  =======  ==============  ==========  ======
``rst_n``, ``ing_*``, ``egr_ready``    in   223.9    613.5 (rst_n)   -34.4       207
``ing_ready``, ``egr_valid``           out  533.5    185.5           84.0        576
``ing_credit*``, ``egr_*`` data        out  128.2    240.1           434.7       346
``chan_*``                             in   490.8    363.5           -51.3       465
``chan_*``                             out  443.3    222.1           137.6       512
=====================================  ===  =======  ==============  ==========  ======

All figures in ps, maximum delays. Two groups start short. The reset fans out
to every register through a buffer tree, 613.5 ps in R45, where the 1.05 GHz
budget left it 153 ps of slack and nothing shortened it. The channel inputs
carry the top's 400 ps outside the die, which neither side can shorten, and
``chan_rx0_valid`` reached its registers through 363.5 ps of the partition's
logic at 952 ps, 24.5 ps inside its budget. Both are paths that the grade's
synthesis and repair must shorten; the rebudget after the first routed
assembly shows whether they did.

The minimum delays hold the other side's earliest change, which the period
does not move, so they stay those of the 1.05 GHz set: -40 ps for the spine
inputs, 18 ps for the spine outputs, -30 and -26 ps for the channel inputs and
outputs. The scan ports carry no data in the functional mode and keep floorplan
budgets, the half split of 803 ps between the first floorplan's spine-side
estimates above: 513 ps for ``scan_in`` and 526 ps for ``scan_out``.

These were estimates for the grade's first routed assembly.

Guard band for the reference register
-------------------------------------

Sign-off counts a budget from the mean clock arrival at the registers, and the
grade's SDC counts it from the named register, so the two differ by that
register's offset from the mean. On the first assembly the offsets were +2.6,
+0.4 and -0.8 ps in the partition at SS, TT and FF, and -2.6, -0.2 and
+0.8 ps at the top. Every budget therefore carries a guard band of 5 ps. The
top's budgets are the specification's, so its SDC is 5 ps stricter on both
sides (480 ps and -5 ps for the host ports and the reset, 405 ps and -5 ps for
the channel ports, 105 and -5 ps for the scan ports, 2,005 and -5 ps in the
shift mode). The partition's budgets are its own, so its sign-off
configuration holds each of them 5 ps wider than its SDC. ``make GRADE=1200
check-reference-offset`` times each level's final layout one corner a session
and fails if the named register lies more than 5 ps from the mean at any of
SS, TT and FF. Sign-off's extraction can put it further off than the flow's
(+8.0 against +5.7 ps at FF on the top of run R85), so the top's ECO stage
moves the register's clock pin to a nearby leaf of its own tree when it lies
more than 4 ps from the mean at SS or FF by the flow's extraction.

Rebudget from flat timing
-------------------------

The grade's first routed assembly (runs R51 and R52) was timed flat with
both levels' netlists and SPEFs, and the partition alone with its own SDC, as
for the 1.05 GHz set (run R54). All ports met but one bit: ``scan_in[6]`` of
``u_codec2``, whose chain reaches its first scan flop from a lockup latch at
the partition edge in half a cycle, missed by 8.6 ps in the functional mode.
The scan inputs' floorplan budget (513 ps) was 91 ps short of what the latch
and the top's wire take, and the partition had spent the difference.

The rules are those of the 1.05 GHz rebudget, with a setup margin of 10 ps in
place of 60. At 833 ps the channel inputs leave 9 ps of flat slack, so a
60 ps margin would hand the partition a budget that no repair reaches. The
top is at its final floorplan, so the margin only has to cover the top's
rebuild on the rebudgeted partition. The hold margin stays 20 ps. This time the scan ports are rebudgeted too, since
the flat run showed the partition must meet their half-cycle paths. Only the
scan inputs' minimum stays at 0 ps. The rule would give 438 ps, but sign-off's
configuration holds the loosest budget of all inputs as one window, which each
group's own entry may only tighten, and a scan minimum of 438 ps above the
spine inputs' maximum of 219 ps leaves no window. The scan inputs carry no data
in this mode, so the stricter figure costs only a few hold buffers.

.. code-block:: none

   make GRADE=1200 flat-timing port-slack-alone
   python3 scripts/rebudget.py --flat build/g1200/flat/port_bits.tsv \
       --alone build/g1200/flat/alone/port_bits_alone.tsv \
       --sdc constraints/g1200/esc_codec_func.sdc --setup-margin 10 --hold-margin 20

=====================================  ======  ==============  ==============  ==============
ports                                  dir     before, ps      measured, ps    frozen, ps
=====================================  ======  ==============  ==============  ==============
``rst_n``, ``ing_*``, ``egr_ready``    in      -40 / 207       53.8 / 209.1    34 / 219
``ing_ready``, ``egr_valid``           out     18 / 576        -14.8 / 441.2   -35 / 451
``ing_credit*``, ``egr_*`` data        out     18 / 346        -53.2 / 126.4   -73 / 136
``chan_*``                             in      -30 / 465       8.9 / 477.9     -11 / 488
``chan_*``                             out     -26 / 512       -16.9 / 445.9   -37 / 456
``scan_in``                            in      0 / 513         458.4 / 604.4   0 / 614
``scan_out``                           out     -30 / 526       -28.0 / 498.6   -48 / 509
=====================================  ======  ==============  ==============  ==============

Each pair is minimum / maximum delay outside the partition, counted from the
named register. The spine's inputs and the channel inputs moved by less than
13 ps, which the estimates had right. The handshake and data outputs came
back 135 ps and 220 ps below the estimates, which took the outside delays of
the 1.05 GHz assembly, where the spine's paths had slack and were left long.
The partition gets that time. The grade's set is frozen with these budgets.

Across the boundary the first assembly's clock skew ran from 119.7 ps with the
capture before the launch (``ing_valid`` of ``u_codec3``) to 40.4 ps with the
capture after it (``egr_data``). ``make GRADE=1200 check-port-clocks`` holds
every later assembly of the grade within the setup margin beyond the first and
the hold margin beyond the second, from -130 to +60 ps. The sign-off configuration of the
grade's partition holds them 5 ps wider, as above.

Both levels were rebuilt on the frozen set (runs R58 and R60, and again in the
grade's release run R67). Flat timing of the rebuilt assembly met every port
in all four contexts, worst +7 ps of setup at ``scan_in`` of ``u_codec2`` and
29 ps of hold (R62; Port budget history, 1.2 GHz grade), the boundary skew
ran from -123.3 to +48.1 ps, and the named registers lay within 3.1 ps of the
mean clock arrival at both levels.

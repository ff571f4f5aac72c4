====================================
R11: first sign-off of the partition
====================================

The layout of R10 was run through the whole sign-off
(``signoff run signoff/esc_codec.toml --out build/signoff/esc_codec -j 8``,
27 minutes). LVS, DRC, electrical, clocks, placement, grid, equivalence and
gate-level simulation passed::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.015725 ns, chan_rx3_valid to gen_rx_port[3].u_port.u_clock_gate.u_icg/ENA; 7 of 27189 endpoints miss
    FAIL  ir           0 of 2 items passed
        fail drop/VSS: 4.3224 % (at most 0.75), 30.3 mV at u_encoder.gen_lane[2].u_lane.buffer[1][120]$_DFFE_PP_ (118.611, 208.98)
    FAIL  structure    5 of 6 items passed
        fail unread_input: chan_rx0_last, chan_rx1_last, chan_rx2_last, chan_rx3_last

==========================  ===========
figure                      R11
==========================  ===========
setup slack (func, SS)      -15.7 ps
hold slack (func, FF)       +8.5 ps
clock latency               307 ps
clock skew                  36 ps
port skew                   9 ps
clock slew                  24 ps
router violations           0
DRC markers                 0
IR drop (VSS, VDD)          4.32%, 0.94%
power                       78.6 mW
==========================  ===========

The setup misses are the channel ports' clock gate enables. A ``chan_rx*_valid``
or ``rst_n`` input reaches the enable through four gates, and the gate is
clocked about 120 ps before the registers, whose mean sets the port budget.

The drop is worst on the rails of the top and bottom rows at the die edge
(30 mV on VSS at the north edge east of the table bank, 12 mV at the south
edge); elsewhere it is 3 to 5 mV, against a limit of 5.25 mV. The grid of M5
and M6 straps at 10.8 um is too sparse for the partition's share of 0.75%.

Not run or not passed: the record check (no row for the block in
``runs/signoff.csv``, which needs a run with ``--record``), and the routing
check, which fails only because ``signoff/pending`` still lists the routing.

=======================
R09: a taller partition
=======================

The partition was sized at a 45% target and an aspect of 0.86 (179.66 x
208.98 um), which keeps the bank rows within the west half and gives the
middle band 121 um. Global route then closed with room on every edge::

    Total  4511763  2359910  52.31%   overflow 4,695 tracks over the adjusted capacity
    GRT-9010  5028 gcell edges exceed the adjusted capacity by 5207 tracks; all have free tracks.

The router still counts 22% of the die as crowded, at the bank rows' east end,
but with no gcell edge short of free tracks.

Setup after the repair on global routes read -84.7 ps at SS. Every failing
path of the top ten starts at ``rst_n``, which reaches each channel port's
clock gate enable and reset through ``port_reset_n = rst_n & reset_n``
(``esc_reset_pipe``) in one cycle, across the die to the east edge, against a
clock gate clocked about 130 ps before the registers::

    gen_rx_port[3].u_port.u_clock_gate.u_icg/ENA   required 1093.60  actual 1178.31  -84.71
    gen_tx_port[1].u_port.spare_valid/D            required 1211.08  actual 1259.62  -48.53

Detailed routing then stopped at once (DRT-0073): the north bank row and the
table bank stood off the M4 track grid, since the taller core put them at
y = 166.98 um. Their y is now rounded down to a whole number of M4 pitches
(0.048 um).

=========================  =========
figure                     R09
=========================  =========
core                       179.66 x 208.98 um
utilization after repair   49.8%
func WNS at SS             -84.7
func TNS at SS             -3,012
hold (worst scene)         +8.2
overflow                   4,695 (adjusted)
=========================  =========

Not checked in this run: detailed routing, fill, extraction and sign-off.

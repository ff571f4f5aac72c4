=========================
R10: the routed partition
=========================

The partition of R09 was built again from the floorplan with three changes:

* The north bank row and the table bank stand on the M4 track grid (their y a
  whole number of 0.048 um pitches), which detailed routing needs to reach the
  SRAM pins (DRT-0073 in R09).
* The spine-side and channel pins are on M4 only. Seven M6 pins had landed
  beside the M6 supply straps at the west edge, where the router found no way
  in.
* Each SRAM takes its clock from a copy of a register-tree buffer of the
  ungated clock. The search for that buffer had also passed through clock
  gates, and in R04 to R09 two SRAMs were hung below a lane's clock gate.

Global route closed at 51.3% of the tracks (3,721 over the adjusted capacity,
none over the real one), and detailed routing ended in under three minutes on
eight threads::

    [INFO DRT-0199]   Number of violations = 0.

The stage report of the final stage first showed hold at -39.9 ps at FF, on the
SRAM inputs of ``gen_dec_bank[0]``. The same layout timed from the written
SPEF met hold everywhere. The extraction's own annotation had left the clock
latencies 70 to 140 ps short, so the final stage now reads its SPEF back.

==========================  ======================
figure                      R10 (extracted)
==========================  ======================
core                        179.66 x 208.98 um
utilization                 49.4%
func WNS at SS              -10.9 ps (2 endpoints)
hold (worst scene)          +9.1 ps
router violations           0
hold buffers                about 8,000
==========================  ======================

The two setup misses start at ``rst_n`` and at ``chan_rx0`` ports and end at
the channel ports' clock gate enables (R09).

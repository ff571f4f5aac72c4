=============================================
R33: the partition at 66% with split banks
=============================================

R33 took the partition from the frozen netlist to GDS on the revised
floorplan (Floorplan, Partition placement): each direction's banks in two
facing pairs, one at the spine end and one at the channel end, the lanes
between them, the table bank beside the spine-end encode pair with its pins
facing east, and both pin groups in the middle band of the short edges. The
outline follows from the netlist at 66%, so nothing else in the flow changed.
It was judged at global route before detailed routing, then run to the end
and through a whole sign-off (``signoff run signoff/esc_codec.toml``, 14
minutes, without ``--record``).

Global route had no overflow after five extra passes. The first routes
overflowed by 6,660 tracks, against 151,030 for the first floorplan on
nearly the same core (R04):

==========================  ===============================================
global route                R33
==========================  ===============================================
first routes                6,660 tracks over on 3,814 gcell edges
after five extra passes     0 (1 track after the fourth)
tightest place              (54.7, 68.4) to (57.0, 70.7) um, 105% of what
                            detailed routing can fill
die above 100%              0.2%
==========================  ===============================================

The tightest area lies at the mouth of the spine-end pairs, just east of
them, where the ingress write bus, the egress read data and the near lanes'
bank buses meet. Layer use after global route was 22% on M2, 38% on M3, 40%
on M4, 29% on M5 and 34% on M6. Timing stayed within the period at every
stage:

=================  ==========  ==========  ==========
stage              WNS ps SS   hold ps SS  hold ps FF
=================  ==========  ==========  ==========
repair_setup       32.3        -55.5       -63.9
repair_hold        0.1         10.5        8.0
global_route       11.7        19.6        8.1
final              15.3        17.4        7.9
=================  ==========  ==========  ==========

The worst setup path at sign-off runs from the input port ``chan_tx3_ready``
to ``gen_tx_port[3].u_port.port_data[21]`` (+23.1 ps), at the port's budget.
The thinnest hold is inside a decoder lane's drain buffer at FF (+7.8 ps).
The sign-off passed every check but two: ``goals``, because the pending row
for the partition's die area had nothing left to fail under it (the row was
then removed), and ``record``, which compared the new figures with R28's
recorded ones in a run without ``--record``.

=====================================  ===================  ===================
figure                                 R28 (45% outline)    R33 (66% outline)
=====================================  ===================  ===================
die                                    179.71 x 210.06 um   195.37 x 131.76 um
die area                               37,750 um2           25,742 um2
utilization at the floorplan           44.9%                65.9%
utilization after routing              47.8%                69.5%
cells after routing                    85,872               83,827
setup, SS                              +10.8 ps             +23.1 ps
hold, FF                               +6.9 ps              +7.8 ps
IR drop                                0.67%                0.64% (4.5 mV)
power                                  75.1 mW              73.6 mW
clock latency and skew                 282 and 26 ps        250 and 22 ps
wire length                            665,260 um           542,462 um
mutants caught                         26 of 30, 19 of 20   26 of 30, 19 of 20
=====================================  ===================  ===================

The die-area goal (at most 26,000 um2) is met. The RTL did not change, so the
table register copy per bank, the plan's next step had this floorplan
overflowed, was not needed.

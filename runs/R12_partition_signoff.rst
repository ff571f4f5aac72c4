=========================================
R12: inset core, denser straps, sign-off
=========================================

R12 rebuilt the partition from synthesis with three changes from R11:

* The channel ports' clock gates no longer see ``rst_n`` or the ports'
  valids through the reset logic. The valid and ready flops run on the free
  clock, and the data registers' gates open on one OR of valids.
* The core stands two rows (0.54 um) inside the north and south die edges.
  In R11 the rails on the die edges had one via stack each, against one at
  every M5 strap elsewhere, and dropped 30 mV at the north edge.
* The M5 straps are 0.216 um wide every 5.4 um (0.12 um every 10.8 um in R11),
  since the drop along the M5 straps between the M6 pins was 5 to 6 mV in the
  lane regions against a limit of 5.25 mV.

The flow took 7 minutes from synthesis to the final stage on eight threads,
and the GDS stream 2 more. Global routing closed with room on every edge::

    GRT-9010  880 gcell edges exceed the adjusted capacity by 909 tracks; all have free tracks.
    DRT-0199  Number of violations = 0.

The whole sign-off run (29 minutes, ``--record``) passed every check but one::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 12 pins over; worst rebuffer8670/A 0.42 ns (at most 0.32)

The twelve pins are on the scan enable's buffer tree. ``scan_en`` is held by
case analysis in both modes, so the flow's timer gives that tree no slew and
the repairs after the clock tree left an INVxp67 driving seven BUFx8 inputs
over 22 fF. The global-route stage now repairs the case-analysis port nets
again on the routed wires, with a 20% slew margin (run R13).

==========================  =====================  ====================
figure                      R11                    R12
==========================  =====================  ====================
setup slack (func, SS)      -15.7 ps               +22.4 ps
hold slack (FF)             +8.5 ps                +7.2 ps
IR drop, worst rail         4.32%                  0.67%
clock latency, skew         307, 36 ps             310, 32 ps
port skew                   9 ps                   13 ps
power (workload, TT)        78.6 mW                77.7 mW
die                         179.66 x 208.98 um     179.71 x 210.06 um
router violations, DRC      0, 0                   0, 0
failing checks              slack, ir, structure   electrical
==========================  =====================  ====================

=================================
R03: output ports with a spare
=================================

After the output port change of R02 the partition was synthesized and placed
again. The synthesized netlist grew from 70,948 to 71,282 cells and from
13,041 to 13,248 registers (the spare entries of the five output ports).

=================  ========  ========
figure             R02       R03
=================  ========  ========
func WNS at SS     -12.1     +20.2
func TNS at SS     -226      0
hold at FF         -9.9      -12.6
=================  ========  ========

The hold figure is with ideal clocks, before the tree and hold repair, and is
not yet a result. All partition bench runs passed on the changed RTL at the
same lane rates.

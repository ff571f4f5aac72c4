=====================================
R29: trial of the top's new grid
=====================================

The first top sign-off dropped 10.5% (VDD) and 10.7% (VSS) against 2.25%
once each partition counted at 74.6 mW (R26 follow-up, ``--only power,ir``).
The drop analysis's current file showed why: each partition's whole current
(106.6 mA a net) enters its twenty M6 pins at the partition's centre line,
5.3 mA a pin, and flowed along the 0.288 um pins to the nearest M7 strap,
1.1 um away in the east column and 8.6 and 13 um away in the west column::

    M6 92.856,92.724 -> 105.84,92.724    3.90 mA
    M6 105.84,92.724 -> 114.456,92.724   3.91 mA

R29 rebuilt R24's top, on R27's partition views, from the power stage to
the final stage with the new grid (plan, Power grid and IR drop), and ran ``signoff run signoff/chiffchaff_esc.toml
--only power,ir`` on it (17 minutes):

=====  ===========  ===========
net    R26 drop     R29 drop
=====  ===========  ===========
VDD    10.47%       1.23% (8.6 mV)
VSS    10.75%       6.88% (48.2 mV at ``u_codec3``)
=====  ===========  ===========

VDD met. VSS still ran 10.5 um along its M6 pins, because the cluster's VSS
M7 straps were missing: they stood 0.064 um from the VDD straps, under the
0.072 um that the technology LEF asks beside wires wider than 0.033 um, and
the grid generator dropped every strap of the second call that broke it. The
same trial showed that a strap's offset names its centre line, and that
without ``-nets`` the first strap of a pair is VSS, so the M8 bands lay on
the wrong side of the partition pin pairs. The fixes, all in the next top
run (R30):

* the cluster steps 0.64 um (gap 0.096 um) and is one call with its seven
  nets in order;
* every offset is a centre line and every pair names ``-nets {VDD VSS}``;
* the power stage checks after the grid is built that the straps on the
  column lines and the M8 bands beside the pin pairs carry the right net,
  and stops otherwise (it stopped the first try of the second fix);
* south M7 pins keep four tracks from a strap: the trial's routing had one
  spacing violation between ``host_in_last`` and a 0.544 um VDD strap.

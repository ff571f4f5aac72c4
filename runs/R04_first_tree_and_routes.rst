======================================
R04: first clock tree and global route
======================================

The partition of R03 (195.32 x 130.68 um, 66% target) was taken through the new
stages: clock tree, setup repair with the SDC read again behind the tree, hold
repair and global route.

The tree was built on the register clock with the nine SRAM clock pins taken
off, and each SRAM was then fed by a copy of the nearest register-tree buffer of
its clock. With ``set_wire_rc -clock`` on M5, BUFx12f cells and a 25 ps bound,
the tree read::

    CTS-0901  Latency 299.1 - 319.6 ps, skew 20.4 ps, largest slew at a register 30.5 ps
    CTS-0018  Created 1022 clock buffers.

Once the SDC was read with the tree built, the port budgets counted from the
registers' mean arrival, and setup at SS moved from -280 ps (ideal port
timing against a propagated clock) to -58 ps before repair.

Hold repair at a margin of 15 ps stopped at its buffer limit (RSZ-0060) after
8,800 buffers, most of them on the SRAM inputs. At 8 ps it met, with 6,227
buffers.

Global route then failed on congestion::

    M4   92.68%   M6   99.02%   total overflow 151,030 tracks
    GRT-9012  69% of the die asks for more than detailed routing can fill

===================  ========
figure               R04
===================  ========
func WNS at SS       -36.6
hold (worst scene)   +3.3
overflow             151,030
core area um2        25,524
===================  ========

The floorplan, not a setting, was at fault: 85% of the derated tracks were
in use on average. The die was made larger in R05.

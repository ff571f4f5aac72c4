===========================
R02: first placement
===========================

Both levels were placed at full size with scan flops swapped in and the chains
stitched by location (``make place``).

The partition came to 194.72 x 130.14 um at 65.9% after the scan swap, and
missed setup by 12.1 ps in the functional mode at SS::

    u_packer.head_data[14]  (SDFHx1)   required 893.71  actual 905.8
    start: chan_tx0_ready, about 12 gate levels

Every path that failed started at a ``chan_tx{k}_ready`` input and ended in
the packer's header or FIFO registers. The port budget leaves 280 ps inside
after 642 ps outside, and the load ready of the output port register group was
``~port_valid | port_ready``, so the port's ready steered the packer's whole
word selection. The rule that every input reaches a register through a few
gates was broken there.

The fix was in the RTL: the output port register group got a spare entry and a
registered load ready (R03).

The top placed at +44.3 ps with the gated spine, hold +2.8 ps at FF with ideal
clocks. Shift mode met at both levels.

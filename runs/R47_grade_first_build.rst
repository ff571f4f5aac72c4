=====================================================
R47 to R50: the 1.2 GHz grade's first build at 833 ps
=====================================================

R47 built the partition at 833 ps from the 1.05 GHz grade's floorplan and
settings, with the grade's first constraint set (``make GRADE=1200
final-esc_codec``, 8 threads, 12 minutes to GDS). R48 placed the top on views
of the placed partition, and R49 built the top to GDS on views of R47's routed
partition. R50 was a sign-off run of R47's partition, stopped after 16 groups
once the cause below was found.

Synthesis estimated -215.9 ps, and placement met every class of path with at
least 43 ps at SS with an ideal clock. The partition's path classes at
placement are those of the timing plan (Design plan, 1.2 GHz grade), since
R51 placed the same netlist again.

Stages 9 to 12 ran with ideal clocks
====================================

The stage reports showed the partition's hold at placement, -15.1 ps at SS,
unchanged after the tree and its repairs, and the top's setup at +59.1 ps
after repair where the tree stage had read -41.8 ps::

    8_cts           func_ss  -41.8   hold -58.4
    9_repair_setup  func_ss   59.1   hold  14.8
    13_eco          func_ss  -24.3   hold -42.6

The 1.05 GHz SDC take their reference from the sign-off helper, which sets
every clock propagated once the tree is built. The grade's SDC name their
register and skip the helper, so the stages that read the SDC after the tree
(repair, global and detailed routing) worked on ideal clocks, and only the ECO
stage and the final report, which propagate the clocks themselves, saw the
tree. The ECO stage then had to carry all of it:

=====================  =============  ==============  =============
level                  before ECO     after ECO       cells added
=====================  =============  ==============  =============
partition (R47)        +13.2 / -27.4  +3.9 / +6.6     4,664 in 1 round
top (R49)              -24.3 / -42.6  -3.6 / +8.3     5,181 in 2 rounds
=====================  =============  ==============  =============

Setup at SS / hold at FF, ps. The top's last miss was the host output stage's
clock gate enable, from ``host_out_ready`` through four gates and a hold
buffer, against a gate clocked 159 ps before the named reference register.

The grade's SDC now propagate the clocks themselves once the tree is built
(commit of R51). R50's sign-off had passed ``slack`` (36 items) on R47's
partition before it was stopped.

Not kept
========

R47 to R49's databases were rebuilt by R51 and R52. The figures above are from
their stage reports.

===========================================================
R51 to R57: the 1.2 GHz grade's first assembly and rebudget
===========================================================

All runs at 833 ps with ``make GRADE=1200`` on 8 threads, from the 1.05 GHz
grade's floorplans. Slack is setup at SS and hold at FF, in ps.

================  ===============  ===========================================================
run               level            what it decided
================  ===============  ===========================================================
R48               top              placement on views of the placed partition: the first read
                                   of the top's path classes (Design plan, 1.2 GHz grade)
R51               partition        GDS with the clocks propagated after the tree (the fix of
                                   R47): +13.6 / +7.8, 84,239 cells, 10.4% SLVT
R52               top              GDS on R51's views: +6.1 / +8.1, 42,781 cells of its own,
                                   3.7% SLVT; the die came out 486.00 um wide, 0.11 um wider
                                   than the 1.05 GHz die
R53               partition        sign-off on R51, SIGNOFF FAIL: ``sdc`` (the named reference
                                   register 2.8 ps from the mean clock arrival), ``power`` and
                                   ``ir`` (workload at 0.952 ns from the 1.05 GHz design file),
                                   ``record`` (no row yet); ``drc``, ``mutants``, ``gatesim``,
                                   ``lvs`` and ``slack`` passed; setup +17.9, hold +7.4; lane
                                   rates 0.9941 and 0.9939
R54               both             flat timing of R51 and R52: ``func_ss`` -8.6 at
                                   ``u_codec2/scan_in[6]``, hold +14.8 (SS) and +7.8 (FF); the
                                   rebudget's measured table
R55, R56          both             partition (+7.2 / +7.7) and top (+5.7 / +8.0) on the
                                   rebudgeted set, in a build folder of their own; the scan
                                   inputs' minimum was then 438 ps, which the sign-off
                                   configuration could not hold (Timing constraints, Rebudget
                                   from flat timing), so the frozen set keeps 0 ps
R57               both             flat timing of R55 and R56: ``func_ss`` +5.7, hold +10.7
                                   (SS) and +7.7 (FF), every port met in all four contexts
================  ===============  ===========================================================

Worst setup path of each class on R51 and R52's final databases (``make
GRADE=1200 path-classes``, functional mode at SS):

=====================================  ========  =====================================================
class                                  slack     worst path
=====================================  ========  =====================================================
partition, lane loop stage 1           +16.7     a decoder lane's step count to its update width
partition, lane loop stage 2           +66.6     an encoder lane's update to its absorbed word
partition, SRAM read                   +281.2    a decode bank's read data to the egress FIFO
partition, SRAM address and write      +425.0    an encode bank's address register to the SRAM
partition, inputs                      +13.6     ``chan_tx2_ready`` to the channel port
partition, outputs                     +20.1     a lane register to ``scan_out``
top, host inputs                       +6.1      ``host_in_valid`` to the host input register
top, host outputs                      +113.5    host output register to ``host_out_data``
top, spine to partitions               +100.2    the reset pipe to a partition's ``rst_n``
top, partitions to spine               +177.2    a partition's ``ing_ready`` to the credit register
top, scan chains across the edges      +11.0     lockup latch to a partition's ``scan_in``
top, spine alone                       +9.7      egress read pointer to the host output register
top, channel inputs                    +33.0     a channel input to its partition pin
top, channel outputs                   +143.8    a partition pin to a channel output
=====================================  ========  =====================================================

The reference registers lay +2.6, +0.4 and -0.8 ps from the mean clock
arrival in R51 at SS, TT and FF, and -2.6, -0.2 and +0.8 ps in R52. Across the
boundary the clock skew of R54 ran from -119.7 to +40.4 ps. These gave the
guard band and the boundary skew bars of the frozen set (Timing constraints,
1.2 GHz grade).

Not kept
========

The databases of R47 to R57 were lost with the machine's build cache and
were not rebuilt; the figures above are from their reports at the time. The
frozen set was built again from the committed files from R58 on.

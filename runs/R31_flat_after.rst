==================================
R31: flat timing, the "after"
==================================

R31 timed R30's top with four copies of R28's partition flat (``make
flat-timing``, under two minutes), with the constraints as frozen after the
rebudget. Two fixes of the flat script came first. The top's SDC counts its
port budgets from the spine's registers, as in the top's own sign-off, since
flat the partitions' registers pulled the mean 150 ps later. And its
reference register is now chosen with the wires read: chosen without them,
it lay 45 ps after the spine's mean, and two host input bits read -5.6 ps
where the top's own timing gives +21.2 ps. The report now gives the spine's
mean, 384.3 ps at SS and 229.6 ps at FF, the same as the top alone.

=========  ========  ========  ========  ==================================
scene      WNS ps    TNS ps    hold ps   where
=========  ========  ========  ========  ==================================
func_ss    -0.0      0         +11.7     lockup latches that borrow
func_ff    +153.5    0         +1.3      ``chan_rx3`` data into ``u_codec3``
shift_ss   +4445.5   0         +11.7
shift_ff   +4677.5   0         +1.3
=========  ========  ========  ========  ==================================

The nine endpoints at zero setup slack are scan lockup latches in the
functional mode, which borrow time and are met. The worst register path has
+10.6 ps (``host_in`` into ``u_host_in``). Every partition port meets setup
and hold in all four contexts (the "after" table of
``doc/budget_history.rst``); the thinnest is +1.3 ps of hold at FF on
``chan_rx3_data`` into the north-west partition. Internal partition paths
read +15.8 ps setup and +6.1 ps hold, the same as the partition alone.

The boundary skew runs from -148.9 ps (``egr_valid`` at ``u_codec2``) to
+92.8 ps (``scan_in`` at ``u_codec3``), inside the -235 to +130 ps that the
budgets hold (``make check-port-clocks`` passes).

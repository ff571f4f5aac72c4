===============================
R25: flat timing, the "before"
===============================

R25 timed R24's top with four copies of R14's partition flat, each with its
own SPEF (``make flat-timing``, two minutes at 9 GB). A first try read the
SPEF files before the scenes were defined, and the partitions' wires were then
bare at SS and FF: their internal hold read -32.5 ps against +8.0 ps in the
partition's own sign-off. Read after the scenes, the partitions agree with it
(internal hold +8.3 ps at FF, setup +53.0 ps at SS).

=========  ========  ========  ========  =============================
scene      WNS ps    TNS ps    hold ps   where
=========  ========  ========  ========  =============================
func_ss    -38.7     -383.8    -12.2     host_in_data, host_in_credit
func_ff    +167.1    0         -18.9     host_in_credit
shift_ss   +4485.6   0         -12.2     host_in_credit
shift_ff   +4691.1   0         -18.9     host_in_credit
=========  ========  ========  ========  =============================

Every partition port meets setup and hold in all four instances (the
"before" table of ``doc/budget_history.rst``). The misses are the top's own
host ports. The SDC counts port delays from the mean clock arrival of the
registers it times, and flat that mean (524 ps at SS, at a partition register)
is set by the partitions' 53,000 registers, while the spine's host registers
see 371 ps. The top's own timing, with the partitions as views, counts from
the spine's registers and meets::

    host_in_data[1]   input external delay 475.00 from 523.95, required 1274.62, arrival 1313.28, slack -38.66

The spine's registers at the partitions' stream ports are clocked 65 to 156 ps
after the partitions' port registers (``make check-port-clocks``: 60 port
groups over the 30 ps that the partition budgets assumed). Both are listed in
``signoff/pending``; the rebudget that the flat report calls for was not made
in this pass.

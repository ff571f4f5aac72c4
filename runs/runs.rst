====
Runs
====

One row a run, in the order the runs started. Slack and hold are in ps at SS
(hold at FF), area is the core. Each run that decided something has a record
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - note
   * - R01
     - both
     - synthesis
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - LANES = 8 kept; spine too large without clock gates (``R01_trial_synthesis.rst``)
   * - R02
     - esc_codec
     - detailed placement
     - -12.1
     - -226
     - -9.9
     - n/a
     - n/a
     - 25,341
     - chan_tx ready into the packer (``R02_first_placement.rst``)
   * - R02
     - chiffchaff_esc
     - detailed placement
     - +44.3
     - 0
     - +2.8
     - n/a
     - n/a
     - 128,216
     - spine 49.7 um wide at 66%
   * - R03
     - esc_codec
     - detailed placement
     - +20.2
     - 0
     - -12.6
     - n/a
     - n/a
     - 25,341
     - output ports with a registered ready (``R03_port_ready.rst``)

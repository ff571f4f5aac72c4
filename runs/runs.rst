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
   * - R04
     - esc_codec
     - global route (failed)
     - -36.6
     - -678
     - +3.3
     - 151,030
     - n/a
     - 25,524
     - first tree, SRAM clocks on the register tree (``R04_first_tree_and_routes.rst``)
   * - R05
     - esc_codec
     - global route (failed)
     - -18.0
     - -62
     - +8.0
     - 92,084
     - n/a
     - 32,459
     - 52% at aspect 1.3 (``R05_floorplan_for_routes.rst``)
   * - R06
     - esc_codec
     - global route (failed)
     - -20.3
     - -75
     - +8.0
     - 23,970
     - n/a
     - 32,452
     - aspect 1.0, route adjustment 0.20
   * - R07
     - esc_codec
     - global route (failed)
     - -31.0
     - -112
     - +6.7
     - 24,483
     - n/a
     - 32,452
     - table bank at the north row's east end
   * - R08
     - esc_codec
     - global route (failed)
     - -51.8
     - -1,381
     - +8.1
     - 26,680
     - n/a
     - 32,452
     - routability-driven placement, dropped
   * - R09
     - esc_codec
     - global route
     - -84.7
     - -3,012
     - +8.2
     - 4,695 adjusted, none raw
     - n/a
     - 37,545
     - 45% at aspect 0.86; rst_n to port clock gates (``R09_tall_partition.rst``)
   * - R10
     - esc_codec
     - final (routed, extracted)
     - -10.9
     - -11
     - +9.1
     - 3,721 adjusted, none raw
     - 0 (router)
     - 37,545
     - pins on M4, banks on the M4 grid, SRAM clocks off the gates (``R10_routed_partition.rst``)
   * - R11
     - esc_codec
     - sign-off
     - -15.7
     - -26
     - +8.5
     - n/a
     - 0
     - 37,545
     - LVS and DRC pass; IR 4.3%, port clock gates, unread inputs (``R11_partition_signoff.rst``)
   * - R12
     - esc_codec
     - sign-off
     - +22.4
     - 0
     - +7.2
     - 909 adjusted, none raw
     - 0
     - 37,556
     - inset core, M5 straps at 5.4 um, port gates fixed; fails only the scan enable's slew (``R12_partition_signoff.rst``)
   * - R13
     - esc_codec
     - sign-off
     - +24.9
     - 0
     - +7.0
     - 909 adjusted, none raw
     - 0
     - 37,556
     - scan enable tree raised; every check passes but two stale pending rows (``R13_scan_enable_tree.rst``)
   * - R14
     - esc_codec
     - sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +8.0
     - none over the real capacity
     - 0
     - 37,556
     - scan strips counted in microns: 10,000 fewer cells, half the wire (``R14_partition_signed_off.rst``)
   * - R20
     - chiffchaff_esc
     - global route (failed)
     - +106.6 (placed)
     - 0
     - n/a
     - 10,447
     - n/a
     - 185,390
     - 40 um spine, spine cells spilled into the row channel (``R20_top_floorplan.rst``)
   * - R21
     - chiffchaff_esc
     - global route
     - +38.6
     - 0
     - +8.0
     - 45 adjusted, none raw
     - n/a
     - 187,965
     - scan strips counted in microns, chains grouped by clock gate (``R21_scan_strips.rst``)
   * - R22
     - chiffchaff_esc
     - final (GDS merge stopped)
     - +71.0
     - 0
     - +4.0
     - 61 adjusted, none raw
     - 0
     - 188,957
     - north pair on the M4 pitch, south pins clear of the straps (``R22_routed_top.rst``)
   * - R23
     - chiffchaff_esc
     - GDS, between-layout sign-off
     - +34.6
     - 0
     - +8.2
     - 62 adjusted, none raw
     - 0
     - 188,957
     - GDS merge in 5.5 minutes, second tall partition (``R23_top_on_new_partition.rst``)
   * - R24
     - chiffchaff_esc
     - GDS, sign-off
     - +36.6
     - 0
     - +7.8
     - 78 adjusted, none raw
     - 0
     - 188,957
     - the project's flow on R14's partition (``R24_top_routed_in_tree.rst``)
   * - R25
     - both, flat
     - flat timing
     - -38.7
     - -384
     - -18.9
     - n/a
     - n/a
     - 188,957
     - host ports against the flat mean arrival; every partition port met (``R25_flat_timing.rst``)
   * - R26
     - chiffchaff_esc
     - sign-off
     - +43.1
     - 0
     - +7.4
     - n/a
     - 4,003 (all in SRAMs)
     - 188,957
     - timing, clocks, LVS pass; IR 10.7% with the partitions' power, drc and equivalence listed (``R26_top_signoff.rst``)
   * - R27
     - esc_codec
     - sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +8.0
     - none over the real capacity
     - 0
     - 37,556
     - R14's layout, its GDS streamed again without dates; the whole run passes on that file
   * - R28
     - esc_codec
     - sign-off, SIGNOFF PASS
     - +10.8
     - 0
     - +6.9
     - none over the real capacity
     - 0
     - 37,556
     - rebuilt on the budgets frozen from flat timing; 85,872 cells routed (``R28_partition_rebudget.rst``)
   * - R29
     - chiffchaff_esc
     - power and IR drop only
     - +6.8
     - 0
     - +7.5
     - none over the real capacity
     - 1 (router)
     - 188,957
     - trial of the new grid above M6: VDD 1.23%, VSS 6.88% while the cluster's VSS straps were dropped (``R29_top_grid_trial.rst``)
   * - R30
     - chiffchaff_esc
     - sign-off, open on tool rows only
     - +14.7
     - 0
     - +7.6
     - none over the real capacity
     - 4,071 (all in SRAMs)
     - 188,957
     - new grid: IR 1.24% against 2.25%; drc, equiv, rtl and mutants listed as limits of the check (``R30_top_new_grid.rst``)
   * - R31
     - both, flat
     - flat timing
     - -0.0 (latches); +10.6 at registers
     - 0
     - +1.3
     - n/a
     - n/a
     - n/a
     - the "after" of the budget history; every scene and context meets (``R31_flat_after.rst``)
   * - R32
     - chiffchaff_esc
     - sign-off, SIGNOFF OPEN
     - +14.7
     - 0
     - +7.6
     - none over the real capacity
     - 4,071 (all in SRAMs)
     - 188,957
     - R30's layout with the partitions' scan inputs held at 0; 27 checks pass, drc and mutants listed (``R32_top_signoff_open.rst``)
   * - R33
     - esc_codec
     - sign-off, all checks but the record and the stale goal row
     - +23.1
     - 0
     - +7.8
     - 0 (6,660 on the first routes)
     - 0
     - 25,531
     - 66% outline, 195.37 x 131.76 um: bank pairs at both ends of each half (``R33_partition_66.rst``)
   * - R34
     - chiffchaff_esc
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 129,964
     - the 11.88 um row channel put the north pair's supply pins off the M8 phase (``R34_top_66_trials.rst``)
   * - R35
     - chiffchaff_esc
     - global route
     - -99.8
     - -1,558
     - +20.2
     - 190,227
     - n/a
     - 128,596
     - a 66% spine spilled into the row channel (``R34_top_66_trials.rst``)
   * - R36
     - chiffchaff_esc
     - GDS, flat timing
     - +57.7; flat +29.5
     - 0
     - +8.4; flat -1.7
     - 0
     - 0
     - 132,241
     - spine at 52%, row channel closed; flat hold missed on optimistic fast views (``R34_top_66_trials.rst``)
   * - R37
     - chiffchaff_esc, flat
     - GDS, flat timing
     - +53.3; flat +38.5
     - 0
     - +8.5; flat +7.9
     - 0
     - 0
     - 132,241
     - partition views from the final SPEF; every port meets in all four contexts (``R37_top_66.rst``)
   * - R38
     - chiffchaff_esc
     - sign-off, open on the tool rows and three stale rows
     - +48.9
     - 0
     - +8.4
     - 0
     - 4,474 (all in SRAMs)
     - 132,240
     - R37's layout; drc and mutants listed, levels, goals and record failed on rows that went stale with the new outline (``R37_top_66.rst``)
   * - R39
     - both
     - release run, ``make signoff``: partition SIGNOFF PASS, top SIGNOFF OPEN
     - +23.1 / +48.9
     - 0
     - +7.8 / +8.4
     - 0
     - 0 / 4,474 (all in SRAMs)
     - 25,531 / 132,240
     - release 1.0 at commit ``0d76b25``, from a clean checkout; own checks 6 of 6 (``R39_release.rst``)
   * - R40
     - both
     - ``signoff run --release``: partition SIGNOFF PASS, top SIGNOFF FAIL on the two tool rows
     - +23.1 / +48.9
     - 0
     - +7.8 / +8.4
     - 0
     - 0 / 4,474 (all in SRAMs)
     - 25,531 / 132,240
     - R39's build under the release bars, which take no open item (``R40_release_bars.rst``)
   * - R41
     - esc_codec
     - whole sign-off: SIGNOFF FAIL on ``record`` alone (power moved)
     - +37.6
     - 0
     - +7.4
     - 0
     - 0
     - 25,531
     - SRAM clocks gated by their chip enables, outline held; 51.25 mW; north SRAM clock pins at 68 ps of slew (``R41_gated_srams.rst``)
   * - R42
     - esc_codec
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +27.2
     - 0
     - +7.0
     - 0
     - 0
     - 25,531
     - each SRAM gate with its own buffer, one tree level higher; 51.24 mW (``R41_gated_srams.rst``)
   * - R43
     - esc_codec
     - ECO stage on R39's routed partition, three trials
     - +15.3 to +25.4
     - 0
     - +7.9 to +14.1
     - 0
     - 0
     - 25,531
     - no change at the committed targets; 2,738 hold buffers routed clean at a 12 ps hold target (``R43_eco_stage.rst``)
   * - R44
     - chiffchaff_esc
     - GDS and views on R42's partition views; sign-off cut off by a machine restart
     - +57.3 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0 (router)
     - 132,240
     - top rebuilt for the 51.24 mW partition; no sign-off report left, R45 took its place (``R45_release.rst``)
   * - R45
     - both
     - release run, ``make signoff``: partition SIGNOFF PASS, top SIGNOFF OPEN
     - +27.2 / +53.7
     - 0
     - +7.0 / +7.9
     - 0
     - 0 / 4,422 (all in SRAMs)
     - 25,531 / 132,240
     - release 1.1 at commit ``f364c53``, from a clean checkout; 51.24 and 214.17 mW; own checks 7 of 7 (``R45_release.rst``)
   * - R46
     - both
     - ``signoff run --release``: partition SIGNOFF PASS, top SIGNOFF FAIL on the two tool rows
     - +27.2 / +53.7
     - 0
     - +7.0 / +7.9
     - 0
     - 0 / 4,422 (all in SRAMs)
     - 25,531 / 132,240
     - R45's build under the release bars, which take no open item (``R46_release_bars.rst``)
   * - R47
     - esc_codec
     - 1.2 GHz grade, GDS with the first constraint set
     - +3.9
     - 0
     - +6.6
     - 0
     - not kept
     - 25,531
     - stages 9 to 12 ran with ideal clocks; the ECO stage added 4,664 cells (``R47_grade_first_build.rst``)
   * - R48
     - chiffchaff_esc
     - 1.2 GHz grade, detailed placement on placed partition views
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - 132,240
     - first read of the top's path classes (``R51_grade_assembly.rst``)
   * - R49
     - chiffchaff_esc
     - 1.2 GHz grade, GDS on R47's views
     - -3.6
     - not kept
     - +8.3
     - 0
     - not kept
     - 132,240
     - host output clock gate enable missed after two ECO rounds (``R47_grade_first_build.rst``)
   * - R50
     - esc_codec
     - 1.2 GHz grade, sign-off of R47, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,531
     - stopped after 16 groups once R47's ideal clocks were found (``R47_grade_first_build.rst``)
   * - R51
     - esc_codec
     - 1.2 GHz grade, GDS with propagated clocks
     - +13.6
     - 0
     - +7.8
     - 0
     - not kept
     - 25,531
     - 84,239 cells, 10.4% SLVT (``R51_grade_assembly.rst``)
   * - R52
     - chiffchaff_esc
     - 1.2 GHz grade, GDS on R51's views
     - +6.1
     - 0
     - +8.1
     - 0
     - not kept
     - not kept
     - die 0.11 um wider than 1.05 GHz; 3.7% SLVT (``R51_grade_assembly.rst``)
   * - R53
     - esc_codec
     - 1.2 GHz grade, sign-off of R51: SIGNOFF FAIL
     - +17.9
     - 0
     - +7.4
     - 0
     - passed
     - 25,531
     - sdc (reference offset), power and ir (0.952 ns workload), record (``R51_grade_assembly.rst``)
   * - R54
     - both
     - 1.2 GHz grade, flat timing of R51 and R52
     - -8.6
     - -9
     - +7.8
     - n/a
     - n/a
     - n/a
     - ``u_codec2/scan_in[6]``; rebudget from it (``R51_grade_assembly.rst``)
   * - R55
     - esc_codec
     - 1.2 GHz grade, GDS on the rebudgeted set
     - +7.2
     - 0
     - +7.7
     - 0
     - not kept
     - 25,531
     - scan input minimum 438 ps, later set back to 0 (``R51_grade_assembly.rst``)
   * - R56
     - chiffchaff_esc
     - 1.2 GHz grade, GDS on R55's views
     - +5.7
     - 0
     - +8.0
     - 0
     - not kept
     - 132,240
     - on R55's views (``R51_grade_assembly.rst``)
   * - R57
     - both
     - 1.2 GHz grade, flat timing of R55 and R56
     - +5.7
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
     - every port met in all four contexts (``R51_grade_assembly.rst``)
   * - R58
     - esc_codec
     - 1.2 GHz grade, GDS on the frozen set
     - +7.7
     - 0
     - +7.7
     - 0
     - 0
     - 25,531
     - 83,480 cells, 8.6% SLVT (``R58_grade_frozen_build.rst``)
   * - R59
     - both
     - 1.05 GHz grade, release run of 1.2, ``make signoff RECORD=1``: partition SIGNOFF PASS, top SIGNOFF OPEN
     - +27.2 / +53.7
     - 0
     - +7.0 / +7.9
     - 0
     - 0 / 4,422 (all in SRAMs)
     - 25,531 / 132,240
     - at commit ``3d75646`` from a clean checkout, R45's figures again; own checks 7 of 7 (``R59_R68_release.rst``)
   * - R60
     - chiffchaff_esc
     - 1.2 GHz grade, GDS on R58's views
     - +14.7
     - 0
     - +8.8
     - 0
     - 0
     - 132,240
     - 42,120 cells, 3.5% SLVT (``R58_grade_frozen_build.rst``)
   * - R61
     - esc_codec
     - 1.2 GHz grade, sign-off of R58, timing, power and ir only
     - +11.4
     - 0
     - +7.5
     - n/a
     - n/a
     - 25,531
     - 55.73 mW at 0.833 ns (``R58_grade_frozen_build.rst``)
   * - R62
     - both
     - 1.2 GHz grade, flat timing of R58 and R60
     - +7.4
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
     - every port met in all four contexts (``R58_grade_frozen_build.rst``)
   * - R63
     - chiffchaff_esc
     - 1.2 GHz grade, sign-off of R60, logic, layout and timing
     - +13.9
     - 0
     - +8.6
     - 0
     - n/a
     - 132,240
     - power and ir need the partition's whole report (``R58_grade_frozen_build.rst``)
   * - R64
     - chiffchaff_esc
     - 1.2 GHz grade, sign-off of R60, power, ir, mutants, drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,314 (all in SRAMs)
     - 132,240
     - 233.57 mW; mutants 23 of 30 (``R58_grade_frozen_build.rst``)
   * - R65
     - both
     - 1.2 GHz grade, release run at ``c1cd2ce``, stopped at sign-off
     - +7.7 / +14.7 (flow)
     - 0
     - +7.7 / +8.8 (flow)
     - 0
     - 0
     - 25,531 / 132,240
     - no sign-off configuration found: the shell read the level and the grade suffix as one variable (``R59_R68_release.rst``)
   * - R66
     - both
     - 1.05 GHz grade, ``signoff run --release`` on R59: partition SIGNOFF PASS, top SIGNOFF FAIL on the two tool rows
     - +27.2 / +53.7
     - 0
     - +7.0 / +7.9
     - 0
     - 0 / 4,422 (all in SRAMs)
     - 25,531 / 132,240
     - R46's verdicts again (``R59_R68_release.rst``)
   * - R67
     - both
     - 1.2 GHz grade, release run of 1.2, ``make signoff GRADE=1200 RECORD=1``: partition SIGNOFF PASS, top SIGNOFF FAIL on ``routing`` alone, whose router was killed when memory ran out
     - +11.4 / +13.9
     - 0
     - +7.5 / +8.6
     - 0
     - 0 / 4,314 (all in SRAMs)
     - 25,531 / 132,240
     - at commit ``1ca09c3`` from a clean checkout; 55.73 and 233.57 mW; own checks 7 of 8, check-views the listed miss; the top judged again in R69 (``R59_R68_release.rst``)
   * - R68
     - both
     - 1.2 GHz grade, ``signoff run --release`` on R67's build
     - +11.4 / +13.9
     - 0
     - +7.5 / +8.6
     - 0
     - 0 / 4,314 (all in SRAMs)
     - 25,531 / 132,240
     - partition SIGNOFF PASS, top SIGNOFF FAIL on the two tool rows only (``R59_R68_release.rst``)
   * - R69
     - chiffchaff_esc
     - 1.2 GHz grade, the top's whole sign-off again on R67's build, alone: SIGNOFF OPEN on the two tool rows
     - +13.9
     - 0
     - +8.6
     - 0
     - 0 / 4,314 (all in SRAMs)
     - 132,240
     - 233.57 mW; routing passed; recorded (``R59_R68_release.rst``)
   * - R70
     - both
     - release 1.2 rebuilt from commit 7cd334f at both grades, 8 threads: final DEF, GDS and views byte for byte R59's and R67's
     - +25.4 / +7.7 (flow)
     - 0
     - +7.2 / +7.7
     - 0
     - 0
     - 25,531 / 132,240
     - base of release 1.3 (``R70_R74_parity_eco.rst``)
   * - R71
     - both
     - 1.05 GHz: ECO netlist proved, routed base updated, ECO stage, fill, final; top unchanged
     - +25.4 (flow); +27.5 sign-off
     - 0
     - +7.2 (flow); +7.0
     - 0
     - 0
     - 25,531 / 132,240
     - 92 cells added, 2 resized, 55 moved, 97.31% of wire untouched; 23 sign-off checks passed (bench groups aside), frozen 6 of 6 (``R70_R74_parity_eco.rst``)
   * - R72
     - both
     - 1.2 GHz: the same ECO
     - +10.5 (flow); +11.6 sign-off
     - 0
     - +7.7 (flow); +7.5
     - 0
     - 0
     - 25,531 / 132,240
     - 92 added, 7 resized, 34 moved, 97.34% of wire untouched; 23 sign-off checks passed (bench groups aside) (``R70_R74_parity_eco.rst``)
   * - R73
     - both
     - 1.05 GHz: the new RTL from synthesis (``ECO=0``), for comparison
     - +14.0 sign-off
     - 0
     - +7.0
     - 0
     - 0
     - 25,531 / 132,240
     - 50.98 mW, 84,937 cells; top +36.9 ps (flow) (``R70_R74_parity_eco.rst``)
   * - R74
     - both
     - views check against flat timing at the matching clock edge and slews, both grades
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view within 1.3 ps (was 5.6 at the 1.2 GHz grade) (``R70_R74_parity_eco.rst``)
   * - R75
     - both
     - 1.05 GHz release run of 1.3 from a clean checkout at ``ed087c6``: base, ECO, partition sign-off; the top's run stopped for want of its synthesized netlist
     - +27.5
     - 0
     - +7.0
     - 0
     - 0
     - 25,531
     - partition SIGNOFF PASS (29); own checks 9 of 10 until R77 (``R75_R79_release.rst``)
   * - R76
     - both
     - 1.2 GHz layouts of both levels for release 1.3 from a clean checkout at ``ed087c6``
     - +10.5 (flow)
     - 0
     - +7.7 (flow)
     - 0
     - 0
     - 25,531 / 132,240
     - final DEF of both levels equal to R72's (``R75_R79_release.rst``)
   * - R77
     - chiffchaff_esc
     - 1.05 GHz top's whole sign-off at ``d617652`` on R75's build: SIGNOFF OPEN on the two tool rows
     - +53.7
     - 0
     - +7.9
     - 0
     - 0 / 4,422 (all in SRAMs)
     - 132,240
     - 214.17 mW; recorded; own checks then 10 of 10 (``R75_R79_release.rst``)
   * - R78
     - both
     - 1.2 GHz release run of 1.3 on R76's build at ``d617652``: partition SIGNOFF PASS, top SIGNOFF OPEN on the two tool rows
     - +11.6 / +13.9
     - 0
     - +7.5 / +8.6
     - 0
     - 0 / 4,314 (all in SRAMs)
     - 25,531 / 132,240
     - 55.75 and 233.57 mW; flat +7.5 ps; own checks 11 of 11, views check passed; recorded (``R75_R79_release.rst``)
   * - R79
     - both
     - ``--release`` of all four configurations on the release 1.3 builds
     - as R75, R77, R78
     - 0
     - as R75, R77, R78
     - 0
     - 0 / 4,422 and 4,314 (all in SRAMs)
     - 25,531 / 132,240
     - both partitions SIGNOFF PASS (30), both tops SIGNOFF FAIL on mutants and drc only (``R75_R79_release.rst``)
   * - R80
     - both
     - layouts of both levels at both grades for release 1.4 from an empty ``build/`` at ``e627cd7``, side by side
     - +22.3 / +36.5; 1.2 GHz +14.8 / +13.5 (flow)
     - 0
     - +8.0 / +8.5; 1.2 GHz +5.6 / +8.2
     - 0
     - 0
     - 25,531 / 132,240
     - 11 minutes for both grades (``R80_R88_release.rst``)
   * - R81
     - partition
     - 1.05 GHz whole sign-off on R80's build, the bench before the new tests
     - +26.2
     - 0
     - +7.8
     - 0
     - 0
     - 25,531
     - SIGNOFF PASS (29), 50.83 mW, which the top's configuration takes (``R80_R88_release.rst``)
   * - R82
     - top
     - function checks with mutants at 4 threads, timing CI's step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 23 of 30 in 685 s; the step 11.5 minutes (``R80_R88_release.rst``)
   * - R83
     - partition
     - 1.2 GHz whole sign-off on R80's build at ``632ac7c``
     - +19.7
     - 0
     - +5.9
     - 0
     - 0
     - 25,531
     - SIGNOFF PASS (29), 55.95 mW, which the grade's top configuration takes (``R80_R88_release.rst``)
   * - R84
     - both
     - 1.05 GHz release run of 1.4 from a clean checkout at ``51deb75``
     - +26.2 / +34.9
     - 0
     - +7.8 / +8.3
     - 0
     - 0 / 4,424 (all in SRAMs)
     - 25,531 / 132,240
     - partition SIGNOFF PASS (28), top SIGNOFF OPEN on the two tool rows, 50.83 and 212.73 mW, flat +35.9 ps; own checks 7 of 7; recorded (``R80_R88_release.rst``)
   * - R85
     - both
     - 1.2 GHz release run of 1.4 from a clean checkout at ``d4c5d69``
     - +19.7 / +14.2
     - 0
     - +5.9 / +7.7
     - 0
     - 0 / 4,326 (all in SRAMs)
     - 25,531 / 132,240
     - partition SIGNOFF PASS (28); top SIGNOFF FAIL on sdc (named reference register +8.0 ps from the mean at FF by sign-off, +5.7 by the flow); own checks 7 of 8, check-reference-offset failed (``R80_R88_release.rst``)
   * - R86
     - top
     - 1.2 GHz top's sdc check alone after the ECO stage moved the reference register, at ``078fc97``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sdc passed, 20 of 20 items; reference offsets +1.4, +4.0, +4.7 ps (``R80_R88_release.rst``)
   * - R87
     - both
     - 1.2 GHz release run of 1.4 from a clean checkout at ``078fc97``
     - +19.7 / +15.1
     - 0
     - +5.9 / +7.7
     - 0
     - 0 / 4,326 (all in SRAMs)
     - 25,531 / 132,240
     - partition SIGNOFF PASS (28), top SIGNOFF OPEN on the two tool rows, 55.95 and 234.33 mW, flat +13.3 ps; own checks 8 of 8; recorded (``R80_R88_release.rst``)
   * - R88
     - partition
     - ``--release`` of both partitions on R84's and R87's builds, side by side at 4 threads
     - as R84, R87
     - 0
     - as R84, R87
     - 0
     - 0
     - 25,531
     - both SIGNOFF PASS (29), 43 minutes; the tops' ``--release`` runs not made (``R80_R88_release.rst``)


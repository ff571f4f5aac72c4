=============
Design review
=============

Before any design work the architecture was reviewed against the requirements
alone. Each finding below is a case that failed when worked through the plan of
that time, and the plan was fixed before the specification was written. A
second review of the plan gave five more cases, which went into the
specification. No requirement was eased.

The last column names the test or run that covers each case, not its result.
Where nothing covers a case yet, it says open.

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Whole pages were steered through one 64-bit instance port with two
       rounds of slots, so one page held ``host_in`` for about 4,352 cycles.
       Four instances in turn reached 6,656 / 17,408 = 0.38 of the lane rate,
       and one stalled channel port blocked all sixteen channels.
     - high
     - Segment packets, steered and merged one segment at a time, with credits
       per instance. The merge starts a packet only when it can finish it
       without a bubble. ``host_in`` is then 65% loaded.
     - ``chiffchaff_esc_tb +test=workload`` (rates of all four instances with
       one ``chan_rx`` held in mid-frame and one ``chan_tx`` not ready),
       ``chiffchaff_esc_tb +test=steering``
   * - 2
     - At the cut-off the decoder truncated its low value. Whenever the
       encoder's final offset was not zero, the last data bits came out one
       too low (a segment ending in 1000 gave 0111).
     - high
     - The decoder rounds up at the cut-off and resolves the carry through its
       pending word.
     - ``model/test_esc_model.py``, ``esc_codec_tb +test=patterns`` (last data
       bits a 1 and then zeros), ``esc_codec_tb +test=workload``
   * - 3
     - R could be up to 511 and V was loaded with 9 bits, so a segment that
       starts with nine ones had V = 511, not below R. One segment in 512
       decoded wrong without a flag.
     - high
     - Start with R = 256 and V equal to the first 8 bits. The length bound
       still holds (2,087 bits against 2,057).
     - ``model/test_esc_model.py``, ``esc_codec_tb +test=patterns`` (nine
       leading ones, all ones)
   * - 4
     - On an idle spine the low half of a host beat reached the ingress input
       register in cycle 4 and the gearbox sent the high half in cycle 5, over
       the 4-cycle latency.
     - high
     - The latency counts each 64-bit half, at most 4 cycles, the same for all
       four instances. The empty FIFO is bypassed, so the high half leaves the
       gearbox one cycle after the low half.
     - ``tests/spine_latency_tb.sv``
   * - 5
     - With 180 + 30 + 180 um on a 400 um die the edge strips were 5 um wide.
       The channel port buffers had no tapped rows there, and the top had
       rails and straps only in the spine.
     - high
     - 16 um strips along the east and west edges with rows, taps, rails and
       straps. The die is about 422 um wide.
     - ``signoff run --early`` (tap rule, placed top), ``scripts/check_floorplan``
   * - 6
     - The 10 um pin channels between facing banks held rows too narrow for
       taps, about 620 untapped row pieces, and the SRAM inputs' hold buffers
       would have been placed there.
     - high
     - Pin channels and halos are placement blockages with no rows. The hold
       buffers are placed at the channel mouths.
     - ``signoff run --early`` (tap rule, placed partition),
       ``scripts/check_floorplan``. Hold at FF into the SRAMs is judged only
       by the full sign-off run.
   * - 7
     - A row of a page's table set was rewritten between the write and the
       read. About one symbol in 16 used the changed row, and every segment
       decoded wrong without a flag.
     - medium
     - An 8-bit checksum of the set goes in the frame header, and the decoder
       flags a mismatch. Firmware must not rewrite a set that live pages use.
       A generation count was not taken, because it would not survive a power
       cycle while the NAND keeps the page.
     - ``esc_codec_tb +test=flags``
   * - 8
     - A reset came in mid-packet while the host buffer held the next beat
       valid. After reset that data beat was taken as a header, and as a
       broadcast write it could overwrite every table store. On ``chan_rx`` a
       frame was taken up half way.
     - medium
     - Every stream carries ``_first``. After reset an input drops beats until
       ``_first``, and a packet cut by reset is lost.
     - ``+test=reset_segment``, ``+test=reset_config`` and
       ``+test=reset_frame`` of both benches
   * - 9
     - At LANES = 5, 6 or 7 the 64 segments leave a partial last round. The
       lane rate falls to 0.914, 0.889 and 0.914, and the frame length
       changes.
     - medium
     - LANES is 4 or 8, and other values stop elaboration.
     - ``make lanes-refused``: 0, 2, 3, 5, 6, 7, 9 and 16 stop at the guard,
       4 and 8 elaborate.
   * - 10
     - A flag read after each page waited on egress behind a page packet of
       up to 5,504 cycles, ingress stopped behind it, and the encode rate fell
       to 0.63.
     - medium
     - Egress holds one whole response, and packets are segments. One
       configuration read may be outstanding per instance.
     - ``esc_codec_tb +test=config``
   * - 11
     - An ordered table that breaks the width rule, with an all-zero segment,
       absorbed about 1,450 bits in 832 symbols. The decoder never reached its
       bit count and never flushed, and egress waited for ever.
     - medium
     - Every decoder segment ends at symbol 832. It flushes, fills its slot
       to 32 words and sets the underrun flag, and egress always sends 32
       words a segment.
     - ``esc_codec_tb +test=flags``
   * - 12
     - The table bank at the end of the north bank row made the row 113.6 um
       long. The encoder lanes east of it came to 80 to 97% while the middle
       band was 15% full.
     - medium
     - The table bank went to the middle band at first. In the routed outline
       the middle band is 121 um high, and the table bank is back at the east
       end of the north bank row behind its own pin channel (runs R07, R09),
       since in the band it narrowed the crossing that every bus must take.
     - ``scripts/region_density.py`` on run R14: encoder lanes 44.0%, decoder
       lanes 50.1%, middle band 29.9% after routing (bar 80%).

Plan
====

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 13
     - The frame header was one 32-bit word. Since 32 is not a multiple of 3,
       every shaped symbol after it straddled two TLC cells, and the cell
       levels no longer followed the shaped distribution.
     - high
     - The header is three words, 96 bits or 32 whole cells, and the frame is
       4,995 words. Each cell takes three consecutive frame bits, least
       significant first, from frame bit 0.
     - ``esc_codec_tb +test=workload``, ``chiffchaff_esc_tb +test=workload``
   * - 14
     - The LDPC engine returned the header as written, so a read came back
       with the page tag of the old write and could not be matched to its
       read command.
     - high
     - On ``chan_rx`` the LDPC engine puts the read command's tag into header
       word 0 bits 31:16. Only the set and the checksum are stored with the
       page.
     - ``esc_codec_tb +test=workload`` (read tags differ from write tags)
   * - 15
     - After a reset in mid-page, ingress took up the page at its next segment
       packet and coded the rest as if it were a page of its own.
     - medium
     - After reset ingress drops SEG_WRITE packets until one with index 0,
       and returns a credit for each.
     - ``esc_codec_tb +test=reset_segment``
   * - 16
     - A reset cleared ingress's credits while the running host kept its
       count, so the two disagreed from then on.
     - medium
     - ``ing_credit_init`` and ``host_in_credit_init`` are high during reset
       and until the instance is ready. When one falls the host sets its count
       for that instance to 4 x LANES.
     - ``+test=reset_segment`` and ``+test=reset_config`` of both benches
   * - 17
     - A frame with a checksum mismatch, or a segment that underran or had a
       nonzero tail, went to the host as ordinary data. Only a sticky flag
       recorded it.
     - medium
     - The SEG_READ header has an error bit, set for any of the three.
     - ``esc_codec_tb +test=flags``, ``chiffchaff_esc_tb +test=flags``

Floorplan revision
==================

The first routed partitions showed that both bank rows in the west half made
one wall across the partition (runs R04 to R09). The revised floorplan
(Floorplan, Partition placement) was reviewed twice against the requirements
and the plan alone. The first review of its first draft gave case 18, and the
second review of the plan as revised gave cases 19 to 29. Where a case rests on
an estimate, the run in the last column measured it on the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 18
     - The first draft spread each direction's banks along its edge, one
       beside each pair of lanes. Every one of the 1,008 table row nets of a
       direction then crossed every inner bank column, where a bank blocks M1
       to M4 over 44 of the half's 65 um, and the rows, the ingress write bus
       and the symbols needed about 1,110 of the 1,466 east-west tracks left
       there.
     - high
     - The banks of a direction stand at the two ends of its half, one facing
       pair at the spine end and one at the channel end, the lanes between
       them and the table register file at their centre, so no row net
       crosses a bank.
     - Crossing budget in the plan; global route of run R33 (no overflow)
   * - 19
     - The partition's IR drop was not estimated again for the smaller
       outline. The same current in 25,531 instead of 37,556 um2 of core,
       with 12 M6 strap pairs instead of 19, scales the logic's share of the
       45% outline's 4.7 mV to 5.8 to 6.4 mV in all, over the 5.25 mV share.
     - high
     - No change. The scaling takes half of the drop for the logic. Measured
       on the revised grid the drop is 4.5 mV (0.64%), within the share.
     - Sign-off ``ir`` of run R33
   * - 20
     - The crossing budget counts each table row net once at one cut, but a
       row net reaching eight lanes takes about 157 um of horizontal trunk,
       about half the horizontal capacity of a half's lane region. The
       binding line is near x = 124 um, with 2,400 to 2,600 nets (40 to 43%),
       and 64% at the table line without M2.
     - high
     - The budget now says that it counts crossings only, as a lower bound.
       A global route of the revised floorplan was run before detailed
       routing: no overflow after five passes (6,660 tracks on the first
       routes), 40% of M4 and 34% of M6 in use. The RTL keeps its row fan-out.
     - Global route of run R33
   * - 21
     - The paths between the far banks and the spine end have no timing
       budget: the far decode banks' read data runs 130 to 215 um to egress,
       with about 640 ps left after the SRAM's clock-to-output.
     - medium
     - No change. Both directions meet at SS with the routed wires.
     - Sign-off ``slack`` of run R33 (worst path +23.1 ps, at a channel port)
   * - 22
     - The lockstep stall and the lanes' clock-gate enables cross the whole
       lane region, 104 um or more, within one cycle, with no budget. A
       clock-gate enable missed setup once before (run R11).
     - medium
     - No change. Every clock-gate check meets at SS.
     - Sign-off ``slack`` of run R33
   * - 23
     - The top's row channel of 11.88 um puts the north partitions at a
       different phase of the M8 bands than the south ones, so their supply
       pin pairs miss the bands.
     - medium
     - The north pair stands a whole number of M8 pitches above the south
       pair, which makes the row channel 8.64 um (32 rows).
     - The grid check of the top's power stage, which stopped run R34 at
       11.88 um
   * - 24
     - The top's grid, bumps and spine came from the old die: the M7 and M9
       pitches from the 225.72 um between the partition columns, and eleven
       bump rows from a die 432 um high.
     - medium
     - The top's floorplan, grid and bump map are derived from the placed
       partitions by query, and were derived again on the new outline.
     - Top sign-off ``ir`` of the final top run
   * - 25
     - The revised outline reopens a frozen outline, with no route for
       locking it again, and no check that the frozen port budgets still hold
       in all four contexts with the new pin positions.
     - medium
     - The locked limits hold the 66% outline as die-area goals. The
       constraint set of commit ``848fd67`` stays unchanged, and flat timing
       is run on the final layouts in all four contexts.
     - Sign-off ``goals`` at both levels; flat timing of the final layouts
   * - 26
     - The plan says every clock gate is enabled during reset, but reset was
       taken out of the channel ports' gate enables (run R11), so their
       registers could miss the synchronous reset.
     - medium
     - No change to the RTL. The channel ports' gates clock only data
       registers, which have no reset, and the valid flags sit outside them.
       The plan now says so.
     - Four-state reset simulation (``make xcheck``), benches' reset tests
   * - 27
     - The 66% leaves out the hold buffers at the SRAM inputs and the table
       row repeaters, about 440 um2, so the placed design is at 67.7% or more.
     - low
     - No change. The 66% is the starting utilization of the netlist with its
       scan twins and taps, as the requirements give it. Routed, the
       partition is at 69.5%.
     - ``make check-floorplan`` (65.9% at the floorplan); sign-off
       ``placement`` of run R33
   * - 28
     - The far pair's stream pins are about 240 to 270 um from the spine's
       south end, longer than the plan's 190 um hop.
     - low
     - No change. The revised die is 272 um high. The hop meets at SS, and
       the spine latency is the same for all four instances.
     - Top sign-off ``slack``; ``tests/spine_latency_tb.sv``
   * - 29
     - The plan described the M5 over the banks two ways, as the core's
       0.216 um straps and as the SRAM grid's 0.120 um straps.
     - low
     - Over the banks only the SRAM grid's 0.120 um straps at 4.32 um run.
       The core's straps stop at the grid's halo. The plan now says so.
     - Sign-off ``grid`` of run R33

Power recovery
==============

The power plan of release 1.1 (Design plan, Power) was reviewed against the
timing and the floorplan, with the first layout of the gated SRAMs (run R41)
at hand: the enable paths into the gates, the gates' place beside their
banks, hold at the SRAM pins at FF, the scan shift mode and the function. It
gave cases 30 to 34.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 30
     - The north banks' clock pins lie at the far end of their pin channels,
       and the legalized gates stood 22 to 60 um of wire away. A gate that
       drives that wire itself, even the kit's strongest, left 58.9 ps of
       slew at TT at bank 0's clock pin against the 60 ps that sign-off
       allows at registers' clock pins (52.9 ps in release 1.0).
     - high
     - Each gate drives a BUFx16f of its own beside it, which drives the
       SRAM's clock pin, as the leaf-buffer copy of release 1.0 did.
     - Run R42, clock pins of the SRAMs at TT
   * - 31
     - With the gate in place of the leaf buffer, the encode banks 0 and 1
       were clocked 5 to 18 ps later at FF than in release 1.0, relative to
       their own input registers. Hold repair needed 534 more buffers in four
       passes instead of one, in the crowded mouths of the pin channels, and
       the routed partition had 1,032 more cells.
     - medium
     - The gate hangs one level higher, where the branch to the nearest leaf
       buffer starts, so that gate and buffer together stand for two levels
       of the tree. At the tree stage the SRAMs' clocks at FF then lie 0.4 and
       4.3 ps behind release 1.0's at encode banks 0 and 1, and between 4.7 ps
       ahead and 11.0 ps behind at the other banks.
     - Sign-off hold at FF of run R42; flat timing
   * - 32
     - The plan put the subsystem at about 275 mW after the change, but the
       saving comes off each of the four partitions, which gives about
       214 mW.
     - low
     - The plan now says about 214 mW.
     - Top sign-off ``power`` of the release run R45, 214.17 mW
   * - 33
     - The plan said the gates' clock is taken from the registers' leaf level
       and that every gate stands at its pin channel's mouth. The gate's
       clock pin is one level ahead of the registers (247 against 267 ps at
       SS), and only the south banks' gates stand at the mouth.
     - low
     - The plan now describes the gate's place as built.
     - Tree stage report of the partition (``8_cts.rpt``)
   * - 34
     - The saving shows at sign-off only if the workload's activity reaches
       each gated clock net of the final netlist. A net left without activity
       would be charged the full clock rate.
     - medium
     - No change. Sign-off's power check requires activity on 95% of the
       pins, clock pins included, and read 100% in run R41, where the banks'
       own power fell from 26.66 to 4.05 mW.
     - Sign-off ``power`` of runs R41 and R42

The review found no failing case in these points:

- Enable setup and hold. The gate's enable is the net that drives the SRAM's
  ``ce_in``, taken ahead of the hold buffers. Its worst setup slack at SS was
  558 ps and its worst hold slack at FF 71.7 ps, because the gate is clocked
  ahead of its enable's register.
- SRAM read paths. The worst path from an SRAM clock at SS had 351 ps of slack,
  so the later clock does not bind there.
- Scan shift. The test enable opens the gate, so the SRAM is clocked on every
  shift cycle as in release 1.0, and shift paths are timed through the gates
  by the flow and by sign-off.
- Function. The gate passes an edge exactly when ``ce_in`` is high at that
  edge, which is the only edge on which the SRAM acts. ``ram_select`` resets
  to 0, and an unknown latch state at start gives an edge with an unknown
  ``ce_in``, as an ungated clock did in release 1.0.
- The port budgets and the timing views. The mean clock arrival of the
  budgets leaves out macros and clock gates, and the SRAM paths stay inside
  the partition, so the views change only through the tree's latency.

1.2 GHz grade
=============

The timing plan of the 1.2 GHz grade (Design plan, 1.2 GHz grade) was
reviewed against the floorplan, the power and the scan shift mode, with the
grade's first assembly (runs R51 and R52), its partition's first sign-off run
(R53) and its flat timing (R54) at hand. It gave cases 35 to 46. Cases 35 to
37 and 39 to 41 are serious, and each has a run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 35
     - The partition was closed against budgets estimated from the 1.05 GHz
       assembly before any assembly of the grade existed. Its own sign-off
       passes whatever the budgets are, so it says nothing about whether the
       top meets them at 833 ps.
     - high
     - The budgets were set again once from flat timing of the first routed
       assembly (R54) and frozen, both levels were rebuilt on the frozen set,
       and the rebuilt assembly is judged by flat timing in all four contexts
       (Timing constraints, 1.2 GHz grade).
     - Flat timing of the final assembly (R62, and in the release run R67), all ports in all four contexts
       (Budget history of the 1.2 GHz grade, after the rebudget)
   * - 36
     - Flat timing of the first assembly missed setup by 8.6 ps at SS in the
       functional mode at ``scan_in[6]`` of ``u_codec2``, into its chain's
       first scan flop. The partition's own sign-off did not see it, since
       the scan inputs' floorplan budget (513 ps) was 91 ps short of the
       lockup latch and the top's wire.
     - high
     - The scan ports were rebudgeted with the others: the scan inputs'
       maximum is 614 ps, and the partition meets its half-cycle paths.
     - Flat timing of the final assembly (R62, and in the release run R67), ``func_ss``
   * - 37
     - A chain crosses into a partition through a lockup latch, which hands
       its bit on half a cycle late. In the functional mode that path is
       timed as a setup path from the latch, and in the shift mode its hold
       comes from the shift SDC's minimum of 0 ps. Hold buffers that repair
       puts in for the shift mode lengthen the functional setup path, and the
       functional setup slack then limits the hold buffers: the two modes
       pull one net both ways.
     - high
     - No change to the design. Both modes are timed on the same final
       layout, flat across both levels: the functional setup at the scan
       inputs and the shift hold at ``scan_in`` and ``scan_out`` of every
       partition.
     - Flat timing of the final assembly (R62, and in the release run R67), ``func_ss`` setup and
       ``shift_ff`` hold
   * - 38
     - The plan gives no figure for the shift mode (10 ns), which is where
       the scan paths' hold binds.
     - low
     - The plan gives the shift mode's hold across both levels.
     - Flat timing of R62, ``shift_ss`` and ``shift_ff``; sign-off
       ``slack`` of both levels in the release run R67, shift mode
   * - 39
     - The grade's power and IR drop were not measured: the first sign-off
       run (R53) measured the workload at 0.952 ns, since the grade's design
       files still named the 1.05 GHz period, and the partition draws about
       952 / 833 = 1.14 times as much at 833 ps.
     - high
     - The grade's design files give 0.833 ns, and the grade's own sign-off
       runs measure power at the workload, its breakdown
       (``scripts/power_breakdown.py``) and IR drop at both levels.
     - Sign-off ``power`` and ``ir`` of the grade's release run R67; power
       breakdown
   * - 40
     - The top's grade configuration charged each partition its 1.05 GHz
       power, 51.24 mW, so the top's IR drop would be read with the wrong
       load.
     - high
     - The top's configuration takes the grade partition's power from its
       own sign-off run, and the bump check compares it.
     - Sign-off ``ir`` of the grade's top in R67 with 55.73 mW a
       partition; ``make GRADE=1200 check-ir-split``; bump check in CI
   * - 41
     - The grade's spine cells are larger, and the first grade top came out
       0.11 um wider than the 1.05 GHz die, which the grade must keep.
     - high
     - The grade's top setting fixes the spine at 63.072 um, the width that
       the 1.05 GHz spine gave, so both grades have one die.
     - ``make GRADE=1200 check-floorplan``; the bump check against the
       grade's routed top
   * - 42
     - The grade's SDC count port delays from a named register, sign-off from
       the mean clock arrival; the two differ by the register's offset (2.6 ps
       at the partition and -2.6 ps at the top at SS in R51 and R52), and
       the first partition sign-off run failed ``sdc`` on it (R53).
     - medium
     - A guard band of 5 ps in every budget, and a check that each level's
       named register lies within 5 ps of the mean at SS, TT and FF, seen to
       fail on an offset of 5.1 ps.
     - ``make GRADE=1200 check-reference-offset-selftest``
   * - 43
     - The plan's table gives the figures at placement only, not at the end.
     - low
     - The plan's table gives each class's slack on the final layouts.
     - Path classes on the final databases (``make GRADE=1200
       path-classes``)
   * - 44
     - The SRAM clock gates' enables form a class of their own, one cycle
       from the enable register, which the plan did not list.
     - low
     - The plan lists them, from the SRAM enable report of the grade.
     - ``make GRADE=1200 sram-enables``
   * - 45
     - The plan's IR section gave the 1.05 GHz figures as if they held for
       the grade.
     - low
     - The plan gives the 1.05 GHz figures (R45: 0.269% and 0.261% for the
       partition, 1.163% and 1.539% for the top, 1.433% and 1.800% in sum,
       VDD and VSS) as the 1.05 GHz grade's, and the grade's own from its
       release run.
     - Sign-off ``ir`` of both grades' release runs, R59 and R67
   * - 46
     - The constraints note said the scan outputs' minimum stayed at the
       1.05 GHz figure where the SDC had been rebudgeted.
     - low
     - The note gives the frozen SDC's figures.
     - Frozen SDC against the note's table (Timing constraints, Rebudget
       from flat timing)

Release 1.3: row parity and its ECO
===================================

The row parity change (interface specification, Table store and Flags) and
its ECO plan were reviewed against the specification, the bench, scan and
clock gating, and timing at 0.833 ns, with the RTL, the ECO netlist and the
first ECO layouts of both grades (runs R71 and R72) at hand. It gave cases 47
to 56. Cases 47 to 49 are serious, and each has a test or run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 47
     - The frame checksum is now taken over the stored words, parity bit
       included. In a set with an odd number of rows whose bits 62:0 have
       odd parity it moves by 0x80, so a page written by a release 1.2 part
       reads back on a release 1.3 part with ``dec_checksum`` set. Sets 0, 2
       and 7 of the default tables change.
     - medium
     - No change to the design: the checksum must cover what the lanes use.
       The integration notes (Release 1.3) state the break, the changed
       default sets and how firmware keeps both releases alike. The model's
       vectors take the checksum of the stored words.
     - ``model/test_esc_model.py``
       ``test_default_set_checksums_before_and_after_parity``
   * - 48
     - The 1.2 GHz grade's design files did not run the new parity test, so
       its bench, coverage and mutant runs would pass with the check broken.
     - medium
     - The grade's design files run ``+test=parity`` as the 1.05 GHz
       grade's do.
     - Sign-off ``bench`` and ``mutants`` of the 1.2 GHz release run
   * - 49
     - The ECO's changes were counted only by the project's own report, so
       no sign-off check held the partition's ports, pins and outline, or the
       top's cells, to release 1.2's.
     - medium
     - The partition's configurations name release 1.2's rebuilt layout in
       ``[frozen]`` (ports, pins, pin order, outline, clock tree but for the
       new flop). The top's final DEF is byte for byte release 1.2's, which
       sign-off refuses as a start, so the top has no ``[frozen]``, and the
       ECO report shows it unchanged.
     - Sign-off ``frozen`` of the partition in both release runs,
       ``make eco-report``
   * - 50
     - The parity test checks the same-cycle rule only as one of two
       neighbouring FLAG_READs returning the flag, not at the cycle that the
       specification gives, so a flag set one cycle late would pass.
     - low
     - Open: the bench measures the boundary and prints it, and a trace of
       the RTL gives the specified cycle, but no test compares the two.
     - open
   * - 51
     - The plan called the parity paths comfortable at 0.833 ns. The check
       came out of synthesis as four full-adder stages, and ``flags[4]``
       meets by 34.3 ps at 1.05 GHz and 25.9 ps at 1.2 GHz.
     - low
     - The plan gives the measured slacks of the three changed endpoints.
       No change: both meet.
     - Endpoint slack on the final layouts of R71 and R72, sign-off
       ``slack`` of both release runs
   * - 52
     - The integration notes gave 1,656 flops for every partition chain and
       a 9,092-cycle load.
     - low
     - The notes give chain 4 at 1,657 flops in the partition and 9,095 at
       the top, and the load at 90.95 us.
     - ``make scan-chiffchaff_esc`` at both grades
   * - 53
     - Scan shift and capture write the table store, so after a scan test
       the rows hold arbitrary words and every copy sets ``table_parity``.
     - low
     - The specification (Clock, reset and test) and the integration notes
       ask firmware to write all rows again after a scan test.
     - none needed
   * - 54
     - The parity test upsets only ``u_codec2``'s bank at the top. An upset
       in ``u_codec1`` would also catch one of the top's surviving mutants,
       its table store's address bit 6 inverted at the macro pin.
     - low
     - Open: the top's mutant bar stays unmet either way (23 of 30 against
       26).
     - open
   * - 55
     - The SRAM model that sign-off runs as the table bank now carries the
       bench's upset hook, a second process that writes its array, and a
       lint run flags the array as driven from two processes.
     - low
     - Kept, and listed as a known weakness: the bench may not reach into
       the design by name, and the hook acts only when the bench asks.
     - Sign-off ``bench`` and ``gatesim``
   * - 56
     - The Ordering section said a ROW_READ returns the row as written,
       where bit 63 now comes from the hardware.
     - low
     - It says as stored.
     - none needed

..
   ============================================================================
   design_review.rst
   Findings of the specification reviews and their cover
   ============================================================================

==============================
Ribes-CLA design review
==============================

1. First review of the specification
====================================

The specification was reviewed before design work against the requirements
alone, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix taken into the specification, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The input was held off only while a program ran, so a camera beat of the
       next strip overwrote a result row not yet read out under a short
       ``m_axis_tready`` stall, and late camera beats met the last write-back
       on port 0.
     - Serious
     - The strip has one owner at a time. ``s_axis_tready`` is low from the
       strip's last line until the read-out's last bank read is issued.
     - Bench run ``test=stalls`` (stalls in read-out while the next strip waits,
       every word compared with the model) and the RTL assertion that port 0
       never takes a camera write and a result write in one cycle.
   * - DR-2
     - Five read-out words are in flight when ``m_axis_tready`` falls and the
       SRAM cannot hold ``dout1``, so a one-entry skid buffer lost three words
       at every stall.
     - Serious
     - An 8-word FIFO in ``cla_stream_out``, with reads issued only against
       free entries, counting the words in flight.
     - Bench runs ``test=stalls`` and ``test=random`` (random and long stalls
       starting at every cycle offset of a row).
   * - DR-3
     - A shifted 0 in the reset synchronizer's flops reset the whole top in
       mid-shift, so no chain unloaded correctly.
     - Serious
     - The synchronizer's output is held inactive while ``scan_en`` is high,
       and ``rst_n`` is held high in mode ``shift``.
     - The gate-level scan shift simulation through every chain, with random
       patterns and ``rst_n`` high (``make scan-shift``), which passes on the
       routed top with four chains of 2,525 flip-flops, and the bench run
       ``test=scan``.
   * - DR-4
     - Two bank maps disagreed, giving wrong neighbours at 128 columns and
       needing a ninth bank at 160.
     - Moderate
     - One map for every size: word *w* of partition *p* in row *r* is in bank
       ``2p + (w mod 2)`` at address ``STEP_CYCLES*r + floor(w/2)``.
     - The model and the directed runs built at ``COLUMNS`` = 96, 128 and 160
       (``make bench-sizes``).
   * - DR-5
     - A thinning program that counted result pixels never stopped, and a
       program of NOT center never converged.
     - Moderate
     - A changed flag with every row count, ORed over an iteration, and the
       iteration count bounding both modes.
     - Bench run ``test=stop_rule``, checked against the model's iteration
       count.
   * - DR-6
     - A word offset wrapped image columns across the seam between partitions
       3 and 0.
     - Moderate
     - Both crossbars are at identity during passes, and the offset rotates
       the read-out only.
     - Bench run ``test=edges`` (non-zero offsets with an erosion, edge
       columns included).
   * - DR-7
     - The top die height left out the top's own cells, so the top stood at
       47.5%.
     - Moderate
     - The core height comes from the utilization formula with the top's cells
       included, and the core is as wide as the partition row.
     - The floorplan check script, which measures 44.96% at the top's
       floorplan.
   * - DR-8
     - The partition's units need about half the planned 14,000 cells.
     - Moderate
     - ``COLUMNS`` is set from the first synthesis count, and the planned size
       is corrected if it is still off. No logic is added.
     - The first synthesis count in the run records.
   * - DR-9
     - The clock split did not fit the skew limit with OCV.
     - Moderate
     - Insertion windows: partition pin at most 3.6 ns, pin to leaf at most
       1.6 ns, top sinks balanced to the partition leaves (specification,
       section 6.3), the cap checked with the late derate.
     - The insertion-delay report per partition, the skew across both
       levels and the clock windows of specification section 6.3
       (``make insertion-delay``). On the routed top of the release run
       signoff_02, insertion is 4.556 to 4.997 ns and the skew 0.442 ns.
   * - DR-10
     - Port-1 address pins lie on three edges of the macro and carry a 0.04 ns
       slew limit.
     - Moderate
     - Address registers beside each pin group, and the pins listed under
       ``[[timing.macro_pin]]`` and held to the SDC's transition limit.
     - Sign-off's electrical check, which passes on the routed top, and the
       read-latency trace per bank (``make read-latency``), which counts 5
       edges for every bank and partition word of the routed netlists.
   * - DR-11
     - IR drop was checked at the typical corner.
     - Moderate
     - The power corner is ``ss_100C_1v60`` at both levels, with 1.0% in a
       partition and 2.0% at the top.
     - Sign-off's ir check at both levels: 0.006% in the partition and
       0.198% at the top.

2. Second review of the specification
=====================================

A second reading of the specification found the cases below. Each is entered with its
outcome for the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - ``dout1`` is driven only until shortly after the next rising edge of
       ``clk1``. With ``clk1`` early and the read register late, the data can
       vanish before it is captured, while static timing sees half a cycle of
       hold slack from the falling-edge arc.
     - Serious
     - Each bank's read register is clocked no later than its ``clk1`` pin,
       less the register's hold time and the OCV margin (specification,
       section 4). The 32 read registers hang on two drivers fed by one
       net, and ``clk1`` on one buffer at the pin on the nearer driver's
       net, so that the paths part at the drivers and the pin follows by the
       buffer's delay at both corners.
     - The read-register check of ``make insertion-delay`` at both corners,
       with the spread of the shared tree credited. The worst margin on the
       routed top of the release run signoff_02 is 0.080 ns beyond the
       0.05 ns asked (bank 3, fast corner).
   * - DR-13
     - A stalled DMA received the next strip's counts after the current
       strip's rows, because the next program started while the current count
       words still waited.
     - Serious
     - A strip's program starts only after the previous strip's status word
       has entered the output FIFO (interface, section 5.2).
     - Bench run ``test=stalls`` with a long stall over a strip's last row
       while a short strip waits at the input.
   * - DR-14
     - A geometry packet between the lines of a partly loaded strip changed
       its height and offset in mid-strip.
     - Moderate
     - Height, border value and offset are latched at the first camera line of
       a strip, and later packets apply to the next strip (interface, section
       5.2).
     - Bench run ``test=malformed`` (a geometry packet inside a strip).
   * - DR-15
     - One bit per bit-plane register and column could not hold a whole plane,
       so a later pass read the wrong row, and row 0 read a value left over
       from an earlier pass.
     - Moderate
     - Each register is one bit per column, carried from row to row within a
       pass, cleared at the pass start and written only in steps that evaluate
       a row (interface, section 3.4).
     - Bench run ``test=directed`` (a pass that writes and reads a register).
   * - DR-16
     - A non-zero word offset joined the image's two ends inside the array and
       put a border between adjacent image columns.
     - Moderate
     - Beat 0 of a camera line always lands on image word 0, and the offset
       rotates only the read-out (interface, sections 3.1 and 5.4).
     - Bench run ``test=edges``.
   * - DR-17
     - After a reset in mid-line, a packer that counts beats misaligned every
       later line.
     - Moderate
     - ``s_axis_tlast`` ends every packet, a camera line whose last beat is
       not at ``LINE_BEATS-1`` is discarded, and a configuration packet takes
       effect only when its length and fields are valid at its last beat
       (interface, sections 5.1 and 6).
     - Bench runs ``test=reset +at=stream_in`` and ``test=malformed``.
   * - DR-18
     - The planned clock windows (partition pins at most 3.6 ns, partition
       trees at most 1.6 ns, the top's flip-flops and SRAM pins at 4.9 to
       5.6 ns) leave the partition leaves at 4.74 to 4.86 ns, since each
       partition's own tree takes about 1.2 ns. The read registers of each
       bank must also be clocked before its ``clk1`` pin by their hold time
       and 0.05 ns (DR-12), which takes about 0.35 ns of the window.
     - Moderate, fixed
     - The windows are derived anew from the measured partition tree and the
       bank clusters (specification, section 6.3): the top's flip-flops at
       4.70 to 5.00 ns beside the partition flip-flops at 4.70 to 4.90 ns (4.70 to 5.00 ns once 1.1 added spare flops to the partition),
       the read registers first at 4.50 to 4.75 ns and their ``clk1`` pins
       at 4.75 to 5.05 ns.
     - The window verdicts of ``make insertion-delay``, which pass on the
       routed top of the release run signoff_02 and fail on the layout of
       run top_09.

3. Review of the spare cells and the ECO flow
=============================================

The plan for release 1.1, spare cells at both levels and a scripted
metal-only ECO flow, was reviewed in the same way before its scripts were
written. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - A trial that changes behaviour fails the bench unless its patch
       carries the model and the cases. A trial in the partition that
       reruns the top's stages through the changed views breaks the top's
       base layers.
     - Serious
     - A patch set holds the RTL unit, the model and the cases that the
       changed model generates, and the ECO stage fails unless the copy's
       model gives the patch's cases again. A partition trial judges the
       released top database as it stands, with its GDS merged again with
       the changed partition's GDS and the changed partition's views.
     - Runs eco_01 (the changed RTL fails the bench on the released cases
       and passes on the patch's), eco_04 (the same patch set signed off on
       the top) and eco_02 and eco_05 (the top judged with the changed
       partition, its DEF unchanged).
   * - DR-20
     - Sweeping dead gates, antenna diodes added on ECO wires and the
       router moving clock trunks each break the base layers or the
       balanced tree.
     - Serious
     - Dead gates stay placed with their inputs tied. No diode is added, and
       spare diodes are placed with every cluster. Only the changed nets are
       routed, every other wire is held as it is, and a held clock net is
       never routed again.
     - The ``[frozen]`` runs of eco_02 and eco_05 (partition) and eco_04
       (top): base layers and clock tree 0 changes, with the insertion, skew
       and read register checks on their layouts.
   * - DR-21
     - A spare flop without a clock breaks full scan, and dont_touch on a
       flop stops the tree builder.
     - Moderate
     - Spare flops are created before the chains are stitched, with their
       clock pins connected, and get dont_touch only after the tree is
       built.
     - The scan chain figures of the floorplan check on 1.1 (run
       signoff_04), and the spare flop that eco_02 uses.
   * - DR-22
     - A mix without delay cells cannot close hold at ``ff_n40C_1v95`` on a
       short ECO path, since the partition's hold slack is only +0.101 ns.
     - Moderate
     - Every cluster holds the delay cells that the base's hold repair uses.
     - The hold slack of the changed endpoints of eco_02 (+0.27 ns) and
       eco_04 (+0.32 ns) at ``ff_n40C_1v95`` in both modes, with no delay
       cell needed.
   * - DR-23
     - A comparison with 1.0 needs 1.0's database, which a clean clone
       lacks, and GDS digests do not repeat while the writer stamps the
       time.
     - Moderate
     - ``make frozen-1.0`` rebuilds 1.0 from its commit in a worktree with
       its own build folder. The GDS is written without time stamps.
     - Runs frozen_01 and frozen_02, and the rebuilds of 1.1 from clean
       clones (runs signoff_03 and signoff_04), whose digests equal those of
       the project's own build.

4. Findings on release 1.1
==========================

Release 1.1 was held against the macro's characterization and its own run
records after its release. The findings below were fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - Every address, data and select pin of the banks had 0.14 to 0.36 ns
       of input slew, against the 0.04 ns at which the macro's tables end,
       so the macro's setup and hold there were extrapolations. The
       constraints and the integration notes said that no cell meets
       0.04 ns, which the cells' tables contradict at tt. The macro counts
       slew from 10% to 90% and the cells from 20% to 80%, so a cell's
       output reads 4/3 larger at the pin.
     - Serious
     - A ``clkinv_8`` at each switching pin, fed by a ``bufinv_8`` beside
       it, both fixed and kept from repair (Ribes-CLA top floorplan,
       section 12). The constraints give the pins 0.04 ns at tt and ff and
       0.06 ns at ss, the corner at which no cell meets 0.04 ns, and
       ``make sram-slew`` holds every pin to them.
     - ``make sram-slew``, which fails on the 1.1 layout (416 pins over at
       every corner) and on a first 1.2 build with one ``buf_8`` a pin, and
       passes on the 1.2 release (runs checks_03, top_16 and signoff_05).
   * - DR-25
     - The top placed 20,338 standard cells against 7,880 synthesized, and
       no record said where the rest came from.
     - Minor
     - ``make cell-origin`` counts the placed cells of the final DEF by
       origin and stage, and fails on a cell of no known origin.
     - The table of the top floorplan, section 3.1, for 1.1 and 1.2 (runs
       checks_03 and signoff_05).
   * - DR-26
     - With the SRAM drivers in, the count control registers moved in the
       incremental placement to 135 um and more from the spare clusters
       anchored beside them, and the count-path rehearsal found no spare
       buffer within its driver's reach.
     - Moderate
     - The count control registers are held where their clusters were
       anchored through the incremental placement.
     - Run eco_06: the ECO stage fails on the free build and passes on the
       held one, and the rehearsal's whole run.
   * - DR-27
     - The LEF of ``sdfstp_1`` gives the west li1 port of ``SET_B`` no
       contact, though the cell's layout joins it to the pin's met1 there.
       The router put its own mcon beside the cell's on a spare flop's
       tie net, and the two merged into one contact longer than 0.17 um
       (ct.1_b), which only the sign-off's DRC sees.
     - Serious
     - The top's ECO stage finds such places in the LEF, routes each net
       with a li1 contact in one again with the contact layer blocked
       there, and fails if a clash is left.
     - The first release run of 1.2 (run signoff_05): DRC failed with two
       ct.1_b markers at commit 087510a and passed at commit d8ceb92.

5. Review of the discard flags as a metal-only change
=====================================================

The plan to report discarded lines and packets in the status word as a
metal-only change on the 1.2 top was reviewed before its trial, and the
trial added the last two findings. The change stopped at its trial (run
eco_08), so the fixes below stand in the trial's patch and planner only.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - Each top cluster has one ``sdfrtp_1``, so two live flags in the
       stream-in clusters put one at the west edge, 1,508 um from the
       nearest count cluster, and bits 9 and 10 enter the FIFO 862 um or
       more from every count cluster. The planner put at most one buffer on
       a net and wanted every spare within 598 um of its loads.
     - Serious
     - Both live flags in the stream-in cluster beside the parser (the
       configuration flag inverted on the set flip-flop), the held flags
       beside the sequencer, and long nets carried through chains of spare
       ``buf_8`` (planner options ``--chain`` and ``--place``).
     - Run eco_08. The chains carried the held flag's select, and the
       trial stopped on DR-32 before any edit.
   * - DR-29
     - An entry word holds its 18-bit total in bits 17:0, so a change that
       gates the flags with ``fifo_user`` overwrites bits 9 and 10 of every
       entry total of 512 or more.
     - Moderate
     - The flags join the FIFO write word only when ``fifo_user`` and
       ``fifo_last`` are both high, the status word alone.
     - Bench check ``discard_totals`` of the patch set, failing on 1.2 and
       passing on the change (run eco_08). The change was not made.
   * - DR-30
     - ``program_start`` is internal to the sequencer, and a load on
       ``program_active`` takes the cleared live flags in its second cycle,
       so every status word would read 0.
     - Moderate
     - The sequencer gains a ``program_start`` output, and the live flags
       clear on ``strip_release``.
     - Bench checks ``discard_then_clean`` and ``discard_stall`` of the
       patch set (run eco_08). The change was not made.
   * - DR-31
     - The ECO stage stops on a changed net that breaks an antenna rule,
       and the flags' nets run 1.0 to 2.4 mm.
     - Moderate
     - None yet. The spare diode connection stays open until a metal-only
       change needs it.
     - Not covered. No changed net was routed.
   * - DR-32
     - A configuration packet is discarded when its kind is unknown, and
       bit 3 of the kind exists only on the one net of ``header_kind[3]``,
       a ``sdfxtp_1`` among the header decode at (540, 1274) um. The
       nearest spare stands 210 um away, and it loads that flip-flop with
       54.7 fF against 33.1 fF at the 0.5 ns limit at ss. The five decode
       nets after it cannot be read either.
     - Serious
     - The discard flags are left to a release that changes the base
       layers. Re-deriving the kind on spares would need a copy of the
       header register and the whole packet check, against 14 logic gates
       in the two clusters within 200 um of the parser.
     - Run eco_08 (``make eco-discard_flags`` stops in its plan).
   * - DR-33
     - The release notes gave the 1.2 top's DEF and GDS digests as
       ``334ebdf8...`` and ``bef58bba...``, which neither the release clone
       of commit d8ceb92 nor the project's build gives. Both give
       ``e857f8ff...`` and ``fd848f84...``.
     - Minor
     - The digests in the release notes are those of d8ceb92.
     - The release clone of run signoff_05 and the project's build, both
       read again.

6. Review of the discard flags as a change of all layers
========================================================

Release 1.3 makes the discard flags as a change of all layers on the
released 1.2 top. New cells go into free sites, every cell of 1.2 other
than fill keeps its place, and the partition, pins, pin order and outline
stay as released. The plan of the change was reviewed in the same way, and
the findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - A new register can be clocked from a gated leaf. The parser's
       ``u_packer_gate`` gates the clock of the 32 ``camera_word``
       flip-flops, enabled on camera stores and on beat 1 of a
       configuration packet. A live flag clocked from the leaf of its
       nearest flip-flops can land under that gate. A packet of unknown
       kind that ends at beat 0, or at beat 2 or later, then never sets the
       flag, and neither flag clears on ``strip_release``. Equivalence fails
       on the register's clock, and the discard checks fail on the netlist.
     - Serious
     - Every new register takes a leaf of its reference clock, the ungated
       ``clk``. The live flags take the leaf of ``header_kind`` and the held
       flags that of the FIFO storage.
     - The equivalence and RTL checks of run eco_09, and the discard checks
       on the final netlist of the changed top.
   * - DR-35
     - New cells can be placed under 1.2 wiring. The top routes signals on
       met1 to met5, and met1 often crosses fill sites. A ``sdfxtp_1`` has
       met1 straps of its own (x = 0.98 to 6.86 um, y = 0.78 to 0.92 um in
       the cell). The ECO route holds every other net fixed and counts a
       marker only when a changed net is one of its sources, so a 1.2 wire
       across a new flip-flop passes as a held conflict and shows only at
       sign-off, as a short.
     - Serious
     - A new cell takes only sites whose footprint and pin access are clear
       of 1.2 metal and vias in the released DEF. Any marker on a new
       instance counts as a violation. Where no clear site exists, the 1.2
       net that crosses it is routed again as a changed net and timed.
     - The ECO stage's site report and marker count, and DRC and LVS
       (run eco_09).
   * - DR-36
     - The hidden contact at the set pin is not repaired after the ECO
       route. The inverted configuration flag maps to ``sdfstp_1``, whose
       LEF leaves out the drawn mcon under ``SET_B`` (DR-27). The top's
       route stages repair it, but the ECO route in Python does not, so a
       router mcon beside it breaks ct.1_b at sign-off.
     - Moderate
     - The contact repair runs after the ECO route.
     - DRC of run eco_09.
   * - DR-37
     - Placing the configuration decode within a fixed radius overloads a
       weak net. The narrowed cone reads ``_01031_``, an ``a21oi_1`` at
       (838, 1359) um with 13.2 fF of room at the 0.5 ns limit at ss (run
       eco_08). A reader within 50 um of the header decode stands about
       270 um or more from that driver, some 54 fF of wire.
     - Moderate
     - A weak net is read beside its driver: a new cell whose pins add more
       than 5 fF to a 1.2 net reads it through a ``buf_2`` tap within 15 um
       of that driver, and ``_01031_`` is read so, 5.4 um from its
       ``a21oi_1``. The gates themselves stand at the centre of the pins
       they join, since placed beside their weakest driver the held flags'
       gates stood 1.3 mm from their flip-flops (run eco_09).
     - The ECO stage's extracted slews at 0.45 ns and the electrical check
       (run eco_09).
   * - DR-38
     - The planned bound of two new flip-flops on any one scan chain does
       not hold. The top's chains are bands of equal flop count from south
       to north. The parser (y = 1186 to 1292 um) and the FIFO share the
       write channel, so insertion at the nearest neighbour puts all four
       new flip-flops on one chain unless a band edge falls there.
     - Moderate
     - The longest chain may grow by up to four flip-flops. The chain table
       of the integration notes and the chain lists of the hand-off set
       follow it.
     - The scan check and shift simulation of run eco_09, and the hand-off
       check.
   * - DR-39
     - Removing only the fill under a new cell leaves gaps. A ``nand2_1``
       (3 sites) over a ``fill_4`` leaves one site empty, and a gap of one
       or two sites breaks the continuous n-well that the fill provides.
     - Moderate
     - The sites left over are filled again. Fill is counted apart from the
       150 added logic cells, and the run record gives the fill added and
       removed.
     - DRC of run eco_09, and the cell table of the run record.

Nets of 1.2 that are routed again (``reset_n``, ``scan_en``, clock leaves
and split scan nets) can break an antenna rule as readily as new nets, so
the antenna fix covers every routed net.

The review found these points sound:

- the entry totals, which keep bits 9 and 10 because the flags join the
  write word only with ``write_user`` and ``write_last``
- a ``program_start`` one cycle wide, with the held flags read only after it
- clearing the live flags on ``strip_release``, which drops no discard of
  the new strip
- the resynthesized copy as the reference for equivalence
- ``clock_tree`` left out of ``[frozen]``
- reading ``header_kind[3]`` from beside its flip-flop, about 10 fF of wire
  against 22 fF of room
- the clock margins for a few added sinks
- single-cycle timing of the new paths

7. Review of the area recovery of release 1.4
=============================================

Release 1.4 lays out the top again with the discard flags in the RTL and
far fewer repair cells, at the outline and pins of 1.3. The plan of the
recovery was reviewed, and the findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-40
     - Crossbar output registers moved towards their partitions lengthen
       the other paths. Every crossbar output selects among all eight
       banks, and port 0 of the read crossbar feeds both partition 0 and
       the output FIFO. With port 0's register near partition 0, bank 7's
       read registers stand about 2,850 um away against about 1,900 um from
       the spine, and the FIFO about 2,500 um against 1,550 um.
     - Serious
     - The crossbars and their output registers stay in the spine. Cells
       are recovered by repair settings and, where a path has little
       slack, by planned repeater chains.
     - The repair cells by net class and the wire floor of run top_17, and
       the same table of the 1.4 top in run top_18.
   * - DR-41
     - The outline is derived again from the netlist. The top floorplan
       sets the core height from the synthesized area over 0.45, and one
       more row of synthesized area (about 2,600 um2) moves the core
       height, breaks the die-area goal and the frozen outline.
     - Serious
     - The core height of 1.3 (3,040.96 um) is an input of the floorplan
       (``TOP_CORE_HEIGHT``); the floorplan check holds the placed
       utilization within 0.43 to 0.47.
     - The die-area goal and ``make frozen-1.3`` (run frozen_04), and the
       floorplan check of ``make signoff``.
   * - DR-42
     - Folding the patch set while keeping its copy breaks CI. CI ran
       ``make copy-discard_flags``, which applies the patch with
       ``--forward`` to sources that already carry it, and fails.
     - Serious
     - The fold removes the patch set, its copy and CI steps, the change's
       sign-off configuration and the 1.3 steps of ``make signoff``.
       Release 1.3 is rebuilt from its release commit, whose worktree
       holds the patch set, with the change built there too.
     - CI on the fold commit, and ``make digests-1.3`` on the rebuild of
       1.3 (run frozen_04).
   * - DR-43
     - The targets give up margins that the plan said it kept: top setup
       +0.329 to +0.25 ns, flat +0.705 to +0.25 ns, hold +0.131 to
       +0.10 ns, skew 0.467 to 0.55 ns and the read-register margin 0.080
       to 0.05 ns. With repair margins lowered, part of a cell cut can come
       from spending slack.
     - Moderate
     - Each floor carries its reason (the setup floor keeps about two cell
       delays beyond the 0.35 ns uncertainty for the spread between the
       flow and sign-off; the clock floors are the designed tree's aims).
       The endpoint slack distribution of 1.3 and 1.4 stands beside the
       cell counts.
     - The sign-off goal on setup slack, the project's clock checks, and
       the slack distribution of run top_18.
   * - DR-44
     - Hold repair cannot protect the read-register margin. Static timing
       gives the bank read registers half a cycle of hold slack from the
       macro's falling-edge arc, so the DR-12 margin depends on clock
       arrivals only.
     - Moderate
     - Hold repair pads only ends that miss their margin, which the read
       registers never do; the read-cluster tree and the ``clk1`` sizing
       carry DR-12.
     - The read-register check of ``make signoff`` on the 1.4 top, and the
       hold cells of run top_18, none on a read register's input.

The review also noted that the release rebuild target ran the layouts only,
so the 1.3 rebuild builds the change in its worktree too, and that the
checks comparing ``build/cla_top`` with the 1.2 digests move to the release
worktrees once that folder holds the 1.4 top.

8. Review of release 1.5
========================

Release 1.5 lays the top out again at the netlist, pins, pin order and
outline of 1.4, with drivers of their own at the SRAM clock pins and a top
that can take a metal-only change on its spares again. The plan was
reviewed, and the findings are listed below with the fix and the check or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-45
     - A pin driver at ``clk1`` moves the pin later at ss, and a delay
       chain makes the skew worse. The read registers are the earliest
       sinks and the ``clk1`` pins the latest; a ``bufinv_8`` and
       ``clkinv_8`` pair takes about 0.44 ns at ss, against about 0.25 ns
       for the ``clkbuf_4`` of 1.4, and would put the skew near 0.59 ns.
     - Serious
     - The pin cell is a ``clkinv_8`` and its first stage is chosen in the
       tree and balance stages from ``clkinv_8``, ``clkinv_4`` and
       ``inv_4``, fastest first, on the DR-12 margin at ss and ff and the
       pin slew at both corners; a delay cell only where ``inv_4`` misses
       the fast margin. None was needed.
     - ``make sram-slew`` on the clock pins, the read-register, skew and
       window checks of ``make signoff`` on the 1.5 top (run signoff_08).
   * - DR-46
     - Freed neighbour nets have no slew room, and metal cannot mend them.
       In the eco_10 trial five freed nets went over 0.5 ns once routed
       again, having grown by up to 201 um.
     - Serious
     - A walling net is freed only where its driver, by the wire model with
       the detour, can drive its new length; the route is held to that
       allowance, else a spare ``buf_8`` splits it or the change is
       refused. SRAM pin-driver nets are never freed.
     - ``make eco-seeded``: a walling net without room refused, and a freed
       route over its allowance failed (run eco_11).
   * - DR-47
     - A freed net into a partition input can break an antenna rule that
       the ECO stage does not see, since the layout tool counts the
       partition pin's gate area at met4 only.
     - Serious
     - The metal-only flow never frees a net that reaches a partition input
       and checks every net's antennas with OpenROAD's check.
     - ``make eco-seeded``: a net into ``u_partition_0`` refused, and the
       antenna check failing on a seeded stub (run eco_11).
   * - DR-48
     - The spare reach of 500 um cannot be met by the same cluster plan.
       The 605.8 um of 1.4 is set by the reset synchronizer by the
       ``rst_n`` pin, which belongs to no group.
     - Serious
     - Seventeen of the 28 clusters stand on a k-center cover of every top
       register, the synchronizer included, around the eleven placed by
       plan; the global placement stage fails on any register farther than
       500 um (Manhattan) from a cluster.
     - ``make spare-lists`` on the 1.5 top (369.6 um) and the stage's own
       reach check (run top_20).
   * - DR-49
     - A fixed 200 um budget does not reach the header decode's spare. An
       ECO route runs about a quarter longer than the Manhattan distance.
     - Serious
     - Each named driver is sized for one spare input and 1.25 times the
       distance to its nearest cluster on the 1.5 placement, or takes a
       buffer; a cluster stands at the header decode, and the stage fails
       if it is farther than 160 um.
     - ``make readable-nets`` on the 1.5 top: 53 of 53 named nets readable
       (run top_21).
   * - DR-31
     - The ECO stage stopped on a changed net that breaks an antenna rule.
     - Moderate
     - A changed net over a rule takes its nearest cluster's spare
       ``diode_2``, is routed again and checked again.
     - ``make eco-seeded``: a seeded 200 um stub fails OpenROAD's check
       without the diode and passes with it (run eco_11). No route of a
       real change has broken a rule yet, so the diode has not been used
       on one.

The review also asked that the clock pin drivers be sized at every corner
for the pin and its wire, since the tt bound binds first for an inverter at
the pin (floorplan, section 15.1), that the area left under the 1.5 cap be
added up before the layout (run top_20), and that the planner's wire ratio
include the ECO detour around held wires (run eco_11).

9. Review of release 1.6
========================

Release 1.6 keeps a template or loop-entry packet whose last beat was taken
when ``rst_n`` falls in the next cycle, and discards a packet with
``s_axis_tuser`` high after its first beat, so that the rest of a packet cut
by a reset never takes effect. The changed sections of the interface and the
specification were reviewed against the requirements, and the findings are
listed below with the fix and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-50
     - A host built to the 1.5 interface, which ignored ``s_axis_tuser``
       after the first beat, may hold it high through a configuration
       packet. Every such packet is now discarded, the geometry and program
       keep their reset values and no template is written.
     - Serious
     - No rule on ``s_axis_tuser`` alone accepts such packets and still
       tells the rest of a cut packet from a new one, so the rule stays.
       The integration notes, section 13, and the release notes tell the
       integrator that the host must change.
     - ``test=discard``: ``discard_late_user`` and the late-tuser packets
       of ``malformed``, which fail on the 1.5 parser (run bench_04).
   * - DR-51
     - ``rst_n`` is asynchronous and reaches the input registers through
       the synchronizer's tree at about the time the clock does (4.15 to
       4.59 ns against 4.40 to 4.88 ns at ss). Where it falls close to an
       edge at the pins, the beat counter can be cleared just before that
       edge while the valid bit still takes the beat, so a packet's last
       beat is taken without the packet taking effect, and the host cannot
       tell.
     - Moderate
     - In 1.6 the interface, section 6, gave the bounds measured on the
       routed top and asked the host to send such a packet again. Release
       1.7 closes the window: the input port takes the reset at clock
       edges, so a beat that the pins show as taken is always taken with
       its place (specification, section 5.2).
     - ``test=reset_edge``, run within ``test=discard``, with the routed
       top's delays, which fails on the 1.6 parser and passes on 1.7 (run
       bench_05), and ``make reset-window`` on the routed 1.7 top (run
       top_23).
   * - DR-52
     - The specification did not say that the table and loop-store write
       strobes, index and data come from registers without reset, so a
       reader could expect the parser's asynchronous reset to cancel or
       split a write.
     - Moderate
     - Specification, section 5.2, states it. The parser's packet state is
       cleared asynchronously, but it reaches the write registers only
       through a taken beat, which ``s_axis_tready`` low in reset stops.
     - ``test=discard``: ``reset_after_template`` and ``reset_after_loop``
       at three fall times, failing on the 1.5 parser (run bench_04).
   * - DR-53
     - A line discarded for a late ``s_axis_tuser`` at the end of a strip
       leaves the strip one line short, so a host that sends one strip and
       waits for its results waits for ever.
     - Moderate
     - A discarded line is not counted and the strip takes the next line
       in its place (interface, section 5.1), as for every discarded line
       since 1.0. The load phase does not end at a discarded last line.
     - ``discard_late_user``, whose late ``s_axis_tuser`` on the last beat
       of line ``H-1`` is followed by the line again (run bench_04).
   * - DR-54
     - The take-effect conditions of section 5.1 left out the new rule,
       section 6 did not say which packets it calls well formed, section 7
       had no row for a write and a reset, and the 1.3 section of the
       integration notes had been rewritten to 1.6 behaviour.
     - Minor
     - Each section now states the rule once, the 1.3 section its own
       behaviour, and section 7 the case.
     - The interface and integration notes of 1.6.


10. Review of release 1.7
=========================

Release 1.7 takes the input port's reset at clock edges: ``s_axis_tready``
loads 0 at the first edge that sees the internal reset, and the packet state
clears one edge after a registered copy of that reset sees it. The reset
rule of the interface, section 6, and the specification, section 5.2, were
checked against the requirements, and the findings are listed below with
the fix and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-55
     - At power-up ``s_axis_tready`` is undefined until the first rising
       edge with ``rst_n`` low, since no asynchronous clear acts on it. A
       beat offered at that edge could be taken with an undefined place,
       and a table entry written with unknown contents.
     - Minor
     - The interface, section 6, asks the host to hold ``s_axis_tvalid``
       low at that edge, as AXI4-Stream asks of a source in reset. No
       register can both be low at the first edge after power-up and change
       only at clock edges: a clear that acts before any edge at power-up
       acts the same way when ``rst_n`` falls in operation, and that is the
       race that 1.7 removes. The tables are undefined until written in
       every release.
     - The gate-level reset simulation (``make reset-sim``), in which
       ``s_axis_tready`` is known and low from the first edge in reset.
   * - DR-56
     - The port takes a beat at the reset edge, one edge after ``rst_n``
       fell, where 1.6 refused it. A camera line or a geometry or program
       packet completed there is transferred at the pins and then undone by
       the reset.
     - Minor
     - The interface, section 6, states it. The outcome is that of a
       packet taken before the reset, since the reset returns those
       registers and the strip to their reset state. Template and
       loop-entry packets take effect.
     - ``test=reset +at=stream_in`` and ``test=discard``, whose bookkeeping
       of a cut packet follows the beats that the pins took (run bench_05).
   * - DR-57
     - The packet state must not be cleared before ``s_axis_tready`` falls.
       Sign-off times the paths from the synchronizer's last stage only
       from its clock, and its maximum delay on ``rst_n`` holds the
       synchronizer's own pins, so the clear arc that asserts the reset is
       not timed by sign-off.
     - Minor
     - The order follows from sign-off's setup check of the path to the
       ``s_axis_tready`` register and its hold check of the path to
       ``port_reset_n``, which share their launch and wires (specification,
       section 5.2). ``make reset-window`` times the clear arc itself on the
       layout at ss and ff and fails where the order breaks.
     - ``make reset-window`` on the routed top (run top_23), seen to fail
       on a 0.3 ns clock and on the 1.6 netlist.

..
   ============================================================================
   release_notes.rst
   Release notes of Ribes-CLA
   ============================================================================

==============================
Ribes-CLA release notes
==============================

1. Release 1.7
==============

Release 1.7 mends the input port's behaviour at a falling ``rst_n``: a beat
that the pins show as taken is now always taken with its place in its
packet, wherever ``rst_n`` falls. The top is laid out again from the changed
netlist in the pins, pin order and outline of 1.6, and the partition is
that of 1.2 to 1.6 byte for byte. The release is commit e111417.
``make signoff`` ran from a clean clone of that commit (run signoff_10),
rebuilt both levels from synthesis to GDS, and gave ``SIGNOFF PASS`` for
``cla_partition`` and ``SIGNOFF OPEN`` for ``cla_top``, whose one open item
is the 1.4 aim on cell area. Every project check and the hand-off checks
passed. Its layouts equal those of the project build byte for byte.

1.1 Changes
-----------

The changes from 1.6 are listed below.

- ``s_axis_tready`` and the packet state that places each beat take the
  reset at clock edges instead of through an asynchronous clear, which
  reached the input registers at about the time the clock did. The port
  takes the reset at the reset edge, a beat offered there is taken as at
  any other edge, and ``s_axis_tready`` is low from the next edge
  (Ribes-CLA interface, section 6; specification, sections 5.2 and 9). A
  template or loop-entry packet whose last beat the pins took takes effect,
  and the 1.6 rule that a host send such a packet again is withdrawn
  (DR-51).
- At power-up ``s_axis_tready`` is undefined until the first edge with
  ``rst_n`` low, and the host must hold ``s_axis_tvalid`` low at that edge
  (DR-55).
- The bench's reset check lets the reset edge take a beat, and the run
  ``test=reset_edge``, played within ``test=discard``, sweeps the fall of
  ``rst_n`` over two periods about the last beat of a template and a
  loop-entry packet with the routed top's delays at ss and ff. It fails on
  the 1.6 parser (run bench_05).
- ``make reset-window``, part of ``make checks``, gives the reset edge at
  the pins at ss and ff and checks that the packet state is not cleared
  before ``s_axis_tready`` falls (run top_23).
- The readable-driver plan finds the count change's gate by its cell and
  inputs rather than its synthesized name, and the fix stage runs up to
  five rounds of slew mending (run top_23).
- ``make release-1.6``, ``make digests-1.6`` and ``make frozen-1.6``
  rebuild 1.6 and hold the 1.7 top to it (run frozen_07). None of these is
  part of ``make signoff``.

1.2 Results against 1.6
-----------------------

The figures of 1.7 (run signoff_10) are listed below against those of 1.6
(run signoff_09).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6
     - 1.7
   * - Reset edge of the input port at the pins, ss / ff
     - none (asynchronous clear)
     - -0.476 to +0.661 ns / +0.008 to +0.378 ns
   * - SRAM ``clk0`` / ``clk1`` slew, worst, at ss / tt / ff
     - 0.045 / 0.030 / 0.024 ns
     - 0.045 / 0.030 / 0.025 ns
   * - SRAM data-pin slew at ss / tt / ff
     - 0.045 / 0.029 / 0.022 ns
     - 0.044 / 0.028 / 0.022 ns
   * - Read register margin beyond the check, worst bank
     - 0.063 ns
     - 0.063 ns
   * - Skew across both levels at ss
     - 0.434 ns
     - 0.438 ns
   * - Insertion delay at ss
     - 4.506 to 4.940 ns
     - 4.513 to 4.951 ns
   * - Clock slew at tt, top
     - 119 ps
     - 134 ps
   * - Setup at ss, top / flat
     - +0.499 / +0.688 ns
     - +0.538 / +0.538 ns
   * - Hold at ff, top / flat
     - +0.102 / +0.102 ns
     - +0.110 / +0.115 ns
   * - Top placed cells
     - 14,624
     - 14,848
   * - Top cell area
     - 223,841 um2
     - 223,896 um2
   * - Power at ss, the block
     - 131.1 mW
     - 131.4 mW
   * - Top spare reach
     - 410.8 um
     - 414.1 um
   * - Named likely reads readable
     - 53 of 53
     - 53 of 53
   * - Scan chains 0 to 3
     - 2,579, 2,584, 2,579 and 2,584 flops
     - 2,579, 2,584, 2,580 and 2,584 flops

1.3 Digests
-----------

The DEF and GDS of the 1.7 top (run signoff_10) have these SHA-256 digests;
the partition's are those of 1.2.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cla_top`` final DEF
     - ``58ad8624168064d718b148a659a6fdf662529f59c4c2b0ed2f03f3edf6878426``
   * - ``cla_top`` final GDS
     - ``4297a074419d3478ada93d9b816b2a58523b5644ab3bffe23326540174e4f0aa``

1.4 Not rerun and open
----------------------

The rehearsals of a metal-only change were not run on 1.7, since their
patch sets do not apply to the sources after 1.5. They run at commit
f4f91d8 (run eco_12). The top's cell area misses the 1.4 aim of
215,000 um2. The other open items of 1.6 stand as the README lists them,
except the window of a falling ``rst_n``, which 1.7 closes.

2. Release 1.6
==============

Release 1.6 mends two faults of the input parser that left the template
table or the loop store holding values the host never wrote, and lays the
top out again from the changed netlist in the pins, pin order and outline
of 1.5. The partition is that of 1.2 to 1.5 byte for byte. The release is
commit 9cc2711. ``make signoff`` ran from a clean clone of that commit (run
signoff_09), rebuilt both levels from synthesis to GDS, and gave ``SIGNOFF
PASS`` for ``cla_partition`` and ``SIGNOFF OPEN`` for ``cla_top``, whose one
open item is the 1.4 aim on cell area. Every project check and the hand-off
checks passed. Its layouts equal those of the project build byte for byte.

2.1 Changes
-----------

The changes from 1.5 are listed below.

- A template or loop-entry packet whose last beat is taken takes effect
  even where ``rst_n`` falls in the next cycle. The input register's valid
  bit has no reset, so the table and loop-store writes and the enables of
  their clock gates pass through no state that the reset clears
  (Ribes-CLA specification, sections 5.2 and 9).
- ``s_axis_tuser`` must be low after the first beat of every packet, and a
  packet with it high on a later beat is discarded and reported in bit 9
  or 10. The rest of a packet cut by a reset therefore never takes effect
  (Ribes-CLA interface, sections 5.1 and 6). A host that raises
  ``s_axis_tuser`` on every beat of a configuration packet must change
  (integration notes, section 13; DR-50).
- The interface, section 6, gives the edge at which ``s_axis_tready`` rises
  after a reset and the bounds, measured on the routed top, within which a
  beat near a falling ``rst_n`` is in doubt (DR-51). Section 5.4 gives
  status bit 8 when the last allowed iteration changed no pixel.
- The bench resets after the last beat of a template and a loop-entry
  packet at three fall times, sends the rest of a cut loop entry, checks
  late ``s_axis_tuser`` on every kind, requires the first beat after a
  reset at exactly the fourth edge, and reads registers that an entry does
  not write (run bench_04).
- The fix stage pads scan data inputs under 0.125 ns of hold, and the read
  of a driver too weak for it is planned through a buffer at its output
  (run top_22).
- ``make release-1.5``, ``make digests-1.5`` and ``make frozen-1.5`` rebuild
  1.5 and hold the 1.6 top to it (run frozen_06). None of these is part of
  ``make signoff``.

2.2 Results against 1.5
-----------------------

The figures of 1.6 (run signoff_09) are listed below against those of 1.5
(run signoff_08).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - SRAM ``clk0`` / ``clk1`` slew, worst, at ss / tt / ff
     - 0.045 / 0.030 / 0.025 ns
     - 0.045 / 0.030 / 0.024 ns
   * - SRAM data-pin slew at ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
     - 0.045 / 0.029 / 0.022 ns
   * - Read register margin beyond the check, worst bank
     - 0.053 ns
     - 0.063 ns
   * - Skew across both levels at ss
     - 0.451 ns
     - 0.434 ns
   * - Insertion delay at ss
     - 4.521 to 4.972 ns
     - 4.506 to 4.940 ns
   * - Clock slew at tt, top
     - 121 ps
     - 119 ps
   * - Setup at ss, top / flat
     - +0.524 / +0.539 ns
     - +0.499 / +0.688 ns
   * - Hold at ff, top / flat
     - +0.105 / +0.105 ns
     - +0.102 / +0.102 ns
   * - Top placed cells
     - 14,925
     - 14,624
   * - Top cell area
     - 226,221 um2
     - 223,841 um2
   * - Power at ss, the block
     - 131.8 mW
     - 131.1 mW
   * - Top spare reach
     - 369.6 um
     - 410.8 um
   * - Named likely reads readable
     - 53 of 53
     - 53 of 53
   * - Scan chains 0 to 3
     - 2,579, 2,583, 2,579 and 2,583 flops
     - 2,579, 2,584, 2,579 and 2,584 flops

2.3 Digests
-----------

The DEF and GDS of the 1.6 top (run signoff_09) have these SHA-256 digests;
the partition's are those of 1.2.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cla_top`` final DEF
     - ``ef52eaa749eba2590d26ba0da542ab37eea575277a14ff3484ad9e41a2ee8b0f``
   * - ``cla_top`` final GDS
     - ``ae31ece8c7a604b54cbadc09284bfa3a4fd0a71dc119b78781e53b2488a1e0b9``

2.4 Not rerun and open
----------------------

The rehearsals of a metal-only change were not run on 1.6, since their
patch sets no longer apply to the 1.6 sources. They run at commit f4f91d8
(run eco_12). The top's cell area misses the 1.4 aim of 215,000 um2, and a
packet whose last beat falls within the bounds that the 1.6 interface gave
for a falling ``rst_n`` can be taken without taking effect (closed in 1.7,
section 1). The other open items of 1.5 stand as the README lists them.

3. Release 1.5
==============

Release 1.5 lays the top out again at the netlist, function, pins, pin
order and outline of 1.4. It drives the SRAM clock pins within the macro's
tables and gives the top's spares room, reach and drive for a metal-only
change. The RTL, the bench and the cases are those of 1.4, and the
partition is that of 1.2 to 1.4 byte for byte. The release is commit
f4f91d8. ``make signoff`` ran from a clean clone of that commit (run
signoff_08), rebuilt both levels from synthesis to GDS, and gave
``SIGNOFF PASS`` for ``cla_partition`` and ``SIGNOFF OPEN`` for ``cla_top``,
whose open items are the two cell-area goals. Every project check and the hand-off checks passed. Its layouts
equal those of the project build byte for byte.

3.1 Changes
-----------

The changes from 1.4 are listed below.

- Each ``clk0`` and ``clk1`` pin is driven by a ``clkinv_8`` at the macro's
  edge with a first stage beside it; the ``clk1`` first stage is chosen in
  the tree and balance stages against the read registers' margin at ss and
  ff and the pin's bounds (Ribes-CLA top floorplan, sections 15.1 and 15.2,
  DR-45). ``make sram-slew`` judges the clock pins.
- The count control clusters stand by plan east of the spine's densest
  columns, 17 clusters stand on a k-center cover of every top register with
  the reset synchronizer in it, and the placement fails on a register more
  than 500 um from a cluster (DR-48). Soft blockages hold the cells about
  each cluster to 50% density.
- The drivers of the nets a fix is likely to read are sized for one spare
  input and the routed distance to the nearest cluster, or take a buffer
  (DR-49); ``make readable-nets`` reports each named net and runs in ``make
  signoff``.
- A last fix stage sizes up or splits the few nets that the ECO stage
  leaves near the slew bound and pads input-port ends near the hold floor
  (floorplan, section 15.3).
- The metal-only flow plans with a measured wire model, frees a walling net
  only where its driver has room and holds its route to that, never frees
  clock, SRAM pin-driver or partition-input nets, checks antennas with
  OpenROAD's check and wires a spare diode to a changed net over a rule
  (integration notes, section 8; DR-46, DR-47, DR-31). ``make
  eco-seeded`` runs each of these checks on a seeded fault.
- ``make release-1.4``, ``make digests-1.4`` and ``make frozen-1.4``
  rebuild 1.4 and hold the 1.5 top to it; ``make spare-room``, ``make
  spare-density``, ``make spare-reach``, ``make wire-estimate`` and ``make
  clock-pin-table`` measure. None of these is part of ``make signoff``.

3.2 Results against 1.4
-----------------------

The figures of 1.5 (run signoff_08) are listed below against those of 1.4
(run signoff_07).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - SRAM ``clk0`` / ``clk1`` slew, worst, at ss / tt / ff
     - 0.097 / 0.056 / 0.041 ns
     - 0.045 / 0.030 / 0.025 ns
   * - SRAM data-pin slew at ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
     - 0.044 / 0.028 / 0.022 ns
   * - Read register margin beyond the check, worst bank
     - 0.079 ns
     - 0.053 ns
   * - Skew across both levels at ss
     - 0.399 ns
     - 0.451 ns
   * - Insertion delay at ss
     - 4.550 to 4.948 ns
     - 4.521 to 4.972 ns
   * - Clock slew at tt, top
     - 117 ps
     - 121 ps
   * - Setup at ss, top / flat
     - +0.638 / +0.656 ns
     - +0.524 / +0.539 ns
   * - Hold at ff, top / flat
     - +0.105 / +0.105 ns
     - +0.105 / +0.105 ns
   * - Top placed cells
     - 14,621
     - 14,925
   * - Top cell area
     - 222,356 um2
     - 226,221 um2
   * - Power at ss, the block
     - 131.2 mW
     - 131.8 mW
   * - Top spare reach
     - 605.8 um
     - 369.6 um
   * - Named likely reads readable
     - 19 of 53
     - 53 of 53

3.3 Digests
-----------

The DEF and GDS of the 1.5 top (run signoff_08) have these SHA-256 digests;
the partition's are those of 1.2.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cla_top/final.def``
     - ``14791c3db7795ceb9ab340f4232b8eda2ee3a841e4056c8e6de2de7d95ec003a``
   * - ``cla_top/final.gds``
     - ``2755ad4082eec6277a3d86f7a924564e7238daffb431d13f5d6a8da67af8401a``

3.4 Not rerun and open
----------------------

- The cell area of 226,221 um2 misses the 1.5 cap of 225,000 um2 and the
  1.4 aim of 215,000 um2. Both stay in ``signoff/pending``, so the top's
  verdict is ``SIGNOFF OPEN`` (run top_21).
- ``make trial-count_status``: the ECO stage is made with ``--narrow``, but
  the change's whole sign-off run was not run for 1.5 (run eco_12).
- ``make trial-row_changed`` stops in its plan: the top's wire model
  refuses a partition change that passed on 1.2 (run eco_12).
- Four top clusters stand over the room cap of 66% (run top_21).
- Releases 1.0 to 1.3 were not rebuilt for 1.5; their worktrees and their
  frozen and digest targets stand as in 1.4 (runs frozen_04 and frozen_03).

4. Release 1.4
==============

Release 1.4 lays the top out again with far fewer repair cells, at the
function, pins, pin order and outline of 1.3. The discard flags of 1.3 are
now part of the RTL, the bench and the model, and the patch set that
carried them is gone (Ribes-CLA specification, section 9). The partition is
that of 1.2 and 1.3 byte for byte. The release is commit e3aa28c. ``make
signoff`` ran from a clean clone of that commit (run signoff_07), rebuilt
both levels from synthesis to GDS, and gave ``SIGNOFF PASS`` for
``cla_partition`` and ``SIGNOFF OPEN`` for ``cla_top``, whose one
open item is the cell-area goal, with every project check and the hand-off
checks passing. Its layouts equal those of the project build byte for byte.

4.1 Changes
-----------

The changes from 1.3 are listed below.

- The RTL of record carries status bits 9 and 10, applied unchanged from
  the patch set of 1.3, with the run ``test=discard`` and its cases. The
  patch set, its copy and CI steps, and the change's sign-off configuration
  are removed, since the patch no longer applies to sources that carry it
  (DR-42).
- The top's floorplan takes the core height of 1.3 as an input (DR-41).
- Setup repair changes failing paths only, and hold repair pads only ends
  that miss their margin. The margins come from the measured spread
  between the flow and sign-off (run top_17): setup 0.70 ns on estimates
  and 0.27 ns on extracted wires, hold 0.10 ns before routing and 0.12 ns
  on extracted wires.
- Slew and load repair upsizes drivers before it buffers, bars buffers
  below ``buf_4``, and buffers long wires on placement estimates and on
  extracted wires only; the route stage only upsizes.
- Repeater chains planned in Python (``flow/top/repeaters.py``) on the four
  scan outputs, 13 ``buf_16``.
- An antenna stage after the ECO stage buffers each partition input whose
  net OpenROAD's antenna check fails (one on the 1.4 top).
- ``make repair-record`` and ``make slack-correlation`` measure a routed
  top's repair cells and the flow's timing against sign-off's; ``make
  cell-origin`` prints 1.3 and 1.4 side by side.
- ``make release-1.3`` rebuilds 1.3 with its change in a worktree; ``make
  digests-1.2`` and ``make digests-1.3`` hold the rebuilt tops to their
  digests; ``make frozen-1.3`` holds the top's pins, pin order and outline
  to 1.3. None of these is part of ``make signoff``.

4.2 Results against 1.3
-----------------------

The figures of 1.4 (run signoff_07) are listed below against those of 1.3
(runs eco_09 and signoff_06).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Top placed cells
     - 20,605
     - 14,621
   * - Top cell area
     - 249,492 um2
     - 222,356 um2
   * - Timing repair, slew and load repair, hold cells
     - 6,091, 3,503, 923
     - 0, 4,158, 357
   * - Power at ss, the block
     - 133.2 mW
     - 131.2 mW
   * - Setup at ss, top / flat
     - +0.329 / +0.705 ns
     - +0.638 / +0.656 ns
   * - Hold at ff, top / flat
     - +0.131 / +0.131 ns
     - +0.105 / +0.105 ns
   * - Insertion delay at ss
     - 4.537 to 5.004 ns
     - 4.550 to 4.948 ns
   * - Skew across both levels at ss
     - 0.467 ns
     - 0.399 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.080 ns
     - 0.079 ns
   * - Clock slew at tt, top
     - 120.9 ps
     - 117 ps
   * - IR drop, top
     - 0.196%
     - 0.195%
   * - Longest scan chain
     - 2,582
     - 2,583

4.3 Digests
-----------

The DEF and GDS of the 1.4 top (run signoff_07) have these SHA-256 digests;
the partition's are those of 1.2.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cla_top/final.def``
     - ``5040098256e12e8970c35d6bc20200cce51c6099ef48561f91d13c35398592e0``
   * - ``cla_top/final.gds``
     - ``e0f8af96e7f62b1502cd9b2ed2d55804c7b29f3d44447a065c56302197f620eb``

4.4 Not rerun and open
----------------------

- The cell area misses the target of 215,000 um2 by 7,356 um2 and stays
  open in ``signoff/pending``, so the top's verdict is ``SIGNOFF OPEN``.
  The attempts and what limits them are in run top_18.
- The top rehearsal on spares (``make trial-count_status``) does not pass on the 1.4 top: its route stops at the global route in the spine, where two changed pins are walled in by held wires, and a trial that freed the walls left nine nets over the slew limit (run eco_10).
- Releases 1.0 and 1.1 were not rebuilt for 1.4; their worktrees and
  ``make frozen-1.0`` and ``make frozen-1.1`` stand as in 1.3.
- The metal-only flow still adds no spare diode to a changed net over an
  antenna rule (DR-31), and the all-layer flow no diode or hold cell.

5. Release 1.3
==============

Release 1.3 reports discarded camera lines and configuration packets in
bits 9 and 10 of the status word (Ribes-CLA interface, section 5.5). It is
made as an all-layer change on the released 1.2 top: every 1.2 cell keeps
its master, place and orientation, new library cells go into free sites,
and only the new nets and the 1.2 nets that gain or lose a pin or give up a
site are routed. The partition is that of 1.2 byte for byte, and the top's
pins, pin order and outline are those of 1.2. The change's RTL, model,
cases and bench checks are the patch set ``eco/discard_flags``, which make
applies to a copy, so ``rtl/``, ``tb/`` and ``model/`` stay those of 1.2
and make still rebuilds the 1.2 top byte for byte. The release is commit
04f6fb8. ``make signoff`` ran from a clean clone of that commit (run
signoff_06), rebuilt the partition and the 1.2 top from synthesis to GDS,
held the 1.2 top to its released digests, applied the change, and gave
``SIGNOFF PASS`` for ``cla_partition``, ``cla_top`` and
``eco_discard_flags``, with every project check on both tops and the
hand-off checks of 1.3 passing. Its changed top equals that of run eco_09
byte for byte, so the figures below are those of both runs.

5.1 Changes
-----------

The changes from 1.2 are listed below.

- Status bits 9 and 10: a live flag of each kind beside the parser, set at
  the beat that decides a discard and cleared on ``strip_release``, and a
  held flag of each kind beside the FIFO storage, loaded when the strip's
  program starts (a new ``program_start`` output of the sequencer) and
  joined to the FIFO's write word in the status word only, so every entry
  word keeps its total.
- 76 new cells on the 1.2 top (run eco_09): 21 logic gates, 4 scan
  flip-flops on the leaves of their own ungated clock and in chain 0, 38
  ``buf_12`` in chains and 13 ``buf_2`` taps beside weak 1.2 drivers. 172
  fill cells under them were removed and 165 placed in the sites left over.
  29 cells stand on sites that 66 nets of 1.2 crossed, and those nets were
  routed again and timed (Ribes-CLA top floorplan, section 13).
- 182 nets routed: 76 new, 66 crossed by a new site and 40 of 1.2 that gained
  or lost a pin, among them four clock leaves and the split scan nets.
  Every other net keeps its 1.2 wires. No net broke an antenna rule and no
  path needed hold repair.
- The all-layer ECO flow (``make cells-NAME``), its site finder and its
  record lists, the patched copy as a stage of its own (``make
  copy-NAME``), which CI checks for design, bench, coverage and mutants,
  and ``signoff/eco_discard_flags.toml`` with its frozen goals.
- ``make signoff`` builds the change, runs the sign-off of the partition,
  the 1.2 top and the changed top, the project's checks on both tops, and
  the hand-off set of 1.3 from the changed top, which now carries the scan
  chain list of its netlists. ``make check-1.2-digests`` and ``make
  frozen-1.2`` hold the 1.2 top to its release.

5.2 Results against 1.2
-----------------------

The figures of the changed top (run eco_09) are listed below against those
of the 1.2 release run signoff_05.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff_05)
     - 1.3 (eco_09)
   * - Setup at ss, partition / top / flat
     - +0.407 / +0.327 / +0.717 ns
     - +0.407 / +0.329 / +0.705 ns
   * - Hold at ff, partition / top / flat
     - +0.091 / +0.131 / +0.131 ns
     - +0.091 / +0.131 / +0.131 ns
   * - Shift bus, worst setup / hold
     - +4.159 / +0.804 ns
     - +4.159 / +0.804 ns
   * - Skew across both levels at ss
     - 0.466 ns
     - 0.467 ns
   * - Insertion delay at ss
     - 4.537 to 5.004 ns
     - 4.537 to 5.004 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.080 ns
     - 0.080 ns
   * - Worst SRAM input slew, ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
     - 0.044 / 0.028 / 0.022 ns
   * - IR drop at ss, top
     - 0.196%
     - 0.196%
   * - Power at ss, the block
     - 133.1 mW
     - 133.2 mW
   * - Top cells placed, besides spares / as placed
     - 20,529 / 76,245
     - 20,605 / 76,321
   * - Cells added, removed, moved, resized on the 1.2 top
     -
     - 76, 0, 0, 0 (fill aside)
   * - Nets routed
     -
     - 182
   * - Scan chain lengths
     - 2,578, 2,582, 2,578, 2,582
     - 2,582, 2,582, 2,578, 2,582
   * - Coverage and mutants at the top
     - 99.7% / 99.5%; 28 of 30, 19 of 20
     - 99.7% / 99.5%; 28 of 30, 19 of 20 (patched copy)
   * - Hand-off SDC against the flow's
     - within 0.5 ps
     - within 0.5 ps

5.3 Digests
-----------

The SHA-256 of the changed top's final DEF and GDS are listed below. They
are equal in the project's own build (run eco_09) and in the clean clone of
the release run signoff_06. The partition's and the 1.2 top's are those of
section 6.3, in both.

.. list-table::
   :header-rows: 1

   * - File
     - 1.3 (commit 04f6fb8)
   * - Changed top final DEF
     - ``3d8671b07146e95ff7fdde8d3f9235f3465b1c75113953c359a46dfd60127b86``
   * - Changed top GDS
     - ``8f4591278b9af169be9a2571e8e061c4132530a73e508fe0408422439ff0df73``
   * - Reference netlist (synthesis of the patched copy)
     - ``45a2d798e6b7e8fecee3f295b46a09020cc740ad8a57a7a0faf252f3d2a1d045``

5.4 Open items
--------------

The items below stay open.

- The plan of 1.3 places each new gate beside the driver of the weakest 1.2
  net it reads. The change instead places each gate at the centre of the
  pins it joins, and reads a weak net through a ``buf_2`` tap within 15 um
  of its driver, so that every read 1.2 net keeps its slew: placed by the
  plan's rule, the held flags' next-state gates went 1.3 mm from their
  flip-flops and the plan took 97 cells (run eco_09).
- The all-layer flow inserts no antenna diode and no hold cell: it stops on
  a routed net over an antenna rule or on a hold miss. The discard flags
  needed neither. The metal-only flow still does not connect a spare diode
  (DR-31).
- Release 1.2's open items stand (section 6.4).

6. Release 1.2
==============

Release 1.2 drives every switching SRAM input pin within the macro's
characterized slew. The partition, the RTL and the bench are those of 1.1,
and the top's pins, pin order and outline equal those of 1.1. The release
is commit d8ceb92. ``make signoff`` ran from a clean clone of that commit
(run signoff_05), rebuilt both levels from synthesis to GDS and gave
``SIGNOFF PASS`` at both levels, with every project check and both
hand-off checks passing. Both rehearsals of a metal-only change passed on
the 1.2 top (section 6.4).

6.1 Changes
-----------

The changes from 1.1 are listed below.

- A driver at each of the 416 switching address, data and select pins of
  the banks: a ``clkinv_8`` beside the pin just outside the halo, fed by a
  ``bufinv_8`` beside it, placed by query on the macro pins before the
  logic, fixed and kept from repair (Ribes-CLA top floorplan, section 12).
  The tied ``web0`` and ``wmask0`` keep their ties.
- The constraints give the SRAM input pins limits of their own, 0.04 ns at
  tt and ff and 0.06 ns at ss, as figures that ``make sram-slew`` holds,
  since the timer holds no transition limit on a pin; the hand-off SDC of
  each corner carries its figure. The claim that no cell meets 0.04 ns is
  gone from the constraints and the notes. Only the address pins stay
  listed as macro pins in the sign-off configuration, held there to the
  design limit of 0.5 ns.
- ``make sram-slew`` fails on a pin over its corner's figure, and reports
  the tied mask, ``clk0``, ``clk1`` and the worst setup and hold at the
  held pins.
- The count control registers are held beside their spare clusters
  through the incremental placement (Ribes-CLA top floorplan, section
  11.2). The spare plan is otherwise that of 1.1, and the spares were
  placed again by it.
- ``make cell-origin`` counts the top's placed cells by origin (Ribes-CLA
  top floorplan, section 3.1), and ``make signoff`` runs it.
- The top's ECO stage routes again, with the contact layer blocked, any
  net whose router contact lands where a cell's layout has a contact that
  its LEF leaves out (the west port of ``SET_B`` in ``sdfstp_1``); the
  first release run failed DRC there (ct.1_b, run signoff_05).
- ``make frozen-1.1`` rebuilds 1.1 from its commit in a worktree, holds the
  top's pins, pin order and outline to it with the sign-off's ``frozen``
  check and compares the partition's DEF and GDS with it byte for byte.

6.2 Results against 1.1
-----------------------

The figures of the release run signoff_05 are listed below against those
of the 1.1 release run signoff_04.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff_04)
     - 1.2 (signoff_05)
   * - Worst SRAM input slew, ss / tt / ff
     - 0.358 / 0.219 / 0.157 ns
     - 0.044 / 0.028 / 0.022 ns
   * - SRAM input pins over their corner's figure
     - 416 of 416 at every corner
     - none
   * - Setup / hold at the SRAM input pins, ss
     - +8.195 / +0.533 ns
     - +7.465 / +0.592 ns
   * - Setup / hold at the SRAM input pins, ff
     - +10.426 / +0.189 ns
     - +10.154 / +0.175 ns
   * - ``clk0`` and ``clk1`` slew at worst, ss / tt / ff
     - ``clk0`` 0.065 / 0.042 / 0.032 ns; ``clk1`` 0.102 / 0.060 / 0.043 ns
     - ``clk0`` 0.066 / 0.043 / 0.033 ns; ``clk1`` 0.097 / 0.056 / 0.041 ns
   * - Setup at ss, partition / top / flat
     - +0.407 / +0.346 / +0.723 ns
     - +0.407 / +0.327 / +0.717 ns
   * - Hold at ff, partition / top / flat
     - +0.091 / +0.133 / +0.133 ns
     - +0.091 / +0.131 / +0.131 ns
   * - Skew across both levels at ss
     - 0.407 ns
     - 0.466 ns
   * - Insertion delay at ss
     - 4.561 to 4.969 ns
     - 4.537 to 5.004 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.081 ns
     - 0.080 ns
   * - Read latency
     - 5 edges, every bank
     - 5 edges, every bank
   * - Clock slew at tt, top / partition
     - 121 / 114 ps
     - 121 / 114 ps
   * - IR drop at ss, partition / top
     - 0.007% / 0.196%
     - 0.007% / 0.196%
   * - Power at ss, a partition / the block
     - 3.34 / 131.9 mW
     - 3.34 / 133.1 mW
   * - Scan chain lengths, top part / each partition
     - 4 x 854 / 4 x 431 or 432
     - 4 x 854 / 4 x 431 or 432
   * - Placed cells without spares, partition / top / as placed
     - 13,929 / 20,338 / 76,054
     - 13,929 / 20,529 / 76,245
   * - Top cells by origin, as placed (Ribes-CLA top floorplan, section
       3.1)
     - 21,299
     - 21,453
   * - Spare cells and ties, partition / top; top reach
     - 289 / 448; 482.9 um
     - 289 / 448; 598.0 um
   * - Hand-off SDC against the flow's
     - within 0.4 ps
     - within 0.5 ps, with equal SRAM pin figures

6.3 Digests
-----------

The SHA-256 of each level's final DEF and GDS are listed below. The 1.2
digests are equal in the project's own build and in the clean clone of the
release run signoff_05, and the partition's equal those of 1.1.

.. list-table::
   :header-rows: 1

   * - File
     - 1.1 (commit 9eec93c)
     - 1.2 (commit d8ceb92)
   * - ``cla_partition`` final DEF
     - ``648ba4dd3f3d6b3607d8ba8913bb1efa745c202e0e561a62afe34335b0f46c53``
     - ``648ba4dd3f3d6b3607d8ba8913bb1efa745c202e0e561a62afe34335b0f46c53``
   * - ``cla_top`` final DEF
     - ``e8e9aecd36c12b592fa3f582bc8d2b40bf6118e9820d4172ad70906cd8ac8f5c``
     - ``e857f8ff48b1378588116658a6740353218995f570bee0ed0c761bc5c6c2d346``
   * - ``cla_partition`` GDS
     - ``18294c0bd71c8c1ea9b3689a19c4d52a9c7a9d7c02f4faddf284e87fdbc0c208``
     - ``18294c0bd71c8c1ea9b3689a19c4d52a9c7a9d7c02f4faddf284e87fdbc0c208``
   * - ``cla_top`` GDS
     - ``cd1eb7bdeb294bf9731c2bdd00bec85ed6006a8e14d269bce6690123e11df3e7``
     - ``fd848f84e800a017aed7533bc14caeaf4174d8a2e757a4a25980a0992a41dc12``

6.4 Rehearsals and open items
-----------------------------

The two rehearsals of 1.1 were made again on the 1.2 routed databases,
each in its own folder, and are not released.

- Top (runs eco_01, eco_04 and eco_06): the stop rule counts only the pass
  of the program's last entry, a combinational change in the count path.
  On the first two-stage build of 1.2 the count control registers had
  moved 135 um and more from their clusters in the incremental placement,
  and the ECO stage stopped on the slew of a changed net. With those
  registers held, the change used three gates 6 to 13 um from their
  cluster and one ``buf_8`` on a long input, routed 13 nets again, and
  passed a whole run with base layers, pins, outline and clock tree kept
  (eco_06).
- Partition (runs eco_02, eco_05 and eco_07): a new register and an AND
  gate on a spare flop and two spare gates, in all four instances, with
  the edits, DEF and GDS of eco_02 byte for byte. It passed a whole run at
  the partition level with base layers, pins, outline and clock tree kept,
  and the 1.2 top with the changed partition's views and GDS, its DEF the
  released one byte for byte, passed too (eco_07).
- A change built to need 1,099 cells fails for want of spares (run eco_03,
  on the partition that 1.2 keeps).

The items below stay open.

- The top's spare reach over all registers is 598.0 um, set by the reset
  synchronizer's second stage, against 482.9 um in 1.1; no fix there has
  been rehearsed.
- Connecting a spare diode to a changed net that breaks an antenna rule is
  not scripted; the ECO stage stops on such a net, and no trial needed one.
- The SRAM figures are estimates, since the macro has a typical-corner
  Liberty only (Ribes-CLA integration notes, section 9). The ``clk0`` and
  ``clk1`` slews lie beyond the macro's tables at ss and tt; this release
  sets them no target.
- No SDC command holds a transition limit on a pin, so the SRAM pin figures
  are held by the project's check and not by the sign-off's electrical
  check, which holds the address pins, listed as macro pins, to the design
  limit of 0.5 ns.
- The skew rests on the ``clk1`` buffers and the balance's residual misses.

6.5 Rebuilding 1.0 and 1.1
--------------------------

No routed database is committed. ``make release-1.0`` and ``make
release-1.1`` check out commit f5077a8 or 9eec93c in a worktree under
``build/release_1_0`` or ``build/release_1_1`` with a build folder of its
own and run its ``make layouts``, which gives that release's DEFs above
byte for byte (runs frozen_01 and frozen_03). ``make frozen-1.0`` holds the
pins, pin order and outline of both levels to 1.0, and ``make frozen-1.1``
those of the top to 1.1, with the partition's DEF and GDS compared byte for
byte (runs frozen_02 and frozen_03).

7. Release 1.1
==============

Release 1.1 adds spare cells to both levels and a scripted metal-only ECO
flow, so that a late functional fix can be made in the metal masks alone.
The RTL, the outlines, the pins of both levels and the partition's pin
offsets are those of 1.0. The release is commit 9eec93c. ``make signoff``
ran from a clean clone of that commit (run signoff_04), rebuilt both levels
from synthesis to GDS and gave ``SIGNOFF PASS`` at both levels, with every
project check and both hand-off checks passing. Both rehearsals of a
metal-only change passed before the release (section 7.4).

7.1 Changes
-----------

The changes from 1.0 are listed below.

- Spare cells at both levels, placed fixed beside the logic, with their
  flip-flops clocked, balanced and scanned (Ribes-CLA top floorplan,
  section 11), and their lists in ``doc/spares``. At the top each group of
  registers is split by k-center, with five clusters on the count control
  registers, and a cluster holds one gate of each kind and two ``buf_8``.
- The balance stage of the top sets each partition pin from the
  partition's own tree, which the spare flops made about 0.25 ns longer at
  its latest registers. The clock windows are derived again (Ribes-CLA
  specification, section 6.3).
- The top's pins are placed from Python, with ``rst_n`` and ``scan_en`` held
  where 1.0 placed them.
- The metal-only ECO flow ``make eco-NAME`` and its trial changes
  (Ribes-CLA integration notes, section 8). The planner keeps each changed
  net within a slew target from the slow library's tables, through a spare
  ``buf_8`` where a driver cannot reach its loads.
- GDS without time stamps, so that a rebuild gives the same digest.
- The SRAM model checks the bank port rule, and ``make sram-slew`` reports
  the input slew at every SRAM pin.

7.2 Results against 1.0
-----------------------

The figures of the release run signoff_04 are listed below against those of
the 1.0 release run signoff_02.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff_02)
     - 1.1 (signoff_04)
   * - Setup at ss, partition / top / flat
     - +0.420 / +0.443 / +0.474 ns
     - +0.407 / +0.346 / +0.723 ns
   * - Hold at ff, partition / top / flat
     - +0.101 / +0.122 / +0.122 ns
     - +0.091 / +0.133 / +0.133 ns
   * - Skew across both levels at ss
     - 0.442 ns
     - 0.407 ns
   * - Insertion delay at ss
     - 4.556 to 4.997 ns
     - 4.561 to 4.969 ns
   * - Partition clock pins at ss
     - 3.50 to 3.53 ns
     - 3.330 to 3.332 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.080 ns
     - 0.081 ns
   * - Clock slew at tt, top / partition
     - 122 / 111 ps
     - 121 / 114 ps
   * - IR drop at ss, partition / top
     - 0.006% / 0.197%
     - 0.007% / 0.196%
   * - Power at ss, a partition / the block
     - 3.19 / 130.8 mW
     - 3.34 / 131.9 mW
   * - Placed utilization (floorplan check: cells and macros over the
       core), partition / top
     - 54.5% / 46.7%
     - 55.5% / 46.7%
   * - Scan chain lengths, top part / each partition
     - 4 x 833 / 4 x 423
     - 4 x 854 / 4 x 431 or 432
   * - Placed cells without spares, partition / top / as placed
     - 13,861 / 20,235 / 75,679
     - 13,929 / 20,338 / 76,054
   * - Spare cells and ties, partition / top / as placed
     - none
     - 289 / 448 / 1,604

The utilization of both releases is read by the floorplan check of commit
9eec93c on each release's final DEFs, the 1.0 ones rebuilt by ``make
release-1.0``.

7.3 Digests
-----------

The SHA-256 of each level's final DEF and GDS are listed below. The 1.0
GDS carries the writer's time stamps, so only its DEFs repeat. The 1.1
digests are equal in the project's own build and in the clean clone of the
release run signoff_04.

.. list-table::
   :header-rows: 1

   * - File
     - 1.0 (commit f5077a8)
     - 1.1 (commit 9eec93c)
   * - ``cla_partition`` final DEF
     - ``3f8a4686c0ebab9033974ba9c5ad094c7980e396ce168dbb7ff6800594e81e92``
     - ``648ba4dd3f3d6b3607d8ba8913bb1efa745c202e0e561a62afe34335b0f46c53``
   * - ``cla_top`` final DEF
     - ``d357190967a787460e113855fc7d7713f7d552704735d905c2777b86e756faf6``
     - ``e8e9aecd36c12b592fa3f582bc8d2b40bf6118e9820d4172ad70906cd8ac8f5c``
   * - ``cla_partition`` GDS
     - not repeatable
     - ``18294c0bd71c8c1ea9b3689a19c4d52a9c7a9d7c02f4faddf284e87fdbc0c208``
   * - ``cla_top`` GDS
     - not repeatable
     - ``cd1eb7bdeb294bf9731c2bdd00bec85ed6006a8e14d269bce6690123e11df3e7``

7.4 Rehearsals and open items
-----------------------------

Trial changes were made on the 1.1 routed databases, each in its own
folder, and are not released.

- Top (runs eco_01 and eco_04): the stop rule counts only the pass of the
  program's last entry, a combinational change in the count path. On the
  first 1.1 top it stopped on the slew of its changed nets, whose spares
  stood 188 um from the changed register (eco_01). With the k-center spare
  plan and the planner's drive step it used three gates 11 to 15 um from
  their cluster and one ``buf_8`` on a long input, and passed a whole run
  with base layers, pins, outline and clock tree kept (eco_04).
- Partition (runs eco_02 and eco_05): a new register and an AND gate on a
  spare flop and two spare gates, in all four instances. It passed a whole
  run at the partition level with base layers, pins, outline and clock tree
  kept, and the top with the changed partition's views and GDS, its DEF the
  released one byte for byte, passed too.
- A change built to need 1,099 cells fails for want of spares (run eco_03).

The items below stay open.

- The skew rests on the ``clk1`` buffers and the balance's residual misses.
- The SRAM macros have a typical-corner Liberty only, so every figure that
  rests on them is an estimate (Ribes-CLA integration notes, section 9).
- Connecting a spare diode to a changed net that breaks an antenna rule is
  not scripted; the ECO stage stops on such a net, and no trial needed one.

7.5 Rebuilding 1.0
------------------

No routed database is committed. ``make release-1.0`` checks out commit
f5077a8 in a worktree under ``build/release_1_0`` with a build folder of its
own and runs its ``make layouts``, which gives the 1.0 DEFs above byte for
byte (run frozen_01). ``make frozen-1.0`` then holds the pins, pin order and
outline of both levels of this checkout to it with the sign-off's ``frozen``
check (runs frozen_01 and frozen_02).

8. Release 1.0
==============

8.1 Release
-----------

Ribes-CLA 1.0 is the binary cellular-logic array of a line-scan inspection
processor in sky130 (``sky130_fd_sc_hd``) at 83.3 MHz, delivered as one hard
block ``cla_top`` with four hardened ``cla_partition`` macros and eight
512 x 32 SRAM banks. The release is commit f5077a8. ``make signoff``
ran from a clean clone of that commit (run signoff_02), rebuilt both
levels from synthesis to GDS and gave ``SIGNOFF PASS`` at both levels, with
every project check passing.

8.2 Delivered
-------------

The release contains the items listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module a file, frozen at commit 8766284
     - ``rtl/``
   * - Self-checking testbench, reference model and generated cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints by level and mode
     - ``constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, balance and ECO stages of both levels
     - ``flow/``, ``tools/``
   * - Sign-off configurations and locked limits
     - ``signoff/``
   * - Specification, interface, floorplan, review table and integration
       notes
     - ``doc/``
   * - Run table and run records
     - ``runs/``
   * - Hand-off set: GDS, LEF, Liberty per corner, netlists, SPEF per level
       and corner, stand-alone SDC per mode and corner, with checksums
     - ``make handoff``, into ``build/handoff``

8.3 Results of the release run
------------------------------

The targets of the specification with the figures of run signoff_02 are
listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release run
   * - Setup at ss, mode func
     - slack >= 0
     - partition +0.420 ns, top +0.443 ns, flat +0.474 ns
   * - Hold at ff
     - slack >= 0
     - partition +0.101 ns, top +0.122 ns, flat +0.122 ns
   * - Throughput
     - at most 520 cycles a pass
     - 516 cycles
   * - Bank read latency
     - 5 cycles for every bank
     - 5 edges, every bank and partition word
   * - Read register margin (DR-12)
     - 0.05 ns, aim 0.05 ns beyond
     - 0.080 ns beyond
   * - Insertion delay at ss
     - at most 6.0 ns
     - 4.556 to 4.997 ns
   * - Skew at ss
     - at most 0.7 ns, aim 0.55 ns
     - 0.442 ns
   * - Clock slew at tt
     - at most 150 ps
     - 122 ps
   * - IR drop at ss
     - 1.0% partition, 2.0% top
     - 0.006% and 0.197%
   * - Power at ss
     - none
     - 130.8 mW for the block
   * - Die area
     - 230,261 and 7,565,366 um2
     - equal
   * - Placed cells
     - about 66,000
     - 75,679
   * - DRC and LVS
     - clean
     - clean at both levels
   * - Coverage at the top
     - 90% of lines and branches
     - 99.7% and 99.5%
   * - Mutants at the top
     - 26 of 30 and 14 of 20
     - 28 of 30 and 18 of 20
   * - Hand-off SDC against sign-off
     - within 5 ps
     - within 0.5 ps

Figures that rest on the SRAM macros (their paths, the ``clk1`` pins, power
and IR drop) are estimates, since the macros have a typical-corner Liberty
only.

8.4 Open items
--------------

The items below stay open in this release.

- The skew across both levels (0.442 ns) rests on the ``clk1`` buffers, which
  follow their read registers by about 0.30 ns at the slow corner, and on
  the balance's residual misses of up to 0.1 ns.
- The top places 20,235 standard cells against the estimate of 10,000, and
  the block 75,679 against 66,000, since repeaters, slew and hold buffers
  drive wires across a die of 2.45 x 3.08 mm.
- No shallower partition tree was within reach (run partition_10).
- Mutant survivors that no short test reaches are listed with runs bench_01
  and top_12.
- The SRAM macros have a typical-corner Liberty only, so every figure that
  rests on them is an estimate (Ribes-CLA integration notes, section 9).

``signoff/pending`` is empty.

8.5 Rebuilding
--------------

The release rebuilds from its own checkout with the tools that
``tools/README.rst`` lists and the sky130A PDK under ``$PDK_ROOT``. Make
``build`` a link to a folder with about 10 GB free (the release run took
4.3 GB), then run the commands
below.

.. code-block:: text

   make ci                # model, bench, early flows and sign-off function checks
   make signoff           # both levels to GDS, both sign-off runs, every own check
   make handoff           # the hand-off set in build/handoff

``make signoff`` took 65 minutes in run signoff_02. The final
DEFs of both levels were equal byte for byte to those of runs partition_11
and top_13.

..
   ============================================================================
   release_notes.rst
   Release notes of Ribes-CLA
   ============================================================================

==============================
Ribes-CLA release notes
==============================

1. Release 1.1
==============

Release 1.1 adds spare cells to both levels and a scripted metal-only ECO
flow, so that a late functional fix can be made in the metal masks alone.
The RTL, the outlines, the pins of both levels and the partition's pin
offsets are those of 1.0. The release is commit 9eec93c. ``make signoff``
ran from a clean clone of that commit (run signoff_04), rebuilt both levels
from synthesis to GDS and gave ``SIGNOFF PASS`` at both levels, with every
project check and both hand-off checks passing. Both rehearsals of a
metal-only change passed before the release (section 1.4).

1.1 Changes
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

1.2 Results against 1.0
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

1.3 Digests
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

1.4 Rehearsals and open items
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

1.5 Rebuilding 1.0
------------------

No routed database is committed. ``make release-1.0`` checks out commit
f5077a8 in a worktree under ``build/release_1_0`` with a build folder of its
own and runs its ``make layouts``, which gives the 1.0 DEFs above byte for
byte (run frozen_01). ``make frozen-1.0`` then holds the pins, pin order and
outline of both levels of this checkout to it with the sign-off's ``frozen``
check (runs frozen_01 and frozen_02).

2. Release 1.0
==============

2.1 Release
-----------

Ribes-CLA 1.0 is the binary cellular-logic array of a line-scan inspection
processor in sky130 (``sky130_fd_sc_hd``) at 83.3 MHz, delivered as one hard
block ``cla_top`` with four hardened ``cla_partition`` macros and eight
512 x 32 SRAM banks. The release is commit f5077a8. ``make signoff``
ran from a clean clone of that commit (run signoff_02), rebuilt both
levels from synthesis to GDS and gave ``SIGNOFF PASS`` at both levels, with
every project check passing.

2.2 Delivered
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

2.3 Results of the release run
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

2.4 Open items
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

2.5 Rebuilding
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

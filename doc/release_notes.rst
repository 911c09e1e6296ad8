..
   ============================================================================
   release_notes.rst
   Release notes of Ribes-CLA 1.0
   ============================================================================

==============================
Ribes-CLA 1.0 release notes
==============================

1. Release
==========

Ribes-CLA 1.0 is the binary cellular-logic array of a line-scan inspection
processor in sky130 (``sky130_fd_sc_hd``) at 83.3 MHz, delivered as one hard
block ``cla_top`` with four hardened ``cla_partition`` macros and eight
512 x 32 SRAM banks. The release is commit f5077a8. ``make signoff``
ran from a clean clone of that commit (run signoff_02), rebuilt both
levels from synthesis to GDS and gave ``SIGNOFF PASS`` at both levels, with
every project check passing.

2. Delivered
============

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

3. Results of the release run
=============================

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

4. Open items
=============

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
  rests on them is an estimate (Ribes-CLA integration notes, section 8).

``signoff/pending`` is empty.

5. Rebuilding
=============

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

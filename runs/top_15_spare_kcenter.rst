..
   ============================================================================
   top_15_spare_kcenter.rst
   Top spare clusters placed by k-center, with more of them on the count path
   ============================================================================

Top 15: spare clusters by k-center
==================================

The first 1.1 top (run top_14) had 22 clusters of 18 spares and a tie, one
at the median of a west-to-east slice of each unit's registers. Its
count-path trial (run eco_01) stopped on the slew of its changed nets: the
nearest spare stood 188 um from the changed register, the cone read
registers up to 250 um beyond, and a size-1 gate or register drives only
50 to 150 um within the slew target (the slow library's tables give 10.5 fF
for o21ai_1, 23.7 fF for nand2_1, 26.1 fF for sdfxtp_1 at 0.40 ns, against
about 0.2 fF an um of wire).

Commit cdadeb2 changes the top's plan (Ribes-CLA top floorplan, section
11), and the partition's stays as it was:

- Each group of registers is split by k-center on the Manhattan distance,
  with one cluster at the median of each part.
- The count sums' input registers, iteration flags and stop-rule registers
  get five clusters; the configuration and the count totals two each.
- The top's mix is one gate of each kind and two ``buf_8``, 15 spares and a
  tie a cluster, for 28 clusters and 448 cells, 2.2% of the top's 20,338
  placed cells.

A first build with four clusters on the port channel C1 left the east end
of C1 512 um from a spare (reach 511.8 um, against 483.9 um in top_14), so
C1 keeps five. The build that stands, from global placement on, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_14
     - top_15
   * - Clusters, spares and ties
     - 22, 418
     - 28, 448
   * - Reach over all registers
     - 483.9 um
     - 482.9 um
   * - Reach over the count control registers
     - 188 um and more
     - 33.9 um
   * - Setup and hold after the ECO stage (the flow's own extraction)
     - +0.140 / +0.144 ns
     - +0.128 / +0.145 ns
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Scan chains of the top part
     - 849 or 850
     - 854 in each of four

The whole sign-off of this top is part of the release run (run
signoff_04). Its count-path trial passed (run eco_04), and the pins, pin
order and outline still equal 1.0 (run frozen_02).

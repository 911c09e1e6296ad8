..
   ============================================================================
   signoff_07_release.rst
   Release run of 1.4 from a clean clone
   ============================================================================

Signoff 07: release 1.4
=======================

A clean clone of commit e3aa28c was made, with ``build`` an empty folder.
``make signoff`` rebuilt the partition and the top from synthesis to GDS,
ran both whole sign-off runs with ``--record``, then the project's checks,
the floorplan checks on the final layouts, the cell counts, the spare lists
and the hand-off checks, in 67 minutes. The partition passed, and the top's
only open item is its cell-area goal, which ``signoff/pending`` lists:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   cla_top: SIGNOFF OPEN (log build/signoff_logs/cla_top.log)
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN cla_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   FAIL signoff-levels
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.399 ns over 10340 pins, 4.550 to 4.948 ns, mean 4.819 ns (at most 0.7)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS scan chains: all 10324 flops are on the 4 chains
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS cla_top_scan_chains.txt: 4 chains of 2579/2583/2579/2583 flops, in the shift order of the set's netlists
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: FAIL

``make signoff`` counts only ``SIGNOFF PASS``, so its step ``signoff-levels``
and its last line read ``FAIL``; every other step passed. The top's goals on
power (131.2 mW, at most 133.2) and setup slack (+0.638 ns, at least +0.25)
and the locked goals on die area and throughput passed; ``cell_area_um2``
read 222,356 um2 against at most 215,000.

The sign-off's lock check compares the sources with a lock that a clone
outside the project's workspace does not have, so it was not applicable
here; in the project's own checkout it passed for both levels on the RTL
and bench of this commit.

The partition's DEF and GDS equal those of releases 1.2 and 1.3 byte for
byte (``648ba4dd...``, ``18294c0b...``), and the top's DEF and GDS equal
those of the project build (``50400982...``, ``e0f8af96...``; digests in
the Ribes-CLA release notes, section 4.3).

1. Figures
----------

The figures of the top are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
   * - Placed cells, top (``make placed-cells``)
     - 14,621, besides 448 spare cells
   * - Cell area (``cell_area_um2``)
     - 222,356 um2
   * - Setup at ss, partition / top / flat
     - +0.407 / +0.638 / +0.656 ns
   * - Hold at ff, partition / top / flat
     - +0.091 / +0.105 / +0.105 ns
   * - Insertion delay at ss, both levels
     - 4.550 to 4.948 ns
   * - Skew across both levels at ss
     - 0.399 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.079 ns
   * - Clock slew at tt, top / partition
     - 117 / 114 ps
   * - Worst SRAM input slew, ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
   * - Power at ss, the block
     - 131.2 mW
   * - IR drop at ss, top / partition
     - 0.195% / 0.007%
   * - Coverage at the top, lines / branches
     - 99.7% / 99.5%
   * - Mutants caught at the top, all / control
     - 28 of 30 / 19 of 20

2. Deliverable reports
----------------------

The insertion delay of each partition's flip-flops at ss:

.. code-block:: text

   PASS ss_100C_1v60 insertion u_partition_0: 1726 pins, min 4.791, max 4.924, mean 4.842 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_1: 1726 pins, min 4.788, max 4.921, mean 4.839 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_2: 1726 pins, min 4.745, max 4.878, mean 4.796 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_3: 1726 pins, min 4.747, max 4.880, mean 4.798 ns (at most 6.0)
   PASS ss_100C_1v60 insertion top flops: 3420 pins, min 4.550, max 4.940, mean 4.818 ns (at most 6.0)

The read latency is 5 edges from address issue for every bank and every
partition word, as ``make read-latency`` reports it bank by bank.

3. Not rerun
------------

The rehearsals on spares were not part of this run: the top rehearsal does
not pass on the 1.4 top (run eco_10), and the partition rehearsal stands as
in 1.2, since the partition is that of 1.2.

..
   ============================================================================
   signoff_09_release.rst
   Release run of 1.6 from a clean clone
   ============================================================================

Signoff 09: release 1.6
=======================

A clean clone of commit 9cc2711 was made, with ``build`` an empty folder.
``make signoff`` rebuilt the partition and the top from synthesis to GDS,
ran both whole sign-off runs with ``--record``, then the project's checks,
the floorplan checks on the final layouts, the cell counts, the spare lists,
the readable nets and the hand-off checks, in 87 minutes:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN cla_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   FAIL signoff-levels
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.434 ns over 10342 pins, 4.506 to 4.940 ns, mean 4.812 ns (at most 0.7)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS SRAM pin slew at every corner
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS reset simulation: no control output unknown after reset
   PASS scan chains: all 10326 flops are on the 4 chains
   PASS all 53 named nets can be read within 0.5 ns
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS cla_top_scan_chains.txt: 4 chains of 2579/2584/2579/2584 flops, in the shift order of the set's netlists
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: FAIL

``make signoff`` counts only ``SIGNOFF PASS``, so its step ``signoff-levels``
and its last line read ``FAIL``; every other step passed. The top's goals on
power (131.1 mW, at most 133.2), setup slack (+0.499 ns, at least +0.25) and
the 1.5 cap on cell area (``cell_area_1_5_um2``, 223,841 um2 against at most
225,000), and the locked goals on die area and throughput, passed.
``cell_area_um2`` reads 223,841 um2 against the 1.4 aim of at most 215,000,
listed in ``signoff/pending``.

The sign-off's lock check compares the sources with a lock that a clone
outside the project's workspace does not have, so it was not applicable
here. In the project's own checkout it passed for the top on the RTL and
bench of this commit (``make ci``'s function step).

The partition's DEF and GDS equal those of releases 1.2 to 1.5 byte for
byte, and the top's DEF and GDS equal those of the project build
(``ef52eaa7...``, ``ae31ece8...``; digests in the Ribes-CLA release notes,
section 2.3).

1. Figures
----------

The figures of the top are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6
   * - Placed cells, top (``make placed-cells``)
     - 14,624, besides 448 spare cells
   * - Cell area (``cell_area_um2``)
     - 223,841 um2
   * - Setup at ss, partition / top / flat
     - +0.407 / +0.499 / +0.688 ns
   * - Hold at ff, partition / top / flat
     - +0.091 / +0.102 / +0.102 ns
   * - Insertion delay at ss, both levels
     - 4.506 to 4.940 ns
   * - Skew across both levels at ss
     - 0.434 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.063 ns
   * - Clock slew at tt, top
     - 119 ps
   * - Worst SRAM clock pin slew, ss / tt / ff
     - 0.045 / 0.030 / 0.024 ns
   * - Worst SRAM input slew, ss / tt / ff
     - 0.045 / 0.029 / 0.022 ns
   * - Power at ss, the block
     - 131.1 mW
   * - IR drop at ss, top
     - 0.195%
   * - Coverage at the top, lines / branches
     - 99.7% / 99.5%
   * - Mutants caught at the top, all / control
     - 28 of 30 / 19 of 20
   * - Hand-off SDC against the flow's, largest difference
     - 0.5 ps

The top's surviving mutants are 0, 10 and 93, each argued in the
specification, section 8. The bench passed every run on the RTL and on the
final netlists (sign-off ``bench`` and ``gatesim``), the new checks of
``test=discard`` among them.

2. Deliverable reports
----------------------

The insertion delay of each partition's flip-flops at ss, as ``make
insertion-delay`` gives it on the sign-off's extraction of this run's
layouts:

.. code-block:: text

   PASS ss_100C_1v60 insertion u_partition_0: 1726 pins, min 4.764, max 4.897, mean 4.815 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_1: 1726 pins, min 4.769, max 4.903, mean 4.821 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_2: 1726 pins, min 4.759, max 4.892, mean 4.810 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_3: 1726 pins, min 4.760, max 4.893, mean 4.811 ns (at most 6.0)
   PASS ss_100C_1v60 insertion top flops: 3422 pins, min 4.506, max 4.940, mean 4.808 ns (at most 6.0)

The read latency is 5 edges from address issue for every bank and every
partition word, as ``make read-latency`` reports it bank by bank.

3. Not rerun
------------

The rehearsals on spares were not part of this run, and their patch sets
no longer apply to the 1.6 sources (run top_22). ``make ci`` was not run
on this clone. Its steps passed, 12 of 12 in 15 minutes, through ``.ci/run``
with an empty ``HOME`` on a clean clone of commit 861a5fb, which holds this
release's sources and its documents.

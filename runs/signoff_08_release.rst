..
   ============================================================================
   signoff_08_release.rst
   Release run of 1.5 from a clean clone
   ============================================================================

Signoff 08: release 1.5
=======================

A clean clone of commit f4f91d8 was made, with ``build`` an empty folder.
``make signoff`` rebuilt the partition and the top from synthesis to GDS,
ran both whole sign-off runs with ``--record``, then the project's checks,
the floorplan checks on the final layouts, the cell counts, the spare lists,
the readable nets and the hand-off checks, in 82 minutes:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   cla_top: SIGNOFF OPEN (log build/signoff_logs/cla_top.log)
   OPEN  goals        4 of 6 items passed, 0 s
   SIGNOFF OPEN cla_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   FAIL signoff-levels
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.451 ns over 10340 pins, 4.521 to 4.972 ns, mean 4.822 ns (at most 0.7)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS SRAM pin slew at every corner
   PASS scan chains: all 10324 flops are on the 4 chains
   PASS all 53 named nets can be read within 0.5 ns
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS cla_top_scan_chains.txt: 4 chains of 2579/2583/2579/2583 flops, in the shift order of the set's netlists
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: FAIL

``make signoff`` counts only ``SIGNOFF PASS``, so its step ``signoff-levels``
and its last line read ``FAIL``; every other step passed. The top's goals on
power (131.8 mW, at most 133.2) and setup slack (+0.524 ns, at least +0.25)
and the locked goals on die area and throughput passed; ``cell_area_um2``
and ``cell_area_1_5_um2`` read 226,221 um2 against at most 215,000 and
225,000, both listed in ``signoff/pending``.

A first release run, on commit 73726cf, passed the partition and every
check of the top but LVS, which read a short inside a ``probe_p_8`` that
the ECO stage's repair had chosen as a buffer (run top_21). The fix stage
now replaces probe cells, and the release commit is f4f91d8.

The sign-off's lock check compares the sources with a lock that a clone
outside the project's workspace does not have, so it was not applicable
here; in the project's own checkout it passed for both levels on the RTL
and bench of this commit.

The partition's DEF and GDS equal those of releases 1.2 to 1.4 byte for
byte (``648ba4dd...``, ``18294c0b...``), and the top's DEF and GDS equal
those of the project build (``14791c3d...``, ``2755ad40...``; digests in the
Ribes-CLA release notes, section 3.3).

1. Figures
----------

The figures of the top are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
   * - Placed cells, top (``make placed-cells``)
     - 14,925, besides 448 spare cells
   * - Cell area (``cell_area_um2``)
     - 226,221 um2
   * - Setup at ss, partition / top / flat
     - +0.407 / +0.524 / +0.539 ns
   * - Hold at ff, partition / top / flat
     - +0.091 / +0.105 / +0.105 ns
   * - Insertion delay at ss, both levels
     - 4.521 to 4.972 ns
   * - Skew across both levels at ss
     - 0.451 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.053 ns
   * - Clock slew at tt, top
     - 121 ps
   * - Worst SRAM clock pin slew, ss / tt / ff
     - 0.045 / 0.030 / 0.025 ns
   * - Worst SRAM input slew, ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
   * - Power at ss, the block
     - 131.8 mW
   * - IR drop at ss, top
     - 0.197%
   * - Coverage at the top, lines / branches
     - 99.7% / 99.5%
   * - Mutants caught at the top, all / control
     - 28 of 30 / 19 of 20

2. Deliverable reports
----------------------

The insertion delay of each partition's flip-flops at ss, as ``make
insertion-delay`` gives it on the sign-off's extraction of this run's
layouts. The run's own log was not kept, so the lines were taken again from
the rebuild of f4f91d8 in the 1.6 work, whose top and partition DEF and
GDS equal this run's byte for byte (run frozen_06):

.. code-block:: text

   PASS ss_100C_1v60 insertion u_partition_0: 1726 pins, min 4.776, max 4.909, mean 4.827 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_1: 1726 pins, min 4.784, max 4.917, mean 4.836 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_2: 1726 pins, min 4.769, max 4.902, mean 4.820 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_3: 1726 pins, min 4.766, max 4.899, mean 4.818 ns (at most 6.0)
   PASS ss_100C_1v60 insertion top flops: 3420 pins, min 4.521, max 4.972, mean 4.816 ns (at most 6.0)

The read latency is 5 edges from address issue for every bank and every
partition word, as ``make read-latency`` reports it bank by bank.

3. Not rerun
------------

The rehearsals on spares were not part of this run. The count change's ECO
stage is made on this top with ``--narrow``, but its whole sign-off run was
not run, and the partition change stops in its plan (run eco_12).

..
   ============================================================================
   signoff_10_release.rst
   Release run of 1.7 from a clean clone
   ============================================================================

Signoff 10: release 1.7
=======================

A clean clone of commit e111417 was made, with ``build`` an empty folder.
``make signoff`` rebuilt the partition and the top from synthesis to GDS,
ran both whole sign-off runs with ``--record``, then the project's checks,
the floorplan checks on the final layouts, the cell counts, the spare lists,
the readable nets and the hand-off checks, in 84 minutes:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN cla_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   FAIL signoff-levels
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.438 ns over 10343 pins, 4.513 to 4.951 ns, mean 4.844 ns (at most 0.7)
   PASS reset window: the port state takes rst_n no sooner than s_axis_tready
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS SRAM pin slew at every corner
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS reset simulation: no control output unknown after reset
   PASS scan chains: all 10327 flops are on the 4 chains
   PASS all 53 named nets can be read within 0.5 ns
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS cla_top_scan_chains.txt: 4 chains of 2579/2584/2580/2584 flops, in the shift order of the set's netlists
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: FAIL

``make signoff`` counts only ``SIGNOFF PASS``, so its step ``signoff-levels``
and its last line read ``FAIL``; every other step passed. The top's goals on
power (131.4 mW, at most 133.2), setup slack (+0.538 ns, at least +0.25) and
the 1.5 cap on cell area (``cell_area_1_5_um2``, 223,896 um2 against at most
225,000), and the locked goals on die area and throughput, passed.
``cell_area_um2`` reads 223,896 um2 against the 1.4 aim of at most 215,000,
listed in ``signoff/pending``.

The sign-off's lock check compares the sources with a lock that a clone
outside the project's workspace does not have, so it was not applicable
here. In the project's own checkout it passed for the top on the RTL and
bench of this release (``make ci``'s step ``top_function``, run there alone).

The partition's DEF and GDS equal those of releases 1.2 to 1.6 byte for
byte, and the top's DEF and GDS equal those of the project build, the third
layout of run top_23 (``58ad8624...``, ``4297a074...``; digests in the
Ribes-CLA release notes, section 1.3).

1. Figures
----------

The figures of the top are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7
   * - Placed cells, top (``make placed-cells``)
     - 14,848, besides 448 spare cells
   * - Cell area (``cell_area_um2``)
     - 223,896 um2
   * - Setup at ss, partition / top / flat
     - +0.407 / +0.538 / +0.538 ns
   * - Hold at ff, partition / top / flat
     - +0.091 / +0.110 / +0.115 ns
   * - Insertion delay at ss, both levels
     - 4.513 to 4.951 ns
   * - Skew across both levels at ss
     - 0.438 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.063 ns
   * - Clock slew at tt, top
     - 134 ps
   * - Worst SRAM clock pin slew, ss / tt / ff
     - 0.045 / 0.030 / 0.025 ns
   * - Worst SRAM input slew, ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
   * - Power at ss, the block
     - 131.4 mW
   * - IR drop at ss, top
     - 0.195%
   * - Coverage at the top, lines / branches
     - 99.7% / 99.5%
   * - Mutants caught at the top, all / control
     - 28 of 30 / 19 of 20
   * - Reset edge at the pins, ss / ff (``make reset-window``)
     - -0.476 to +0.661 ns / +0.008 to +0.378 ns
   * - Hand-off SDC against the flow's, largest difference
     - 0.5 ps

The top's surviving mutants are 0, 10 and 93, as in 1.6, each argued in the
specification, section 8. The bench passed every run on the RTL and on the
final netlists (sign-off ``bench`` and ``gatesim``), ``test=discard`` with
the sweep of ``test=reset_edge`` among them. The clock slew at tt rose from
119 to 134 ps, at a bank's read register, within the bound of 150 ps.

2. Deliverable reports
----------------------

The insertion delay of each partition's flip-flops at ss, as ``make
insertion-delay`` gives it on the sign-off's extraction of this run's
layouts:

.. code-block:: text

   PASS ss_100C_1v60 insertion u_partition_0: 1726 pins, min 4.802, max 4.935, mean 4.854 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_1: 1726 pins, min 4.805, max 4.938, mean 4.856 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_2: 1726 pins, min 4.807, max 4.940, mean 4.858 ns (at most 6.0)
   PASS ss_100C_1v60 insertion u_partition_3: 1726 pins, min 4.791, max 4.924, mean 4.842 ns (at most 6.0)
   PASS ss_100C_1v60 insertion top flops: 3423 pins, min 4.513, max 4.951, mean 4.827 ns (at most 6.0)
   PASS ss_100C_1v60 insertion SRAM clock pins: 16 pins, min 4.797, max 4.921, mean 4.857 ns (at most 6.0)

The read latency is 5 edges from address issue for every bank and every
partition word, as ``make read-latency`` reports it bank by bank.

3. Not rerun
------------

The rehearsals on spares were not part of this run, and their patch sets
do not apply to the sources after 1.5. ``make ci`` was not run on this
clone. Its steps passed, 12 of 12 in 14 minutes, through ``.ci/run`` with an
empty ``HOME`` on a clean clone of commit e1ed340, which holds this
release's sources.

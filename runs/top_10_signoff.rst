..
   ============================================================================
   top_10_signoff.rst
   Whole sign-off run of the top
   ============================================================================

Top 10: whole sign-off run
==========================

A whole run of ``signoff run signoff/cla_top.toml --record`` was made on the
top of commit e93f100, with the bench of commit 65933eb and the partition
of partition 09 (same layout, its own whole run passed). Every check passed
in both modes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
   PASS  gatesim      24 of 24 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 271 s
   PASS  slack        42 of 42 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 346 s
   PASS  ir           2 of 2 items passed, 541 s
   PASS  lvs          11 of 11 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 2556 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pass_cycles=516 synth_cells=7880 die_area_um2=7.5654e+06
     cell_area_um2=2.2682e+05 power_mw=131.93 setup_slack_ns=0.56715
     hold_slack_ns=0.12438 timed_endpoints=15749
   SIGNOFF PASS cla_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path runs from the lockup latch of chain 3 in
``u_partition_3`` to ``scan_out[3]`` (0.567 ns at ss), and the worst hold
path at ss from a bank's write address register to its macro (0.413 ns).
The static IR drop is 0.200% on VPWR at bank 1, and the clock slew at the
typical corner 113 ps (at most 150). The figures are in
``runs/signoff.csv``.

The three failures of top 08 are gone: the scan run's output beats, the
read tree leaf's slew, and the partition's stale report. The run took
about 43 minutes, most of it DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Failing groups
   * - Top 08, commit 07015ef
     - FAIL
     - 0.724
     - 0.048
     - 131.74
     - gatesim, electrical, levels
   * - Top 10, commit e93f100
     - PASS
     - 0.567
     - 0.124
     - 131.93
     - none

Setup fell by 0.16 ns, since the partition pins now take 3.55 ns of their
3.6 ns budget and the partitions' scan outputs leave later. The SRAM paths,
power and IR drop rest on the macros' typical-corner view and are
estimates.

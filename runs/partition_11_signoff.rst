..
   ============================================================================
   partition_11_signoff.rst
   Whole sign-off run of the partition
   ============================================================================

Partition 11: whole sign-off run
================================

A whole run of ``signoff run signoff/cla_partition.toml --record`` was made
on the partition rebuilt at commit ba621c9 from the committed scripts. The
layout equals that of partition 09 byte for byte, and the bench now holds
the run ``test=reset_random +seed=2`` (bench 02). Every check passed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 232 s
   PASS  power        3 of 3 items passed, 271 s
   PASS  ir           2 of 2 items passed, 281 s
   PASS  lvs          9 of 9 items passed, 297 s
   PASS  drc          3 of 3 items passed, 458 s
   figures: bench_pass_cycles=516 synth_cells=12618 die_area_um2=2.3026e+05
     power_mw=3.1947 setup_slack_ns=0.42039 hold_slack_ns=0.10119
   SIGNOFF PASS cla_partition: 28 passed

The figures equal those of partition 09: setup +0.420 ns, hold +0.101 ns,
IR drop 0.006%, 3.19 mW. One mutant of the lockup latch's data input
survives, as in bench 01. The run took 8 minutes.

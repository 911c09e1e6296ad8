..
   ============================================================================
   partition_08_signoff.rst
   Whole sign-off run of the partition
   ============================================================================

Partition 08: whole sign-off run
================================

A whole run of ``signoff run signoff/cla_partition.toml --record`` was
made on the routed partition of commit e18db08 with the RTL and bench of
commit 6d8729b. The first whole run failed one item, and the second passed
every check.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 287 s
           fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error:
           cla_count_sum.sv:194: Assertion failed in cla_top_tb.dut.u_count_sum

The scan flush run shifts arbitrary states through the stitched partitions
of the final netlist, so their four count valids disagree, which an RTL
assertion in ``cla_count_sum`` forbids. The assertion states a rule of
functional mode. It moved to ``cla_top``, where ``scan_en`` is seen,
and is now off while ``scan_en`` is high. No logic changed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 235 s
   PASS  rtl          6 of 6 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 287 s
   PASS  drc          3 of 3 items passed, 333 s
   figures: bench_pass_cycles=516 synth_cells=12618 die_area_um2=2.3026e+05
     core_area_um2=2.2036e+05 cell_area_um2=1.2009e+05 power_mw=3.1947
     setup_slack_ns=0.42039 hold_slack_ns=0.10119
   SIGNOFF PASS cla_partition: 27 passed; not applicable: frozen, macros,
     rebuilt, levels, goals, faults, record

The figures of the passing run are in ``runs/signoff.csv``. The run took
5.6 minutes on 6 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Failing items
   * - First
     - FAIL
     - 0.420
     - 0.101
     - gatesim final/test=scan
   * - Second
     - PASS
     - 0.420
     - 0.101
     - none

The run judges the partition alone. Flat timing across both levels, the
insertion delay from the top's clock pin and the read latency are the
project's own checks and are not part of it.

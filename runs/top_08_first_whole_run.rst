..
   ============================================================================
   top_08_first_whole_run.rst
   First whole sign-off run of the top
   ============================================================================

Top 08: first whole sign-off run
================================

The first whole run of ``signoff run signoff/cla_top.toml --record`` was made
on the top of commit 07015ef, laid out with the scan entry multiplexers and
the clock balance stage (top 09), and with the partition's views of commit
6d8729b. It completed every group in both modes and failed three.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 152 s
           fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL
           8 errors, first: extra output beat 0: got tuser 1 tlast 0 tdata 47935385
   FAIL  electrical   17 of 19 items passed, 267 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst
           clk_u_bank_6_read_leaf11_delay0/A 0.5132 ns (at most 0.5)
   PASS  lvs          11 of 11 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 2301 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cla_partition: build/signoff/cla_partition/report.json says PASS,
           but changed since: rtl/cla_stream_out.sv
   figures: setup_slack_ns=0.72395 hold_slack_ns=0.0476 power_mw=131.74
   SIGNOFF FAIL cla_top (not signed off): 27 passed; failed: gatesim,
     electrical, levels

The equivalence and RTL checks, open before on partition 0's scan inputs,
passed with the multiplexers on ``scan_en``, and their two pending rows were
removed.

1. Causes and fixes
===================

``gatesim``. In the final netlist the chains pass through the top's own
flip-flops, the stream output register among them, so the scan flush raised
``m_axis_tvalid`` with shifted data. The bench took those as output beats.
The bench now judges beats and the stream protocol only before the first
shift (commit 65933eb), and ``--only bench,gatesim`` then passed 24 of 24
items on the same netlist.

``electrical``. A branch of bank 6's read tree drove three leaves spread over
its registers, and once the balance stage put delay cells in front of them,
sign-off's extraction read 0.513 ns of slew where the flow's own read
0.47 ns. The read tree now splits its branches by distance as well as count
and puts hub buffers under a driver whose branches spread over 600 um, and
the ECO stage holds slews to 0.45 ns.

``levels``. The partition's report was older than the RTL change to
``cla_stream_out`` (commit 8766284), which is in the partition's file list
although the partition does not use it. A new whole run of the partition
passed (partition 09).

2. Partition 09
===============

The whole partition run on the unchanged partition layout, with the RTL and
bench of commit 65933eb, passed every check.

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 238 s
   figures: bench_pass_cycles=516 synth_cells=12618 die_area_um2=2.3026e+05
     setup_slack_ns=0.42039 hold_slack_ns=0.10119 power_mw=3.1947
   SIGNOFF PASS cla_partition: 28 passed; not applicable: frozen, macros,
     rebuilt, levels, faults, record

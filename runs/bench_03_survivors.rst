..
   ============================================================================
   bench_03_survivors.rst
   Mutant survivors of the release run
   ============================================================================

Bench 03: survivors of the release run
======================================

The mutant check of the release run (signoff_02) left survivors 0, 10, 93
and 101 at the top and survivor 4 at the partition. Survivors 10 and 93
were argued in bench 01 and stay. This record covers the other three, on
commit 2d1faaf with the SRAM model and the specification of this record.
The RTL, the bench, the cases and the mutant draw are unchanged.

1. Survivor 101, bank 0 reading on every cycle
==============================================

The mutant holds ``read_select_n`` of ``u_bank_0`` low after reset, so
port 1 of bank 0 reads in every cycle at the address it last took. The read
register then loads data that no later stage uses, and no output changes.
Bench 01 had left it for that reason.

The held address does break the first rule of Ribes-CLA interface, section
7: port 1 of a bank never reads the address that port 0 writes in the same
cycle. After the last pass of a program, bank 0 holds the address of the
last row it read, and the write-back of that row lands on it. Where the
address starts at 0, the first camera write meets it. The bank's own
assertion on this rule is left out of the mutant runs, so the SRAM
simulation model now checks it at its pins and stops the run at the first
breach. The model judges the rule from the first edge at
which both ports are idle, which every reset gives, and not in
``test=scan``, because a shift loads arbitrary states into the port
registers of a stitched netlist. Its check is armed by the ``+test=``
argument, so the gate-level scan shift and reset benches, which have none,
are not judged.

A copy of the RTL with the mutant written into ``u_bank_0`` alone, and the
bank's assertion removed, failed every run but ``test=scan`` in the
four-state simulator and in Verilator. The four-state directed run ended as
the first line below shows, at the write-back of row 169. Verilator stopped
every run at the first camera write to address 0, and the sign-off's run
of survivor 101 (``test=reset +at=stream_in``) as the second line shows.

.. code-block:: text

   cla_top_tb.dut.u_bank_0.u_sram.u_macro: port 0 writes and port 1 reads address 509 in one cycle
   cla_top_tb.dut.u_bank_0.u_sram.u_macro: port 0 writes and port 1 reads address 47 in one cycle

A copy of the model without the exemption for ``test=scan`` failed that run
on the final netlists at cycle 1,029, in bank 4. With the
exemption, every run passed on the RTL and both sign-off gate-level checks
passed, as listed in section 4.

2. Survivor 0, the entry flag of the count sum
==============================================

The mutant holds ``u_count_sum.entry_last_q`` at 1, so ``iteration_done``
rises after the last row of every pass instead of only the last entry's.
The sequencer reads ``iteration_done`` only while it waits after the pass
of the last entry in until-no-change mode. A copy of the bench that printed
the internal flags gave the last row of each pass 11 cycles after the end
of its pass, and ``iteration_done`` one cycle later. The next pass lasts at
least 27 cycles (9 row steps of 3 cycles at the smallest height of 8), so
the extra flag of an earlier entry always falls inside a pass, where it is
not read. ``test=stop_rule`` holds a program of several entries at height
8 in until-no-change mode, and every flag of its earlier entries came in
the pass phase. No sequence at the ports can tell the mutant apart, and it
passed all 13 runs in the four-state simulator, so it stays.

3. Partition survivor 4, an inverted lockup latch
=================================================

The mutant inverts the D input of the lockup latch of chain 3. It lands in
all four partitions, and every top chain passes the four latches in
series, so the inversions cancel and the top's ``scan_out`` repeats
``scan_in`` after the same delay. A copy of the bench that recorded
``scan_in`` and ``scan_out`` of every partition instance during the flush,
in the high phase when every latch is closed, and required each partition
to repeat its input after a fixed delay (1 for partition 0 and 0 for the
others in the RTL), failed on a copy of the RTL with the mutant in
``test=scan``.

.. code-block:: text

   BENCH FAIL 4 errors, first: scan chain 3 of u_partition_0: scan_out does not repeat scan_in within 4096 cycles

The sign-off's design check refuses that bench, as below, because a bench
must not reach inside the design. The mutant therefore stays, with the
reason in the specification's verification section.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 8 places where the bench reaches inside the design: tb/cla_top_tb.sv:350 dut.u_partition_0, ...

4. Results
==========

The mutant figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release run (signoff_02)
     - This record
   * - Top, all modules
     - 28 of 30 (93.3%), survivors 0 and 10
     - 28 of 30 (93.3%), survivors 0 and 10
   * - Top, control logic
     - 18 of 20 (90%), survivors 93 and 101
     - 19 of 20 (95%), survivor 93
   * - Partition, all modules
     - 29 of 30 (96.7%), survivor 4
     - 29 of 30 (96.7%), survivor 4
   * - Partition, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)

Every other mutant kept its verdict at both levels. The other runs of the
changed model are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/cla_top.toml --only bench,mutants``
     - PASS, bench 15 of 15, mutants 237 s
   * - ``signoff run signoff/cla_partition.toml --only bench,mutants``
     - PASS, bench 15 of 15, mutants 75 s
   * - ``--only design`` at both levels
     - PASS, 14 of 14
   * - ``--only coverage`` at the top
     - PASS, 99.7% of lines and 99.5% of branches, as before
   * - ``--only gatesim`` at both levels, on the release netlists
     - PASS, 24 of 24 each
   * - ``make bench-sim``, ``make bench-sizes``
     - PASS
   * - ``make scan-shift``, ``make reset-sim``, on the release netlists
     - PASS

The synthesized top netlist armed the rule in all eight banks at the first
edge of the directed run. Not checked: the whole sign-off runs of both
levels, which the rest of this record does not change.

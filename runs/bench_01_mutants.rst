..
   ============================================================================
   bench_01_mutants.rst
   First mutant runs of the top-level bench
   ============================================================================

Bench 01: mutants
=================

The first run of ``signoff run signoff/cla_top.toml --only mutants`` (commit
8574a76 with the bench of c581882 before its position and register cases)
passed both bars, with six survivors among the 50 mutants drawn.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 323 s
   note: survivor 16 (all): rtl/cla_column.sv:76: bit 3 of '~neighbourhood' stuck at 1 ...
   note: survivor 26 (all): rtl/cla_column.sv:104: ...combine stuck at 0 in 'plane[i] <= combine;' ...
   note: survivor 112 (control): rtl/cla_column.sv:104: 'rf_dest == 2'(i)' stuck at 0 ...

Survivors 16, 26 and 112 sit in one column each. The directed run then got
one strip for every template position alone, as a hit and as a miss, and one
for every bit-plane register written and read back as either operand, each on
a random image of 16 rows, so that every column sees both values. Survivor
10, a lockup latch held open, changes only ``scan_out``, so every run now
checks that ``scan_out`` holds while ``clk`` is high, which the first latch
of a chain held open breaks (seen failing on such a copy). The second run
(commit c581882) caught 16, 26 and 112.

The verdicts of the mutants drawn are listed below. The first run's table
was overwritten by the second, so only its survivors are known, from its log.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - First (8574a76)
     - not kept
     - not kept
     - 10, 16, 26, 93, 101, 112
   * - Second (c581882)
     - 29 caught, 1 set aside, 1 survived
     - 18 caught, 2 proved equivalent, 2 set aside, 2 survived
     - 10, 93, 101

Survivor 10 still survived the check of ``scan_out`` in the high phase,
because the latch held open is inside the chain, where the latch before it
already holds its input steady. The survivors below stay, since no test of
the ports can reach them in a simulation without delays.

- Survivor 10 holds a lockup latch inside the chain open. Its effect is on
  hold time only.
- Partition survivor 4 inverts the D input of one chain's lockup latch. The
  mutant sits in all four copies of ``cla_partition``, so the top's chain
  inverts four times and shows nothing. The scan flush run (``test=scan``)
  fails on a single inverted link between two partitions.
- Survivor 93 removes the reset of ``u_count_sum.row_valid``. The register is
  loaded every cycle from ``pair_valid``, which is reset, so after the first
  edge of any reset of the specified length (4 edges) it is 0 again, and the
  pass totals are held in reset at that edge.
- Survivor 101 makes ``u_bank_0`` read on every cycle. The read register then
  loads data that no stage uses, because every later stage loads only with
  its own valid, and only power changes.

The mutant run takes about 5 minutes on 8 cores at the top and 1.5 at the
partition, and is part of CI at both levels.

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
10, a lockup latch held open, changes only ``scan_out``; every run now checks
that ``scan_out`` holds while ``clk`` is high, which a latch held open breaks
(seen failing on such a copy). The second run (commit c581882) caught all
four.

.. list-table::
   :header-rows: 1

   * - Run
     - Caught, all modules
     - Caught, control
     - Survivors
   * - Before
     - 28 of 30
     - 16 of 20
     - 10, 16, 26, 93, 101, 112
   * - After
     - 29 of 30
     - 18 of 20
     - 10, 93, 101

The second run still showed survivor 10, since the scan check landed after
it. Two survivors stay, and no test of the ports can reach them:

- 93: ``u_count_sum.row_valid`` without its reset. The register is loaded
  every cycle from ``pair_valid``, which is reset, so after the first edge of
  any reset of the specified length (4 edges) it is 0 again, and the pass
  totals are held in reset at that edge.
- 101: ``u_bank_0`` reading on every cycle. The read register then loads
  data that no stage uses, because every later stage loads only with its own
  valid, so only power changes.

The mutant run takes about 5 minutes on 8 cores and is part of CI at both
levels.

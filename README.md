# Ribes-CLA

Ribes-CLA is the binary cellular-logic array of a line-scan inspection
processor, in sky130 (`sky130_fd_sc_hd`) at 83.3 MHz. Camera lines and
configuration packets arrive on a 32-bit AXI4-Stream and are written into
eight 512 x 32 SRAM banks that hold one strip of the image. A program of up
to 16 operations then passes over the strip, one row step every three
cycles, through 640 column processors that each evaluate a 3x3 hit-or-miss
template with a boolean combine, and writes the results back in place.
Result rows and pixel counts leave on a second 32-bit AXI4-Stream. The
column processors sit in four identical hardened partitions of 160 columns
along the north edge of the top, which holds the banks, two 8x8 crossbars,
the sequencer and the streams.

<img src="doc/images/cla_top.png" width="360" alt="Routed top level">

The picture is the routed top of the release run signoff_02, commit f5077a8
(`make picture-final`):
the four partitions along the north edge, the banks in two columns of four,
and the spine between them.

## Status

Ribes-CLA 1.0 is released at commit f5077a8 ([release notes](doc/release_notes.rst)).
Both levels are signed off by the sign-off command: `make signoff`, run from
a clean clone of that commit (run signoff_02), rebuilt both levels to GDS and
gave `SIGNOFF PASS` for `cla_partition` and `cla_top`, and every project
check and both hand-off checks passed. The figures below come from that run
and commit unless a row names another. RTL freeze is declared at commit
8766284 (Ribes-CLA specification, section 9).

## Targets and results

The table gives each target of the specification with the figure measured
and the run that measured it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, mode `func` | slack >= 0 at ss, 12.0 ns | partition +0.420 ns; top +0.443 ns; flat +0.474 ns | signoff_02 |
| Hold | slack >= 0 at ff | partition +0.101 ns; top +0.122 ns; flat +0.122 ns | signoff_02 |
| Shift bus across partitions | one cycle, window to result register | setup +4.753 ns, hold +0.761 ns (flat, worst pair) | signoff_02 |
| Throughput | at most 520 cycles a pass | 516 (bench workload) | signoff_02 |
| Bank read latency | 5 cycles, equal for every bank | 5 edges for all 8 banks and 20 partition words | signoff_02 |
| Read data hold at the banks (DR-12) | read register clocked before `clk1` by 0.05 ns; aim 0.05 ns beyond | 0.080 ns beyond (bank 3, ff), shared tree credited | signoff_02 |
| Insertion delay | at most 6.0 ns across both levels | 4.556 to 4.997 ns at ss | signoff_02, clock_02 |
| Skew | at most 0.7 ns; aim 0.55 ns | 0.442 ns at ss | signoff_02 |
| Clock windows (specification, section 6.3) | six windows at ss | all met | signoff_02 |
| Clock slew at tt | at most 150 ps | 122 ps | signoff_02 |
| Partition pin to leaf | at most 1.6 ns | 1.33 ns | signoff_02 |
| IR drop | 1.0% partition, 2.0% top, at ss | 0.006% partition; 0.197% top | signoff_02 |
| Power at ss | | 3.19 mW a partition; 130.8 mW for the block (table in the integration notes, section 5.2) | signoff_02 |
| Utilization at the floorplan | 50% partition, 45% top | 50.1% and 45.2% | checks_03 |
| Partition channels | at most 30 um | 20.24 um | signoff_02 |
| Die area (goal of the locked limits) | 230,261 um2 partition, 7,565,366 um2 top | equal | signoff_02 |
| Cells | about 14,000 a partition, 10,000 top, 66,000 placed | 13,861 a partition; 20,235 top; 75,679 placed | signoff_02 (`make placed-cells`) |
| DRC and LVS | clean | partition clean; top clean, with the partitions and SRAMs as checked black boxes | signoff_02 |
| Coverage | 90% of lines and branches | 100% / 100% partition, 99.7% / 99.5% top | signoff_02 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 at the top | signoff_02 |
| Scan chains | four chains, every flop | 4 x 2,525 flops, shift simulation passes | signoff_02 |
| Hand-off constraints | time as sign-off within 5 ps | within 0.5 ps at every mode and corner | signoff_02 |

The deliverable reports, the insertion delay of each partition and the read
latency of each bank, stand in runs/signoff_02_release.rst, and the clock
figures at every corner in the integration notes, section 2.

Figures that rest on the SRAM macros (their paths, the `clk1` pins, power
and IR drop) are estimates, since the macros have a typical-corner Liberty
only.

## Closed and open

Closed:

- Specification, interface, floorplan, review table and integration notes
  (doc/), the reference model and the generated bench cases.
- The whole RTL at 160 columns, frozen, and the self-checking bench with 13
  runs, passing at 96, 128 and 160 columns and on the final netlists. Every
  reset case of the requirements has a named run (specification, section 8).
- Constraints by mode, synthesis, scan, floorplans, placement, clock trees,
  routing, the clock balance on extracted wires, the ECO stage and GDS of
  both levels.
- The top's clock tree is built to fixed delays (Ribes-CLA top floorplan,
  section 9, runs top_11 and top_13): two drivers clock each bank's read
  registers and `clk1` follows one of them through one buffer at the pin,
  and the balance stage settles in rounds whose changes halve. Skew fell
  from 0.647 to 0.442 ns and the read register margin from 0.014 to
  0.080 ns beyond the check.
- Clock windows derived from the measured trees and judged by
  `make insertion-delay` (DR-18 fixed).
- Hand-off: `make handoff` collects the views of both levels with
  stand-alone SDCs for each mode and corner, `make check-handoff-sdc` and
  `make check-handoff` time and read the set as a chip flow would.
- Whole sign-off runs of both levels (`SIGNOFF PASS`), the project's own
  checks and the hand-off checks on the final layouts, all in the release
  run signoff_02 from a clean clone.

Open:

- The skew rests on the `clk1` buffers, which follow their read registers
  by about 0.30 ns at the slow corner, and on the balance's residual misses
  of up to 0.1 ns, and the `clk1` figures rest on the SRAM's typical-only
  view.
- The top places 20,235 standard cells against the estimate of 10,000,
  since repeaters, slew buffers and hold buffers (about 10,500 together)
  drive wires across a die of 2.45 x 3.08 mm. With four partitions of
  13,861, the block places 75,679 cells against the estimate of 66,000.
  The locked cell ceilings (28,000 and 20,000) are twice each estimate, so
  that synthesis settings alone cannot trip the size check. They are not the
  size target.
- No shallower partition tree was within reach (run partition_10): the
  clock gate and the two inverters under it take 0.76 ns of its 1.39 ns.
- Mutant survivors that no short test reaches are listed with runs bench_01
  and top_12. `signoff/pending` is empty.
- The top's last whole run in the project's own build, top_12, failed the
  clock slew at tt. Its fix (top_13) passed the partial sign-off in that
  build, and the whole run on the fixed layout is the release run.

## Using the repository

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3.11
with pytest, and the sky130A PDK with its SRAM macros under `$PDK_ROOT`.
Build results go to `build/`.

The test command, which CI runs, is:

```
make ci
```

It runs the model's tests, checks the generated cases, runs sign-off's
function checks (lock, design, bench, coverage and mutants) at both levels,
the bench at 96, 128 and 160 columns, both flows through placement with
their stage checks, equivalence of the placed partition, the early sign-off
runs and the floorplan checks, and ends with a line `N passed, N failed`.

Other targets are listed by `make help`. The flow's stages rerun only when
the content of their inputs changes. `make signoff` builds both levels from
synthesis to GDS, runs `signoff run signoff/cla_partition.toml` and
`signoff run signoff/cla_top.toml` with `--record`, then the project's own
checks, the floorplan checks on the final layouts, the cell count and the
hand-off checks, and fails unless both runs say `SIGNOFF PASS` and every
check passes. `make handoff` collects the hand-off set into `build/handoff`.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Top-level testbench and the SRAM's simulation model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | Generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, placement, clock tree, routing and ECO stages |
| `tools/` | Tool include, synthesis script, hooks and versions |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `scripts/` | Floorplan check, pictures, CI runner, own checks and hand-off |
| `doc/` | Specification, interface, floorplan, review and integration notes |
| `runs/` | Run table and run records |

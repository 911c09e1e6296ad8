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

The picture is the routed top (`scripts/picture.py` on `build/cla_top/final.def`,
commit e93f100): the four partitions along the north edge, the banks in two
columns of four, and the spine between them.

## Status

RTL freeze is declared at commit 8766284 (Ribes-CLA specification, section
9). The partition `cla_partition` passed a whole sign-off run on the current
RTL and bench (`SIGNOFF PASS`, run partition_09).
The top `cla_top` passed a whole sign-off run on its routed layout of
commit e93f100 (`SIGNOFF PASS`, run top_10), so both levels are signed
off by the sign-off command.
The project's own checks (flat timing, insertion delay and skew, read
latency, scan shift, reset, floorplan on the final layouts) all pass on the
routed top of commit e93f100 (run checks_03, recorded with top_09). The figures
below come from commit e93f100 for the top and 65933eb for the partition
unless a row names another run.

## Targets and results

The table gives each target of the specification with the figure measured
and the run that measured it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, mode `func` | slack >= 0 at ss, 12.0 ns | partition +0.420 ns; top +0.567 ns; flat +0.709 ns | partition_09, top_10, checks_03 |
| Hold | slack >= 0 at ff | partition +0.101 ns; top +0.124 ns; flat +0.125 ns | partition_09, top_10, checks_03 |
| Shift bus across partitions | one cycle, window to result register | setup +4.809 ns, hold +0.742 ns (flat, worst pair) | checks_03 |
| Throughput | at most 520 cycles a pass | 516 (bench workload); 513 sustained | top_10 |
| Bank read latency | 5 cycles, equal for every bank | 5 edges for all 8 banks and 20 partition words | checks_03 |
| Read data hold at the banks (DR-12) | read register clocked before `clk1` by 0.05 ns | +0.014 ns worst (bank 7, ff), shared tree credited | checks_03 |
| Insertion delay | at most 6.0 ns across both levels | 4.68 to 5.32 ns | checks_03 |
| Skew | at most 0.7 ns | 0.647 ns | checks_03 |
| Partition pin to leaf | at most 1.6 ns | 1.44 ns | partition_03 |
| IR drop | 1.0% partition, 2.0% top, at ss | 0.006% partition; 0.200% top | partition_09, top_10 |
| Power at ss | | 3.19 mW a partition; 131.9 mW top | partition_09, top_10 |
| Utilization at the floorplan | 50% partition, 45% top | 50.1% and 45.2% | checks_03 |
| Partition channels | at most 30 um | 20.24 um | checks_03 |
| Die area (goal of the locked limits) | 230,261 um2 partition, 7,565,366 um2 top | equal | partition_09, top_10 |
| Cells | about 14,000 a partition, 10,000 top, 66,000 placed | 13,861 a partition; 19,803 top; 75,247 placed (4 x partition + top, without taps, fill and diodes) | `make placed-cells` on the layouts of partition_09 and top_10 |
| DRC and LVS | clean | partition clean; top clean, with the partitions and SRAMs as checked black boxes | partition_09, top_10 |
| Coverage | 90% of lines and branches | 100% / 100% partition, 99.7% / 99.5% top | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 at the top | bench_01 |
| Scan chains | four chains, every flop | 4 x 2,525 flops, shift simulation passes | checks_03 |

Figures that rest on the SRAM macros (their paths, power and IR drop) are
estimates, since the macros have a typical-corner Liberty only.

## Closed and open

Closed:

- Specification, interface, floorplan, review table and integration notes
  (doc/), the reference model and the generated bench cases.
- The whole RTL at 160 columns, frozen, and the self-checking bench with 12
  runs, passing at 96, 128 and 160 columns and on the final netlists.
- Constraints by mode, synthesis, scan, floorplans, placement, clock trees,
  routing, the clock balance on extracted wires, the ECO stage and GDS of
  both levels.
- Hand-off views: `make views-top` (LEF and one Liberty a corner) and
  `make handoff` (GDS, LEF, Liberty, netlists, parasitics and constraints
  with checksums); `make signoff` rebuilds both levels, runs both sign-off
  runs and the own checks.
- Whole sign-off runs of both levels (`SIGNOFF PASS`) and the project's own
  checks on the final layouts; `make signoff` passed from a clean checkout
  of commit 345de2c and rebuilt both layouts byte for byte (run
  signoff_01).

Open:

- The planned clock windows are not all met (DR-18 in the review table):
  the top's earliest read registers are clocked at 4.68 ns, under the
  planned 4.9 ns floor, so that each bank's `clk1` can follow its read
  registers by the hold margin. The specified bounds hold, with thin
  margins: skew 0.647 ns (at most 0.7) and a read register margin of
  0.014 ns over the 0.05 ns that DR-12 asks.
- The clock balance on extracted wires does not converge: new chains land
  up to 0.3 ns off their aim, and the stage keeps the best of ten rounds.
- The top places 19,803 standard cells against the estimate of 10,000,
  since about 5,800 repeaters, 3,500 slew buffers and 1,200 hold buffers
  drive wires across a die of 2.45 x 3.08 mm. With four partitions of
  13,861, the block places 75,247 cells against the estimate of 66,000.
  The locked cell ceilings (28,000 and 20,000) are twice each estimate, so
  that synthesis settings alone cannot trip the size check; they are not
  the size target.
- Mutant survivors that no short test reaches are listed with run
  bench_01. The SRAM figures are estimates.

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
checks (`make checks check-floorplan-final`), and fails unless both runs
say `SIGNOFF PASS` and every check passes. `make handoff` collects the
hand-off set into `build/handoff`.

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
| `scripts/` | Floorplan check, pictures, CI runner and own checks |
| `doc/` | Specification, interface, floorplan, review and integration notes |
| `runs/` | Run table and run records |

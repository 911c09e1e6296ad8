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
commit f669420): the four partitions along the north edge, the banks in two
columns of four, and the spine between them.

## Status

The design is **not signed off**. The partition `cla_partition` has passed a
whole sign-off run (`SIGNOFF PASS`, runs/partition_08_signoff.rst, commit
6d8729b). The top `cla_top` is routed to GDS with four placed partitions, and
its timing, layout, DRC and LVS checks pass when run alone, but it has not had a whole
run, its logic check fails on four pins, and one of the project's own
checks fails (skew across both levels). The figures below come from commit f669420 for the top and 6d8729b
for the partition unless a row names another run.

## Targets and results

The table gives each target of the specification with the figure measured
and the run that measured it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, mode `func` | slack >= 0 at ss, 12.0 ns | partition +0.420 ns; top +0.668 ns; flat +0.971 ns | partition_08, top_04, checks_01 |
| Hold | slack >= 0 at ff | partition +0.101 ns; top +0.035 ns; flat +0.039 ns | partition_08, top_04, checks_01 |
| Shift bus across partitions | one cycle, window to result register | setup +4.813 ns, hold +0.747 ns (flat, worst pair) | checks_01 |
| Throughput | at most 520 cycles a pass | 516 (bench workload); 513 sustained | `signoff --only bench` |
| Bank read latency | 5 cycles, equal for every bank | 5 edges for all 8 banks and 20 partition words | checks_01, `make read-latency` |
| Read data hold at the banks (DR-12) | read register clocked before `clk1` | +0.051 ns worst (bank 4, ff), shared tree credited | `make insertion-delay` |
| Insertion delay | at most 6.0 ns across both levels | 4.59 to 5.53 ns | checks_01 |
| Skew | at most 0.7 ns | **0.936 ns (miss)** | checks_01 |
| Partition pin to leaf | at most 1.6 ns | 1.44 ns | partition_03 |
| IR drop | 1.0% partition, 2.0% top, at ss | 0.006% partition; 0.198% top | partition_08, top_05 |
| Utilization at the floorplan | 50% partition, 45% top | 50.1% and 44.96% | floorplan check |
| Partition channels | at most 30 um | 20.24 um | floorplan check |
| Cells | about 66,000 placed | 4 x 13,307 + about 7,900 top, without taps | partition_01 |
| DRC and LVS | clean | partition clean; top clean, with the partitions and SRAMs as checked black boxes | partition_08, top_07 |
| Coverage | 90% of lines and branches | 100% / 100% partition, 99.7% / 99.5% top | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 at the top | bench_01 |
| Scan chains | four chains, every flop | 4 x 2,525 flops, shift simulation passes | checks_01 |

## Closed and open

Closed:

- Specification, interface, floorplan, review table and integration notes
  (doc/), the reference model and the generated bench cases.
- The whole RTL at 160 columns and the self-checking bench with 12 runs,
  passing at 96, 128 and 160 columns.
- Constraints by mode, synthesis, scan, floorplans, placement, clock trees,
  routing and GDS of both levels; the partition's routed views.
- The partition's whole sign-off run (`SIGNOFF PASS`).
- The project's checks of flat timing, insertion delay, read latency, scan
  shift and reset, with their make targets.

Open, each with its figure in `signoff/pending`:

- Skew across both levels, 0.936 ns against 0.7 ns: the partition leaves
  arrive early against the banks' clock pins.
- Sign-off's equivalence of the top, which compares partition 0's four scan
  inputs after stitching; a multiplexer on `scan_en` in front of them is the
  planned fix.
- A whole sign-off run of the top (its timing, layout, DRC and LVS groups
  pass run alone), the top's LEF and Liberty hand-off views, and RTL freeze.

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
the content of their inputs changes. `make gds-partition`, `make gds-top`
and `make checks` build both levels to GDS and run the project's own checks,
and `signoff run signoff/cla_partition.toml` and
`signoff run signoff/cla_top.toml` are the sign-off runs.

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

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

The picture is the routed top of release 1.1's rebuild run signoff_03,
commit 7763630 (`make picture-final`): the four partitions along the north
edge, the banks in two columns of four, and the spine between them.

## Status

Ribes-CLA 1.0 is released at commit f5077a8 ([release notes](doc/release_notes.rst)),
signed off by `make signoff` from a clean clone of that commit (run
signoff_02). Release 1.1 adds spare cells at both levels and a scripted
metal-only ECO flow. It is built and signed off, but not yet released: of
its two rehearsals, the partition's passed and the top's is open (runs
eco_02 and eco_01). `make signoff`, run from a clean clone of commit
7763630 (run signoff_03), rebuilt both levels to GDS and gave
`SIGNOFF PASS` for `cla_partition` and `cla_top`, and every project check
and both hand-off checks passed. The figures below come from that run
unless a row names another. RTL freeze is declared at commit 8766284 (Ribes-CLA specification,
section 9), and the RTL is unchanged since.

## Targets and results

The table gives each target of the specification with the figure measured
and the run that measured it.

| Target | Specification | 1.1 measured | Run |
| --- | --- | --- | --- |
| Setup, mode `func` | slack >= 0 at ss, 12.0 ns | partition +0.407 ns; top +0.406 ns; flat +0.763 ns | signoff_03 |
| Hold | slack >= 0 at ff | partition +0.091 ns; top +0.126 ns; flat +0.126 ns | signoff_03 |
| Shift bus across partitions | one cycle, window to result register | setup +4.161 ns, hold +0.804 ns (flat, worst pair) | signoff_03 |
| Throughput | at most 520 cycles a pass | 516 (bench workload) | signoff_03 |
| Bank read latency | 5 cycles, equal for every bank | 5 edges for all 8 banks and 20 partition words | signoff_03 |
| Read data hold at the banks (DR-12) | read register clocked before `clk1` by 0.05 ns; aim 0.05 ns beyond | 0.080 ns beyond (bank 1, ff), shared tree credited | signoff_03 |
| Insertion delay | at most 6.0 ns across both levels | 4.535 to 5.001 ns at ss | signoff_03 |
| Skew | at most 0.7 ns; aim 0.55 ns | 0.465 ns at ss | signoff_03 |
| Clock windows (specification, section 6.3) | six windows at ss | all met | signoff_03 |
| Clock slew at tt | at most 150 ps | 111 ps | signoff_03 |
| IR drop | 1.0% partition, 2.0% top, at ss | 0.007% partition; 0.196% top | signoff_03 |
| Power at ss | | 3.34 mW a partition; 131.6 mW for the block | signoff_03 |
| Pins, pin order and outline | as released in 1.0 | equal at both levels (sign-off `frozen`) | frozen_01 |
| Partition channels | at most 30 um | 20.24 um | signoff_03 |
| Die area (goal of the locked limits) | 230,261 um2 partition, 7,565,366 um2 top | equal | signoff_03 |
| Cells | about 14,000 a partition, 10,000 top, 66,000 placed | 13,929 a partition; 20,166 top; 75,882 placed, besides 1,574 spare cells | signoff_03 (`make placed-cells`) |
| Spare cells | about 2% of each level | 289 a partition; 418 top; reach 96.6 and 483.9 um | signoff_03 (`make spare-lists`) |
| DRC and LVS | clean | clean at both levels, the top with the partitions and SRAMs as checked black boxes | signoff_03 |
| Coverage | 90% of lines and branches | 100% / 100% partition, 99.7% / 99.5% top | signoff_03 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 at the top | signoff_03 |
| Scan chains | four chains, every flop | 4 x 2,573 to 2,578 flops (849 or 850 at the top, 431 or 432 in each partition), shift simulation passes | signoff_03 |
| Hand-off constraints | time as sign-off within 5 ps | within 0.5 ps at every mode and corner | signoff_03 |

The deliverable reports, the insertion delay of each partition and the read
latency of each bank, stand in runs/signoff_02_release.rst for 1.0 and
runs/signoff_03_rebuild.rst for 1.1, and the clock figures of 1.0 at every
corner in the integration notes, section 2.

Figures that rest on the SRAM macros (their paths, the `clk1` pins, power,
IR drop and the input slews beyond the macro's tables) are estimates, since
the macros have a typical-corner Liberty only.

## Closed and open

Closed:

- Specification, interface, floorplan, review table and integration notes
  (doc/), the reference model and the generated bench cases.
- The whole RTL at 160 columns, frozen, and the self-checking bench with 13
  runs, passing at 96, 128 and 160 columns and on the final netlists. The
  SRAM model checks the bank port rule in every stream run and catches the
  release run's mutant 101 (run bench_03).
- Constraints by mode, synthesis, scan, floorplans, placement, clock trees,
  routing, the clock balance on extracted wires, the ECO stage and GDS of
  both levels, with the top's pins placed from Python.
- Spare cells (Ribes-CLA top floorplan, section 11): 17 clusters of 17
  cells in the partition and 22 of 19 at the top, fixed, scanned and
  clocked before any fix uses them, listed in `doc/spares` by `make
  spare-lists` (runs partition_12 and top_14).
- Pins, pin order and outline of both levels equal to 1.0 by the sign-off's
  `frozen` check against 1.0 rebuilt from its commit (`make frozen-1.0`,
  run frozen_01).
- The metal-only ECO flow in Python (`make eco-NAME`, integration notes,
  section 8). The partition rehearsal passed its whole run with base
  layers, pins, outline and clock tree kept, and so did the released top
  with the changed partition's views and GDS (run eco_02).
  A change built to need 1,099 cells failed for want of spares (run
  eco_03).
- The clock windows derived again from the 1.1 partition tree
  (specification, section 6.3).
- GDS streamed without time stamps: the clean clone's DEFs and GDS equal the
  project's own build byte for byte (run signoff_03).
- Hand-off: `make handoff`, `make check-handoff-sdc` and `make
  check-handoff`.

Open:

- The top rehearsal (run eco_01) stops in the ECO stage on the slew check:
  its cone reads registers up to 600 um apart, the nearest spares stand
  188 um from the changed register, and the planner puts no spare buffer
  on a long net. 1.1 is not released until it passes.
- Mutant survivors: top 0 and partition 4 are equivalent at the ports the
  bench can see and stand with written arguments (specification, section 8),
  as do top 10 and 93. `signoff/pending` is empty.
- The skew rests on the `clk1` buffers and on the balance's residual misses
  of up to 0.1 ns, and the `clk1` figures rest on the SRAM's typical-only
  view.
- The spares made the partition's own tree about 0.25 ns longer at its
  latest registers. The top's partition pins come earlier to match.
- The top places more standard cells than the estimate (repeaters, slew and
  hold buffers across a die of 2.45 x 3.08 mm).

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
`make frozen-1.0` rebuilds release 1.0 from its commit in a worktree and
holds the pins and outline of both levels to it. `make eco-NAME` applies
the patch set `eco/NAME` to the released layout of its level, and `make
trial-count_status` and `make trial-row_changed` run the rehearsals with
their sign-off runs. None of these is part of `make signoff`.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Top-level testbench and the SRAM's simulation model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | Generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, placement, clock tree, routing and ECO stages, and the metal-only ECO flow |
| `eco/` | Patch sets of the trial ECOs |
| `tools/` | Tool include, synthesis script, hooks and versions |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `scripts/` | Floorplan check, pictures, CI runner, own checks and hand-off |
| `doc/` | Specification, interface, floorplan, review and integration notes |
| `runs/` | Run table and run records |

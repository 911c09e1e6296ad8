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

The picture is the routed top of release 1.3, the 1.2 top with the new cells
of the discard flags, whose DEF is the one of run eco_09 byte for byte
(made by `make picture-final-discard_flags` at that release): the four partitions along the north
edge, the banks in two columns of four, and the spine between them.

## Status

The latest release is 1.3 (commit 04f6fb8): status bits 9 and 10 report a
discarded camera line and a discarded configuration packet in the strip's
load phase ([interface](doc/interface.rst), section 5.5), made as an
all-layer change on the released 1.2 top (run eco_09, release run
signoff_06). The figures below are those of 1.3 unless a row names another
run.

Main is working towards release 1.4, area recovery at the top with the same
function, outline and pins (Ribes-CLA top floorplan, section 14, when
written). The change of 1.3 is now part of the RTL of record: `rtl/`, `tb/`,
`model/`, `tests/cases/` and `design.json` carry bits 9 and 10, the patch
set and its patched copy are gone, and the specification's RTL-freeze record
(section 9) lists the change and its reason. Release 1.3 is rebuilt from its
commit in a worktree, its change included (`make release-1.3`,
`make digests-1.3`), and so is 1.2 (`make digests-1.2`). Until the 1.4 top
is signed off, `build/cla_top` holds a top built from the new RTL whose
layout is not yet a release.

## Targets and results

The table gives each target of the specification and of the releases with
the figure measured on 1.3 and the run that measured it.

| Target | Specification | 1.3 measured | Run |
| --- | --- | --- | --- |
| Discard flags (release 1.3) | status bits 9 and 10 as the interface gives them | 15 bench checks pass on the RTL and the final netlist, each failing on the 1.2 RTL | eco_09 |
| All-layer change (release 1.3) | no 1.2 cell moved, removed or resized; at most 150 cells added besides fill | 0 moved, removed or resized; 76 added (21 logic, 4 scan flip-flops, 51 buffers); 172 fill removed, 165 added | eco_09 (sign-off `frozen`, `goals`) |
| SRAM input slew (`addr0`, `addr1`, `din0`, `csb0`, `csb1`, `web0`), as the macro counts it (10% to 90%) | at most 0.040 ns at tt and ff, 0.060 ns at ss (release 1.2) | 0.044 ns at ss, 0.028 ns at tt, 0.022 ns at ff; no pin over | eco_09 (`make sram-slew`) |
| Setup, mode `func` | slack >= 0 at ss, 12.0 ns | partition +0.407 ns; top +0.329 ns; flat +0.705 ns | eco_09, partition signoff_05 |
| Hold | slack >= 0 at ff | partition +0.091 ns; top +0.131 ns; flat +0.131 ns | eco_09, partition signoff_05 |
| Shift bus across partitions | one cycle, window to result register | setup +4.159 ns, hold +0.804 ns (flat, worst pair) | eco_09 |
| Throughput | at most 520 cycles a pass | 516 (bench workload) | eco_09 |
| Bank read latency | 5 cycles, equal for every bank | 5 edges for all 8 banks and 20 partition words | eco_09 |
| Read data hold at the banks (DR-12) | read register clocked before `clk1` by 0.05 ns; aim 0.05 ns beyond | 0.080 ns beyond (bank 3, ff), shared tree credited | eco_09 |
| Insertion delay | at most 6.0 ns across both levels | 4.537 to 5.004 ns at ss | eco_09 |
| Skew | at most 0.7 ns; aim 0.55 ns | 0.467 ns at ss | eco_09 |
| Clock windows (specification, section 6.3) | six windows at ss | all met | eco_09 |
| Clock slew at tt | at most 150 ps | 121 ps top; 114 ps partition | eco_09 (sign-off `clocks`), partition signoff_05 |
| IR drop | 1.0% partition, 2.0% top, at ss | 0.007% partition; 0.196% top | eco_09, partition signoff_05 |
| Power at ss | | 3.34 mW a partition; 133.2 mW for the block | eco_09 |
| Pins, pin order and outline | as released in 1.0 to 1.2 | the changed top's equal to 1.2 (sign-off `frozen`); partition DEF and GDS those of 1.1 and 1.2 byte for byte | eco_09, frozen_03 |
| Die area (goal of the locked limits) | 230,261 um2 partition, 7,565,366 um2 top | equal | eco_09 |
| DRC and LVS | clean | clean, the top with the partitions and SRAMs as checked black boxes | eco_09 |
| Coverage | 90% of lines and branches | 99.7% / 99.5% at the top (patched copy); 100% / 100% partition | eco_09, signoff_05 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 at the top (patched copy); 29 of 30 and 20 of 20 in the partition | eco_09, signoff_05 |
| Scan chains | four chains, every flop | 2,582, 2,582, 2,578 and 2,582 flops (858 or 854 at the top, 431 or 432 in each partition), shift simulation passes | eco_09 |
| Hand-off constraints | time as sign-off within 5 ps, same SRAM pin figures | within 0.5 ps at every mode and corner on the changed top | eco_09 (`make check-handoff-sdc-1.3`) |
| Cells | about 14,000 a partition, 10,000 top, 66,000 placed | 13,929 a partition; 20,605 top; 76,321 placed, besides 1,604 spare cells | eco_09 (`make placed-cells`) |
| Spare cells | about 2% of each level | 289 a partition (2.1%); 448 top (2.2%), all still free | signoff_05 |

The deliverable reports, the insertion delay of each partition and the read
latency of each bank, stand in runs/signoff_02_release.rst for 1.0,
runs/signoff_04_release.rst for 1.1, runs/signoff_05_release.rst for 1.2
and runs/eco_09_discard_flags_cells.rst for the change of 1.3, and the clock
figures of 1.0 at every corner in the integration notes, section 2.

The top places about 2.7 times the standard cells of its synthesized
netlist; the main cause is timing repair after the clock tree, whose
inverter pairs and buffers are 28% of the placed cells (Ribes-CLA
top floorplan, section 3.1). Figures that rest on the SRAM macros (their
paths, the `clk0` and `clk1` pins, power and IR drop) are estimates, since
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
- SRAM pin drivers (Ribes-CLA top floorplan, section 12): a `clkinv_8` at
  each of the 416 switching pins, fed by a `bufinv_8`, fixed and kept from
  repair. `make sram-slew` holds every pin to the figure that the
  constraints give its corner; it fails on the 1.1 layout and on a first
  1.2 build with one `buf_8` a pin, and passes on 1.2 (runs checks_03,
  top_16 and signoff_05). The hand-off SDC of each corner carries the same
  figure, and its check compares them.
- Spare cells (Ribes-CLA top floorplan, section 11): 17 clusters of 17
  cells in the partition and 28 of 16 at the top, placed at the top by
  k-center with five clusters on the count control registers, which stay
  beside them through the incremental placement; fixed, scanned and
  clocked before any fix uses them, listed in `doc/spares` by `make
  spare-lists`.
- The top's placed cells by origin, for 1.1 and 1.2 (`make cell-origin`,
  Ribes-CLA top floorplan, section 3.1).
- Pins, pin order and outline of both levels equal to 1.0 (`make
  frozen-1.0`, runs frozen_01, frozen_02 and frozen_03), and the 1.2 top's
  equal to 1.1 with the partition byte for byte that of 1.1 (`make
  frozen-1.1`, run frozen_03).
- The metal-only ECO flow in Python (`make eco-NAME`, integration notes,
  section 8), whose planner keeps changed nets within a slew target through
  spare buffers. On the 1.2 top, the top rehearsal, a combinational change
  in the count path, passed its whole run with base layers, pins, outline
  and clock tree kept, after its ECO stage had failed for drive on a first
  1.2 build whose count control registers had drifted from their spares
  (run eco_06). The partition rehearsal passed its whole run the same way,
  and so did the 1.2 top with the changed partition's views and GDS (run
  eco_07). A change built to need 1,099 cells failed for want of spares
  (run eco_03).
- The planner's options for changes far from their spares (integration
  notes, section 8): `--narrow` mends a changed endpoint at an input pin of
  its base gate, `--chain` carries long nets through chains of spare
  `buf_8` and leaves out of the cut any net that no spare can read within
  the slew limit, and `--place` names a new register's cluster.
- The discard-flag trial (run eco_08, DR-28 to DR-32): `make
  eco-discard_flags` stops in its plan, because no free spare reads
  `header_kind[3]` within 0.5 ns at ss (54.7 fF against 33.1 fF), so the
  change is left to a release with new base layers. Its patch set carries
  the change with 15 bench checks, each failing on the 1.2 RTL and passing
  on the change. The line flag alone
  (`make eco-line_flag`, 12 cells over seven clusters) stops on a chain
  that no free `buf_8` can carry.
- GDS streamed without time stamps: the clean clone's DEFs and GDS equal the
  project's own build byte for byte (run signoff_05).
- Hand-off: `make handoff`, `make check-handoff-sdc` and `make
  check-handoff`.
- Release 1.2: `make signoff` from a clean clone of the release commit (run
  signoff_05), release notes, integration notes and picture.
- The discard flags of 1.3 as an all-layer change (`make
  cells-discard_flags`, run eco_09, DR-34 to DR-39): the patched copy's
  cone on new library cells, placed by a site finder that takes only sites
  clear of 1.2 wiring or, within 15 um of the wanted point, sites whose few
  crossing 1.2 nets are routed again; new registers as scan flip-flops on
  the leaf of their own ungated clock and in the nearest chain; taps beside
  weak 1.2 drivers and `buf_12` chains on long nets; rounds against the
  extracted slews; the route of only the changed nets, with markers on new
  cells counted and the `sdfstp_1` contact repair after it. Its sign-off
  run gives `SIGNOFF PASS`, and `make signoff` runs it with the checks and
  hand-off set of the changed top.
- The change of 1.3 applied to the RTL of record (specification, section
  9), with the patch set, its copy and CI steps and the change's sign-off
  configuration removed, since the patch no longer applies to sources that
  carry it (DR-42).
- Release 1.3: `make signoff` from a clean clone of the release commit (run
  signoff_06), release notes, interface and integration notes, floorplan
  section 13 with the picture of the change, and the README's picture of
  the changed top.

Open:

- The SRAM pin figures are held by the project's check `make sram-slew`,
  not by the sign-off's electrical check: no SDC command sets a transition
  limit on a pin (the timer refuses one, "unsupported object type Pin"),
  and sign-off holds these pins to the design limit of 0.5 ns, the address
  pins as listed macro pins. `signoff/pending` is empty, since no sign-off
  check fails.
- The `clk0` and `clk1` slews (at worst `clk1` 0.097 / 0.056 / 0.041 ns
  and `clk0` 0.066 / 0.043 / 0.033 ns at ss / tt / ff) lie beyond the
  macro's tables at ss and tt; 1.2 sets them no target.
- Mutant survivors: top 0 and partition 4 are equivalent at the ports the
  bench can see and stand with written arguments (specification, section 8),
  as do top 10 and 93.
- The skew rests on the `clk1` buffers and on the balance's residual misses
  of up to 0.1 ns, and the `clk1` figures rest on the SRAM's typical-only
  view.
- The spares made the partition's own tree about 0.25 ns longer at its
  latest registers. The top's partition pins come earlier to match.
- The top's placed cells are not recovered: timing repair after the tree
  and slew repair at placement add about 10,000 cells (Ribes-CLA top
  floorplan, section 3.1).
- Connecting a spare diode to a changed net that breaks an antenna rule is
  not scripted in the metal-only flow (DR-31). The all-layer flow adds no
  diode or hold cell either: it stops on a routed net over an antenna rule
  or a hold miss, and the discard-flag change needed neither (run eco_09).
- The all-layer planner places each gate at the centre of the pins that it
  joins and reads a weak 1.2 net through a tap beside its driver, rather
  than placing the gate itself beside the driver of its weakest net as the
  plan of 1.3 states; placed that way, the held flags' gates went 1.3 mm
  from their flip-flops and the plan took 97 cells (run eco_09).
- The metal-only planner places a change's gates one at a time from the
  loads back, one gate of each kind a cluster, so a cone of a dozen gates
  far from the spares can spread over many clusters (the line-flag probe of
  run eco_08).
- The top's spare reach over all registers is 598.0 um, set by the reset
  synchronizer's second stage (482.9 um in 1.1); a fix there reads spares
  through a `buf_8`, and none has been rehearsed.
- In the clean clone the sign-off's lock check had no lock to compare with
  and was not applicable; it passed in the project's own checkout (runs
  eco_06 and eco_07).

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
synthesis to GDS, runs `signoff run` with `--record` on
`signoff/cla_partition.toml` and `signoff/cla_top.toml`, then the project's
own checks (among them `make sram-slew`), the floorplan checks on the final
layouts, the cell counts and the hand-off checks, and fails unless both runs
say `SIGNOFF PASS` and every check passes. `make handoff` collects the
hand-off set, with the scan chain list of its netlists, into
`build/handoff`. `make release-1.0` to `make release-1.3` rebuild a release
from its commit in a worktree under `build/release_*` (1.3 with its
all-layer change); `make digests-1.2` and `make digests-1.3` hold the
rebuilt tops to the release notes' digests; `make frozen-1.0` to `make
frozen-1.3` hold this build's pins and outline to a release (the top's
pins, pin order and outline by sign-off's frozen check, against 1.0, 1.1
and 1.3; the partition byte for byte against 1.1, 1.2 and 1.3). `make
eco-NAME` applies the patch set `eco/NAME` to the layout of its level on
spares and `make cells-NAME` in new cells, and `make trial-count_status`
and `make trial-row_changed` run the rehearsals with their sign-off runs.
None of these is part of `make signoff`.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Top-level testbench and the SRAM's simulation model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | Generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, placement, clock tree, routing and ECO stages, and the metal-only and all-layer ECO flows |
| `eco/` | Patch sets of the rehearsal ECOs |
| `tools/` | Tool include, synthesis script, hooks and versions |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `scripts/` | Floorplan check, pictures, CI runner, own checks and hand-off |
| `doc/` | Specification, interface, floorplan, review and integration notes |
| `runs/` | Run table and run records |

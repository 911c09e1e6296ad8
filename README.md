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

The picture is the routed top of release 1.7 (`make picture-final`, run
top_23): the four partitions along the north edge, the banks in two
columns of four, and the spine between them.

## Status

Ribes-CLA 1.7 mends the input port at a falling `rst_n`. `s_axis_tready`
and the packet state that places each beat now take the reset at clock
edges, so a beat that the pins show as taken is always taken with its place
in its packet, wherever `rst_n` falls, and a template or loop-entry packet
whose last beat the pins took takes effect (Ribes-CLA interface, section 6;
specification, section 5.2). The bench sweeps the fall of `rst_n` about the
last beat of such packets with the routed top's delays, and fails on the
1.6 parser (run bench_05). The top is laid out again from the new netlist
in the pins, pin order and outline of 1.6, and the partition is that of 1.2
to 1.6 byte for byte (runs top_23 and frozen_07). `make signoff` from a
clean clone of the release commit e111417 (run signoff_10) rebuilt both
levels and gave `SIGNOFF PASS` for `cla_partition` and `SIGNOFF OPEN` for
`cla_top`, whose one open item is the 1.4 aim on cell area listed in
`signoff/pending` (223,896 um2 against 215,000 um2). The 1.5 cap of
225,000 um2 is met. Every other goal and every project and hand-off check
passed, `make reset-window` among them. The figures below come from
signoff_10, on commit e111417, unless a row names another run.

## Targets and results

The table gives each target of the specification and of the releases up to
1.7 with the figure measured on 1.7 and the run that measured it.

| Target | Specification or release | 1.7 measured | Run |
| --- | --- | --- | --- |
| SRAM `clk0` and `clk1` slew at the pin | at most 0.060 ns at ss, 0.040 ns at tt and ff (1.5) | 0.045 / 0.030 / 0.025 ns at ss / tt / ff, no pin over | signoff_10 (`make sram-slew`) |
| SRAM input slew (`addr0`, `addr1`, `din0`, `csb0`, `csb1`, `web0`), as the macro counts it | at most 0.040 ns at tt and ff, 0.060 ns at ss | 0.044 ns at ss, 0.028 ns at tt, 0.022 ns at ff; no pin over | signoff_10 (`make sram-slew`) |
| Read data hold at the banks (DR-12) | read register clocked before `clk1` by 0.05 ns; at least 0.05 ns beyond at ss and ff | 0.063 ns beyond (worst banks 1 to 3, ff), shared tree credited | signoff_10 |
| Skew | at most 0.7 ns; 1.5: at most 0.55 ns | 0.438 ns at ss | signoff_10 |
| Insertion delay | at most 6.0 ns across both levels, six windows | 4.513 to 4.951 ns at ss; six windows met | signoff_10 |
| Clock slew at tt | at most 150 ps | 134 ps top | signoff_10 (sign-off `clocks`) |
| Setup, mode `func` | slack >= 0 at ss, 12.0 ns; at least +0.25 ns top and flat | partition +0.407 ns; top +0.538 ns; flat +0.538 ns | signoff_10 |
| Hold | slack >= 0 at ff; at least +0.10 ns top and flat | partition +0.091 ns (that of 1.2); top +0.110 ns; flat +0.115 ns | signoff_10 |
| Top placed cells (`make placed-cells`) | at most 15,000 | 14,848 | signoff_10 |
| Top cell area (sign-off `cell_area_um2`) | at most 225,000 um2 from 1.5; aim of 215,000 um2 from 1.4 | 223,896 um2; the cap met, the aim open (`signoff/pending`) | signoff_10 |
| Power at ss, the block | at most 133.2 mW | 131.4 mW | signoff_10 |
| Top spare reach (`make spare-lists`) | at most 500 um | 414.1 um | signoff_10 |
| Named likely reads (`make readable-nets`) | each readable by one spare input within 0.5 ns at ss | 53 of 53 | signoff_10 |
| Top rehearsals on spares | `count_status` and `row_changed` pass their whole sign-off runs | not run on 1.6 or 1.7: their patch sets do not apply to the sources after 1.5; on 1.5, `count_status` made by its ECO stage with `--narrow` and `row_changed` refused in its plan | eco_12 |
| Input port at a falling `rst_n` (1.7) | a beat that the pins take is taken with its place wherever `rst_n` falls | `test=reset_edge`: 964 cases at ss and ff, 0 failures (the 1.6 parser fails 160); reset edge at the pins -0.476 to +0.661 ns at ss, +0.008 to +0.378 ns at ff, the port state never cleared before `s_axis_tready` | bench_05, signoff_10 (`make reset-window`) |
| Bank read latency | 5 cycles, equal for every bank | 5 edges for all 8 banks and 20 partition words | signoff_10 |
| IR drop | 1.0% partition, 2.0% top, at ss | 0.007% partition (as 1.2); 0.195% top | signoff_10 |
| Throughput | at most 520 cycles a pass | 516 (bench workload) | signoff_10 |
| Pins, pin order and outline | as released in 1.0 to 1.6 | the top's equal to 1.6 (sign-off `frozen`); partition DEF and GDS those of 1.1 to 1.6 byte for byte | frozen_07 |
| Die area (goal of the locked limits) | 230,261 um2 partition, 7,565,366 um2 top | equal | signoff_10 |
| DRC and LVS | clean | clean, the top with the partitions and SRAMs as checked black boxes | signoff_10 |
| Coverage | 90% of lines and branches | 99.7% / 99.5% at the top; 100% / 100% partition | signoff_10 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 at the top; 29 of 30 and 20 of 20 in the partition | signoff_10 |
| Scan chains | four chains, every flop | 2,579, 2,584, 2,580 and 2,584 flops, shift simulation passes | signoff_10 |
| Hand-off constraints | time as sign-off within 5 ps, same SRAM pin figures | within 0.5 ps at every mode and corner | signoff_10 (`make check-handoff-sdc`) |
| Cells | about 14,000 a partition, 10,000 top, 66,000 placed | 13,929 a partition; 14,848 top; 70,564 placed, besides 1,604 spare cells | signoff_10 (`make placed-cells`) |
| Spare cells | about 2% of each level | 289 a partition (2.1%); 448 top | signoff_10 (`make spare-lists`) |

The deliverable reports, the insertion delay of each partition and the read
latency of each bank, stand in runs/signoff_10_release.rst for 1.7, and
those of earlier releases in runs/signoff_02_release.rst (1.0),
signoff_04 (1.1), signoff_05 (1.2), eco_09 (1.3), signoff_07 (1.4),
signoff_08 (1.5) and signoff_09 (1.6).
Figures that rest on the SRAM macros (their paths, the `clk0` and `clk1`
pins, power and IR drop) are estimates, since the macros have a
typical-corner Liberty only.

## Closed and open

Closed:

- Specification, interface, floorplan, review table and integration notes
  (doc/), the reference model and the generated bench cases.
- The whole RTL at 160 columns, frozen, and the self-checking bench with its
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
- The top's placed cells by origin (`make cell-origin`, Ribes-CLA top
  floorplan, sections 3.1 and 14.4), for 1.4 beside 1.3 when the 1.3
  rebuild is there.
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
- The discard-flag trial of 1.3 (run eco_08, DR-28 to DR-32, made from the
  1.3 commit): `make eco-discard_flags` stops in its plan, because no free spare reads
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
  cells-discard_flags` of the 1.3 commit, which `make release-1.3` runs;
  run eco_09, DR-34 to DR-39): the patched copy's
  cone on new library cells, placed by a site finder that takes only sites
  clear of 1.2 wiring or, within 15 um of the wanted point, sites whose few
  crossing 1.2 nets are routed again; new registers as scan flip-flops on
  the leaf of their own ungated clock and in the nearest chain; taps beside
  weak 1.2 drivers and `buf_12` chains on long nets; rounds against the
  extracted slews; the route of only the changed nets, with markers on new
  cells counted and the `sdfstp_1` contact repair after it. Its sign-off
  run gave `SIGNOFF PASS` in release 1.3 (run signoff_06).
- The change of 1.3 applied to the RTL of record (specification, section
  9), with the patch set, its copy and CI steps and the change's sign-off
  configuration removed, since the patch no longer applies to sources that
  carry it (DR-42).
- Release 1.3: `make signoff` from a clean clone of the release commit (run
  signoff_06), release notes, interface and integration notes, floorplan
  section 13 with the picture of the change, and the README's picture of
  the changed top.
- The repair cells of the 1.3 top by net class, step and slack, the flow's
  timing against sign-off's on the same layout, the buffer reach and the
  wire floor (`make repair-record`, `make slack-correlation`, run top_17).
- Release 1.4: the top laid out again in the die and pins of 1.3
  (`TOP_CORE_HEIGHT`, DR-41) with setup repair on failing paths only, hold
  repair at missing ends only, margins from the measured spread, sizing
  before buffering, buffers below `buf_4` barred, repeater chains planned in
  Python on the four scan outputs (`flow/top/repeaters.py`), slew repair on
  placement estimates and on extracted wires only, and an antenna stage
  that buffers partition inputs which OpenROAD's check fails (Ribes-CLA top
  floorplan, section 14; runs top_18 and signoff_07). Placed cells 14,621,
  against the target of 15,000. Power, setup, hold, skew, insertion, the
  read-register margin, clock slew and SRAM slews within the targets of
  1.4.
- Releases 1.2 and 1.3 rebuilt from their commits in worktrees, the 1.3
  change included, equal to their released digests (`make digests-1.2`,
  `make digests-1.3`), and the 1.4 top's pins, pin order and outline equal
  to 1.3 with the partition byte for byte that of 1.2 and 1.3 (`make
  frozen-1.2`, `make frozen-1.3`, run frozen_04).
- Review rows DR-40 to DR-44 (Ribes-CLA design review, section 7).
- The 1.4 top measured before any flow change (run top_19): `make
  sram-slew` judges the 16 SRAM clock pins and fails on 1.4, `make
  spare-room` gives the track usage about every cluster against a cap of
  66% derived from the walled pins of eco_10, `make wire-estimate` compares
  the planner's wire with extraction, and `make spare-reach` lists the
  registers that set the reach.
- Release 1.5 clock pin drivers (Ribes-CLA top floorplan, sections 15.1
  and 15.2): a `clkinv_8` at each `clk0` and `clk1` pin with a first stage
  beside it, fixed and kept from repair, the `clk1` first stage chosen with
  the read registers' margin in the tree and balance stages, no delay cell
  needed (DR-45); `make clock-pin-table` gives the calculation.
- Spare room, reach and likely reads (floorplan, section 11; run top_20):
  the count control clusters by plan east of the spine's densest columns,
  17 clusters on a k-center cover of every top register with the reset
  synchronizer in it and the placement failing beyond 500 um (DR-48),
  soft blockages at 50% density about each cluster, and 53 drivers sized
  for the nets a fix is likely to read, each readable (`make
  readable-nets`, DR-49).
- A last fix stage on the routed top (floorplan, section 15.3, run top_21).
- The metal-only flow's wire model, walled-pin rules, never-freed nets,
  OpenROAD antenna check and spare diode (integration notes, section 8;
  run eco_11; DR-46, DR-47, DR-31), each seen failing on a seeded case
  (`make eco-seeded`, run eco_12).
- Release 1.4 rebuilt from its commit, equal to its digests (`make
  digests-1.4`), and the 1.5 top's pins, pin order and outline equal to 1.4
  with the partition byte for byte that of 1.2 to 1.4 (`make frozen-1.4`,
  run frozen_05).
- Review rows DR-45 to DR-49 and DR-31 (design review, section 8).
- Release 1.5: `make signoff` from a clean clone of the release commit (run
  signoff_08), release notes, integration notes and picture.
- The 1.6 input parser (Ribes-CLA specification, section 9): the input
  register's valid bit without reset, so that the table and loop-store
  writes and their clock gates' enables pass through no state that the
  reset clears, and a packet with `s_axis_tuser` high after its first beat
  discarded (interface, sections 5.1 and 6). The reference model, the
  generator and the cases follow, and `test=discard` resets 1.1 ns, 6.0 ns
  and 11.9 ns after the last beat of a template and a loop-entry packet and
  sends the rest of a cut loop entry. Each new check fails on the 1.5
  parser at 96, 128 and 160 columns (run bench_04).
- The bench requires `s_axis_tready` low at the third edge after `rst_n`
  rises and the beat taken at the fourth, and the directed case reads
  registers that an entry does not write, which catches the mutants that
  write every register of a column (run bench_04).
- The 1.6 top laid out from its new netlist (run top_22): the read of a
  driver too weak for it planned through a buffer at its output, and the
  fix stage padding scan data inputs under 0.125 ns of hold.
- Release 1.5 rebuilt from its commit, equal to its digests (`make
  digests-1.5`), and the 1.6 top's pins, pin order and outline equal to 1.5
  with the partition byte for byte that of 1.2 to 1.5 (`make frozen-1.5`,
  run frozen_06). The insertion lines of run signoff_08 taken again on that
  rebuild.
- Review rows DR-50 to DR-54 (design review, section 9).
- Release 1.6: `make signoff` from a clean clone of the release commit (run
  signoff_09), release notes, integration notes and picture.
- The 1.7 input port (specification, sections 5.2 and 9): `s_axis_tready`
  and the packet state take the reset at clock edges, the state one edge
  after `s_axis_tready` through the copy `port_reset_n`, so a beat that the
  pins show as taken is taken with its place wherever `rst_n` falls
  (interface, section 6; DR-51 closed). The order of the two clears follows
  from sign-off's setup and hold checks of their shared paths, and `make
  reset-window` times the synchronizer's clear itself at ss and ff and fails
  where it breaks (run top_23, DR-57).
- The bench's reset check lets the reset edge take a beat, and
  `test=reset_edge`, played within `test=discard`, sweeps the fall of
  `rst_n` in 0.1 ns steps over two periods about the last beat of a
  template and a loop-entry packet with the routed top's delays at ss and
  ff, failing on the 1.6 parser (run bench_05).
- `make bench-sim` and `make bench-sizes` require the simulator's exit
  status 0 besides the bench's `BENCH PASS`, since a failed RTL assertion
  left that line in place (run bench_05).
- The 1.7 top laid out from its new netlist (run top_23): the readable plan
  finds the count change's gate by cell and inputs, and the fix stage runs
  up to five rounds and holds input-port ends and scan data inputs to
  0.15 ns of hold.
- Release 1.6 rebuilt from its commit, equal to its digests (`make
  digests-1.6`), and the 1.7 top's pins, pin order and outline equal to 1.6
  with the partition byte for byte that of 1.2 to 1.6 (`make frozen-1.6`,
  run frozen_07).
- Review rows DR-55 to DR-57 (design review, section 10).
- Release 1.7: `make signoff` from a clean clone of the release commit (run
  signoff_10), release notes, integration notes and picture.

Open:

- The SRAM pin figures are held by the project's check `make sram-slew`,
  not by the sign-off's electrical check: no SDC command sets a transition
  limit on a pin (the timer refuses one, "unsupported object type Pin"),
  and sign-off holds these pins to the design limit of 0.5 ns, the address
  pins as listed macro pins.
- Mutant survivors: top 0 and partition 4 are equivalent at the ports the
  bench can see and stand with written arguments (specification, section 8),
  as do top 10 and 93.
- The skew rests on the `clk1` pin drivers and on the balance's residual
  misses of up to 0.1 ns, and the `clk1` figures rest on the SRAM's
  typical-only view.
- The spares made the partition's own tree about 0.25 ns longer at its
  latest registers. The top's partition pins come earlier to match.
- The top's cell area, 223,896 um2, meets the 1.5 cap of 225,000 um2 and
  misses the 1.4 aim of 215,000 um2, which stays in `signoff/cla_top.toml`
  and is listed in `signoff/pending`, so the top's sign-off reads `SIGNOFF
  OPEN`. No area recovery was tried on 1.5 to 1.7. On 1.4, three kinds of
  attempt missed the aim (run top_18). The hold cells of the 1.7 fix stage
  take 1,177 um2 of it.
- At power-up `s_axis_tready` is undefined at the first rising edge with
  `rst_n` low, since no asynchronous clear acts on it, and low from that
  edge on (DR-55). The host must hold `s_axis_tvalid` low at that edge
  (interface, section 6), or a beat can be taken there, with an undefined
  place, and write a table entry. No register can be low at the first edge
  after power-up and still change only at clock edges, because a clear that
  acts before any edge acts the same way when `rst_n` falls in operation.
  The tables are undefined until written.
- The port takes a beat at the reset edge, where 1.6 refused it, so a camera
  line or a geometry or program packet that ends there is transferred and
  then undone by the reset (DR-56, interface, section 6).
- `test=reset_edge` uses the delays of the routed 1.6 top (run top_22). The
  1.7 registers change only at clock edges, so its outcome holds for any
  delays that meet setup and hold. The gate-level runs do not sweep the
  fall of `rst_n`.
- A host built to 1.5 that raises `s_axis_tuser` on every beat of a
  configuration packet loses every such packet on 1.6 (DR-50, integration
  notes, section 13).
- The rehearsals of a metal-only change (`make trial-count_status`, `make
  trial-row_changed`, `make eco-count_status`, `make eco-row_changed`) were
  not run on 1.6 or 1.7. Their patch sets stay in `eco/` outside the build
  and CI, and do not apply to the sources after 1.5, whose generated cases
  changed (`make copy-count_status` fails on them). They run at commit f4f91d8
  (1.5), where the count change is made by its ECO stage with `--narrow`
  and the partition change stops in its plan (run eco_12), and both passed
  their whole sign-off runs at commit d8ceb92 (1.2; runs eco_06 and
  eco_07). `make eco-seeded` runs on the 1.4 rebuild and was not run for
  1.6 or 1.7.
- One of the 28 top clusters stands over the room cap of 66% on the 1.7 top
  (`spare_config_0_0` at 70.3%; two on 1.6, four on 1.5). `make
  spare-room` is a report and not part of `make signoff` (run top_23).
- The walled-pin rules, the freed-route allowance and the spare diode were
  seen on the seeded cases of the 1.4 rebuild only (run eco_12). The seeded
  cases name nets of the 1.4 top.
- The fix stage's bounds (0.44 ns, 0.40 ns on scan nets into spares,
  0.15 ns of hold at input-port ends and scan data inputs) carry the spread
  by which sign-off read those nets worse than the flow's extraction on the
  tops of 1.5 to 1.7, up to 17% on slew and 0.044 ns on hold, where
  sign-off's extraction gave a gated loop-store branch 0.042 ns more clock
  latency (run top_23). The flow does not model that spread itself.
- The drivers sized for likely reads are held from the route stage on, so
  hold repair cannot pad their inputs there.
- Only the scan outputs have planned repeater chains. On the buses, chains
  halved the placement's buffers but the layout came out 143 cells lower
  for 6,600 um2 more (`buf_12`), or 1,300 cells higher (`buf_4`), so they are
  left to the repair (run top_18).
- The antenna stage relies on OpenROAD's check to find partition inputs
  over a rule, since the layout tool takes the partition pin's gate area at
  met4 only; diodes alone raised the side-area limit by 6% and moved the
  fault to other nets (run top_18).
- Upsizing before buffering adds about 4,600 um2 to the flip-flops; sizing
  registers to size 2 only cost 570 cells for no area (run top_18).
- The all-layer flow adds no diode or hold cell: it stops on a routed net
  over an antenna rule or a hold miss, and the discard-flag change needed
  neither (run eco_09). Its site finder takes the soft blockages about the
  1.5 clusters as blocked.
- The all-layer planner places each gate at the centre of the pins that it
  joins and reads a weak 1.2 net through a tap beside its driver, rather
  than placing the gate itself beside the driver of its weakest net as the
  plan of 1.3 states; placed that way, the held flags' gates went 1.3 mm
  from their flip-flops and the plan took 97 cells (run eco_09).
- The metal-only planner places a change's gates one at a time from the
  loads back, one gate of each kind a cluster, so a cone of a dozen gates
  far from the spares can spread over many clusters (the line-flag probe of
  run eco_08).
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
`build/handoff`. `make release-1.0` to `make release-1.5` rebuild a release
from its commit in a worktree under `build/release_*` (1.3 with its
all-layer change). `make digests-1.2` to `make digests-1.5` hold the
rebuilt tops to the release notes' digests, and `make frozen-1.0` to `make
frozen-1.5` hold this build's pins and outline to a release (the top's
pins, pin order and outline by sign-off's frozen check, against 1.0, 1.1
and 1.3 to 1.5, and the partition byte for byte against 1.1 to 1.5). `make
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

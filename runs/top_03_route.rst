..
   ============================================================================
   top_03_route.rst
   Routing, ECO and GDS of the top
   ============================================================================

Top 03: routing, ECO and GDS
============================

The route stage (``make route-top``, ``flow/top/route.tcl``) reads the
tree stage's database with both corners, routes signals on met1 to met5 and
the clock on met3 to met5, and is judged at global route first. The power
grid keeps its met4 straps in the channels and the spine and its met5
straps over the die. At full track capacity the first routes ran 20,316
tracks over on 9,896 gcell edges, which the rounds of rip-up removed. The
global route ends with no overflow and 9.1% of the resources in use. Its
tightest area, at the spine's west edge in C1 (828, 2167 um), lies at 115%
of what detailed routing can fill, and 1.1% of the die lies over 100%. No
capacity reduction, channel or blockage was needed, and the detailed route
ends with no violation.

The first detailed route stopped at once with no access to the pin
``scan_out[0]`` (``DRT-0073``). The pin stood 0.06 um inside the VGND met4
strap that the grid runs on to the south die edge as a feed point, since
the pins were placed before the grid. The floorplan now builds the grid
first, and the south pins keep 1 um clear of every strap end that reaches
the die edge.

The first layout sign-off found four nets over the antenna rule that the
router's own check passed, all long met3 wires into partition inputs,
whose gate area is 0.213 um2.

::

   fail nets: 4 nets break an antenna rule: net12338 on met3 at u_partition_0/op_word[0]
        (ratio 1131.23, at most 400.00), net12394 on met3 at u_partition_2/op_word[3]
        (ratio 1234.70, at most 400.00), net12524 on met3 at u_partition_0/op_evaluate
        (ratio 857.69, at most 400.00) and 1 more

Before global route, every partition input on a net that spans 150 um or
more now gets a ``diode_2`` beside its pin (426 diodes on the last run).
OpenROAD's ``check_antennas`` on the routed DEF then finds no violation.
The antenna repair on the global routes adds 73 more diodes and about 550
jumpers.

After repair on the global routes (222 buffers and 568 hold buffers), the
ECO stage (``eco.tcl``) extracts the routed design with the kit's maximum
RC rules for the slow corner and minimum RC rules for the fast one, and repairs
what fails there, in up to two rounds. Sign-off's extraction read the slew
at an SRAM address pin 5% above the stage's own (0.503 against 0.478 ns),
over the 0.5 ns limit, so the stage holds every slew to 0.47 ns. On the
last run four pins lay over that. ``repair_design`` with a 20% margin (54
buffers, 74 cells resized) and a hold repair behind it (242 hold buffers)
cleared them in one round, and 786 nets were routed again. An ECO that also
ran the setup repair for such slews resized cells across the die and cost
0.19 ns of setup, so setup is repaired only where it fails. One that left
out the hold repair ended at -0.026 ns of hold at the fast corner. The
timing of the stages compares as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Tree, repaired (placement estimates)
     - 0.268
     - 0.325
     - 2.313
     - 0.100
   * - Global routes
     - 0.395
     - 0.297
     - 2.489
     - 0.050
   * - Global routes, repaired
     - 0.560
     - 0.357
     - 2.467
     - 0.109
   * - Extracted, routed
     - 0.424
     - 0.339
     - 2.489
     - 0.104
   * - Extracted, after the ECO (final)
     - 0.236
     - 0.459
     - 2.417
     - 0.134

The slow corner binds on partition 3's lockup latch to ``scan_out[3]``, a
half cycle across the die against the mean clock arrival. The top holds
20,035 placed cells of 224,164 um2 besides its macros (47.6% utilization
with the macros) and 2,459 mm of signal wire. The route stage takes 25 s
and the ECO stage 29 s on 4 threads.

The GDS stage (``flow/top/top_gds.py``) merges ``final.def`` with the
kit's cell layouts, the SRAM layout and the partition's ``final.gds`` in
KLayout, and copies the top's 703 pin shapes from datatype 16 to 20. The
partition's layout holds its own copies of the kit's cells, which a plain
merge adds to the kit's (``inv_1`` with 108 shapes instead of 54), so the
first copy of each cell is kept. The SRAM's LEF names no ``FOREIGN``
cell, so the DEF reader first drew its LEF outline in place of its layout,
which LVS found (run 07). Every macro now takes its layout. ``final.gds``
holds four placed ``cla_partition`` instances and eight SRAMs in 355 cells,
and the stage takes 13 s. Antennas into the SRAM inputs stay unchecked,
since their LEF states no gate area.

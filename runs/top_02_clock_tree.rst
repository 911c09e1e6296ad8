..
   ============================================================================
   top_02_clock_tree.rst
   Clock trunk, taps and balance of the top
   ============================================================================

Top 02: clock tree
==================

The tree stage (``make cts-top``, ``flow/top/cts.tcl``) starts from the
placed top and times ``ss_100C_1v60`` and ``ff_n40C_1v95`` together. It
queries the sinks of ``clk`` (4 partition pins, 16 SRAM pins, 2,456
registers and 35 clock gates) and builds a trunk of ``buf_16`` cells from
the south-center pin up the spine into C1, where an H runs to the four
partition pins. Each trunk buffer feeds a tap root, and each tap hangs on
a driver of that root. The taps serve the partition pins, every clk0 pin,
the read registers of each bank, the registers of each 300 um tile and
each clock gate. The tree builder then builds one tree under every tap but
those of the read registers. Each tap takes a chain of delay cells in front
of it, sized in nine rounds on the measured delays, so that its latest leaf
lands on 5.0 ns (slow corner, late derate). A partition pin counts the
insertion of its own tree from the partition's Liberty view
(``max_clock_tree_path`` at the pin's slew) and stays below 3.6 ns less
50 ps.

The first trunk of ``clkbuf_16`` cells every 250 um, with the taps on the
trunk buffers themselves, put the partition pins at about 5.9 ns, far over
their budget. Stronger ``buf_16`` cells every 600 um and tap drivers of
their own brought them to about 3.1 ns without delay. Tile groups that held
clock gates spread their leaves over 0.4 ns, because the gates were not
balanced against each other, so each gate is now a group of its own. Chains
picked from fixed cell delays swung by 0.37 ns from round to round. The
chains now use the delays measured in place, keep the chain cells of other
taps fixed while they change, and end on the best chain seen.

Each bank's read register must be clocked before its clk1 pin by the
register's hold time and a margin, since the macro holds ``dout1`` only
briefly after the rising edge. The margin below is the earliest clk1 edge
less the latest register edge and its hold time, with the derates cancelled
on the part of the two paths that they share. With clk1 on a tap of its own
at the trunk, the two paths shared only the trunk, and the margin fell to
-0.35 ns at the slow corner and -0.24 ns at the fast one. Hung on the tree
that the tree builder made for the read registers, clk1 reached +0.10 ns
before routing, but the flat check of the routed top found seven banks
short by up to 0.15 ns, since the registers' own tree took a different
share of the extracted wires. Each bank's read registers now have a tree
of their own. A driver at their center feeds branch buffers, each with up
to six leaf buffers for groups of at most four registers within 150 um,
and the tap of clk1, which is aimed 0.20 ns after the registers and drives
the wire on to the pin. Leaves of sixteen registers had left 48 register
clock pins at 278 ps of slew at the typical corner (at most 150 ps), leaves
of eight, one of which reached from the spine to the east edge, 16 at
332 ps, and one driver for all leaves 14 leaf inputs at 0.504 ns (at most
0.5). The clk0 pins, which guard no such hold, are aimed 0.05 ns after the
registers.

The runs compare as follows, at the slow corner with the late edge and
derate, at the tree stage on placement estimates. The last row repeats the
kept tree after routing, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (ns)
     - SRAM pins (ns)
     - Partition pins (ns)
     - Worst read margin (ns)
   * - ``clkbuf_16`` trunk, taps on the trunk, no delay
     - 1.56 to 6.19
     - 2.24 to 6.56
     - about 5.9
     - not read
   * - ``buf_16`` trunk, tap drivers, no delay
     - 1.57 to 4.60
     - 1.95 to 4.04
     - about 3.1
     - not read
   * - Balanced, clk1 on a tap of its own
     - 4.21 to 5.32
     - 5.02 to 5.59
     - 3.64 to 3.81
     - -0.351
   * - Balanced, clk1 on the builder's tree of its read registers
     - 4.93 to 5.13
     - 5.25 to 5.47
     - 3.55 to 3.56
     - 0.101
   * - Own tree for the read registers and clk1 (kept)
     - 4.87 to 5.30
     - 5.03 to 5.50
     - 3.56 to 3.59
     - 0.069
   * - The same, routed and extracted
     - 4.74 to 5.40
     - 4.87 to 5.60
     - 3.38 to 3.44
     - 0.065

The ECO stage writes the same figures on the extracted wires
(``final_clock.rpt``), and its summary and two banks are shown below. A
partition counts as its pin plus the latest leaf of its Liberty view.

::

   late edge with derate             min      max   spread
   slow register                   4.738    5.404    0.666
   slow macro                      4.873    5.602    0.728
   slow partition                  4.644    4.700    0.056
   slow both levels                4.644    5.602    0.958
   slow partition clk pins         3.382    3.437

   bank       corner     clk1 register   shared     hold   margin
   u_bank_2   fast      1.758    1.884    0.151   -0.040    0.065
   u_bank_7   fast      1.868    1.996    0.154   -0.040    0.066

The partition's own tree takes only 1.24 ns, and its pin may not pass
3.6 ns, so its leaves end 0.1 to 0.2 ns before the top's registers. After
the tree the constraints are read again with the tree flagged as built,
and setup and hold are repaired at both corners on placement estimates
(margins 0.2 and 0.1 ns). Setup then reads 0.268 ns at the slow corner and
hold 0.100 ns at the fast one, against -0.543 and -0.151 ns before the
repair. The stage runs in 16 s on 4 threads.

The balance holds on placement estimates only. On the extracted wires the
trunk comes out faster and some register groups slower, so the partition
pins fall 0.2 ns below their aim and the latencies of both levels spread
over 0.96 ns, against the 0.7 ns of the specification (0.68 ns before
routing). The earliest registers (4.74 ns) lie below the 4.9 ns that the
specification gives them, and the latest SRAM pin (5.602 ns) lies at its
5.6 ns. The read registers of bank 7 spread over 0.33 ns already before
routing, and the balance lifts them above the floor as a whole. A second
balance on the extracted wires, in the ECO stage, was not done. The
partition leaves come from the Liberty view, not from flat timing.

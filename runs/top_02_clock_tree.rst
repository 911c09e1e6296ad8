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
those of the read registers.
Each tap takes a chain of delay cells in front of it, sized in nine rounds
on the measured delays, so that its latest leaf lands on 5.0 ns (slow
corner, late derate). A partition pin counts the insertion of its own tree
from the partition's Liberty view (``max_clock_tree_path`` at the pin's
slew) and stays below 3.6 ns less 50 ps.

The first trunk of ``clkbuf_16`` cells every 250 um, with the taps on the
trunk buffers themselves, put the partition pins at about 5.9 ns, far over their
budget. Stronger ``buf_16`` cells every 600 um and tap drivers of their
own brought them to about 3.1 ns without delay. Tile groups that held clock gates
spread their leaves over 0.4 ns, because the gates were not balanced
against each other, so each gate is now a group of its own. Chains picked
from fixed cell delays swung by 0.37 ns from round to round. The chains
now use the delays measured in place, keep the chain cells of other taps
fixed while they change, and end on the best chain seen.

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
of their own: a driver at their center feeds one leaf buffer for each half
of them and the tap of clk1, which is aimed 0.25 ns after the registers and
drives the wire on to the pin. The clk0 pins, which guard no such hold,
are aimed 0.10 ns after the registers.

The runs compare as follows (slow corner, late edge with derate, at the
tree stage on placement estimates; the last row also after routing, on
extracted wires).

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
     - 4.88 to 5.20
     - 5.08 to 5.53
     - 3.56 to 3.59
     - 0.056
   * - The same, routed and extracted
     - 4.70 to 5.13
     - 4.86 to 5.53
     - 3.36 to 3.41
     - 0.088

The ECO stage writes the same figures on the extracted wires
(``final_clock.rpt``); its summary and two banks are shown below. A
partition counts as its pin plus the latest leaf of its Liberty view.

::

   late edge with derate             min      max   spread
   slow register                   4.704    5.126    0.421
   slow macro                      4.856    5.532    0.676
   slow partition                  4.619    4.676    0.056
   slow both levels                4.619    5.532    0.913
   slow partition clk pins         3.356    3.413

   bank       corner     clk1 register   shared     hold   margin
   u_bank_2   fast      1.757    1.867    0.161   -0.037    0.088
   u_bank_7   fast      1.851    1.907    0.160   -0.038    0.141

The partition's own tree takes only 1.24 ns, and its pin may not pass
3.6 ns, so its leaves end 0.1 to 0.2 ns before the top's registers. After
the tree the constraints are read again with the tree flagged as built,
and setup and hold are repaired at both corners on placement estimates
(margins 0.2 and 0.1 ns). Setup then reads 0.222 ns at the slow corner and
hold 0.100 ns at the fast one, against -0.608 and -0.188 ns before the
repair. The stage runs in 18 s on 4 threads.

The balance holds on placement estimates only. On the extracted wires the
trunk comes out faster and some register groups slower, so the registers
spread over 0.42 ns, the partition pins fall 0.2 ns below their aim and
the latencies of both levels spread over 0.91 ns, against the 0.7 ns of the
specification. The earliest registers (4.70 ns) also lie below the 4.9 ns
that the specification gives them. A second balance on the extracted wires,
in the ECO stage, was not done. The partition leaves come from the Liberty
view, not from flat timing.

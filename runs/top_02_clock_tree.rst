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
each clock gate. The tree builder then builds one tree under every tap.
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
register's hold time, since the macro holds ``dout1`` only briefly after
the rising edge. The margin is the earliest clk1 edge less the latest
register edge and its hold time, with the derates cancelled on the common
part of the two paths. With clk1 on a tap of its own at the trunk, the two
paths shared only the trunk, and the margin fell to -0.35 ns at the slow
corner and -0.24 ns at the fast one. The read registers of each bank now
form a group of their own, and the clk1 tap hangs on the net above the
leaf buffer of the latest read register, with a repeater halfway to the
pin. It is aimed 0.30 ns after those registers.

The runs compare as follows (slow corner, late edge with derate, before
routing).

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
   * - Balanced, clk1 on its read registers' tree (kept)
     - 4.93 to 5.13
     - 5.25 to 5.47
     - 3.55 to 3.56
     - 0.101

The stage's report ``cts_clock.rpt`` gives every tap; its summary and the
margin of two banks are shown below.

::

   sinks                                 min      max   spread
   slow group                          4.927    5.125    0.199
   slow macro                          5.248    5.468    0.220
   slow partition                      4.806    4.823    0.017
   slow partition clk pins             3.545    3.561
   fast all leaves                     1.864    2.181    0.317

   bank       corner     clk1 register   common     hold   margin
   u_bank_0   fast      1.934    2.047    0.183   -0.039    0.110
   u_bank_4   fast      1.904    2.026    0.181   -0.039    0.101

The partition leaves end at 4.81 to 4.82 ns, 0.1 ns before the top's
registers, because the partition's own tree now takes only 1.24 ns and its
pin may not pass 3.6 ns. The registers of both levels then spread over
0.32 ns, and over 0.66 ns with the SRAM pins. After the tree the
constraints are read again with the tree flagged as built, and setup and
hold are repaired at both corners on placement estimates (margins 0.2 and
0.1 ns). Setup then reads 0.231 ns at the slow corner and hold 0.100 ns at
the fast one, against -0.599 and -0.210 ns before the repair. The stage
runs in 16 s on 4 threads.

Three figures stay unchecked by the sign-off: the partition leaves, which
come from the Liberty view and not from flat timing, the read register
margin, which no constraint states, and the balance after routing, which
is read only by the sign-off's own clock figures.

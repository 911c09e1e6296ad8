..
   ============================================================================
   top_04_signoff_timing.rst
   Sign-off timing of the routed top
   ============================================================================

Top 04: sign-off timing
=======================

The timing group of the sign-off (parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions) was run on ``final.def`` of the
routed top in modes ``func`` and ``shift`` at the three corners, with the
partitions timed by their Liberty views. The first run failed three
checks.

::

   fail ss_100C_1v60: 151 of 19965 loaded nets have no or partial parasitics (unrouted or open?):
        clk_c1_east_1, clk_c1_east_1_taps, clk_c1_east_2, clk_c1_east_2_taps, clk_c1_west_1 and 146 more
   fail port_buffers: 36 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tdata[0], ...
   fail port_skew/func/ss_100C_1v60/clk: 0.57753 ns (at most 0.5), u_bank_0.write_select_n$_DFF_PP1_/CLK
        at 3.257, mean 3.834

Every net that the tree stage added bore the name of the cell that drives
it, and the extracted parasitics of such a net did not reach the timing.
The tree's nets are now named ``clknet_*`` beside their ``clk_*`` cells.
The port skew followed from the clock nets without wires and passed once
they had theirs. The placement stage now puts a buffer at every switching
port (``buffer_ports``) and repairs slew and load with the scan enable free,
as the partition does.

The second run failed on one clock pin, the input of the tree builder's
first buffer under a register group 0.9 mm from its trunk node, at 0.588 ns
of slew (at most 0.5). A group whose center lies over 700 um from its
trunk node now gets a buffered wire from its tap to that center, and the
taps take ``clkbuf_16``. The third run passed every check. The read
registers then got a tree of their own (run 02), whose first forms failed
the clock slew at the typical corner (48, then 16 register clock pins at
up to 332 ps) and the slew at the leaf inputs (14 pins at 0.504 ns). With
branch buffers and small leaves the clocks passed, and one slew at an SRAM
address pin (0.503 ns) failed, which the ECO stage now repairs against
0.47 ns (run 03). The runs compare as follows, with the worst slack over
both modes and the three corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Failing items
   * - First
     - 0.785
     - 0.054
     - parasitics (3), port_buffers, port_skew
   * - Net names, port buffers
     - 0.815
     - 0.043
     - slew (2)
   * - Buffered group wires, clk1 on the builder's read tree
     - 0.754
     - 0.096
     - none
   * - Partition input diodes, narrower ECO
     - 0.668
     - 0.035
     - none
   * - Own read tree, leaves of 16 and 8
     - 0.977, 0.984
     - 0.106, 0.087
     - clock slew (2), slew (2)
   * - Own read tree, branches and leaves of 4
     - 0.867
     - 0.099
     - slew (2)
   * - Slews held to 0.47 ns in the ECO (kept)
     - 0.684
     - 0.127
     - none

Setup binds at the slow corner on partition 3's lockup latch to
``scan_out[3]``, and hold at the fast corner. The clocks group gives the
figures below, for the top's own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Mean clock arrival, slow corner (midway between early and late)
     - 4.705 ns
   * - Clock skew
     - 0.662 ns
   * - Port skew (at most 0.3 ns, 0.5 ns with macros)
     - 0.160 ns
   * - Clock slew at the typical corner (at most 150 ps)
     - 112 ps

The flow's own extracted slacks (0.236 ns setup at the slow corner, 0.134 ns
hold at the fast one) lie on the pessimistic side of these. The timing
group takes about 2.5 minutes on 4 cores. Flat timing across both levels,
the partition leaves and the read register margin of each bank are not
judged here.

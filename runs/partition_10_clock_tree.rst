..
   ============================================================================
   partition_10_clock_tree.rst
   Search for a shallower partition clock tree
   ============================================================================

Partition 10: search for a shallower partition clock tree
=========================================================

The partition's tree takes 1.31 to 1.39 ns from the root under its ``clk``
pin to its 1,692 flip-flops at ``ss_100C_1v60`` on the routed layout of
partition 09 (run partition_10a, late edge with derate, each corner in its
own session with its own extraction rules). The low end of 1.19 ns that
earlier records give belongs to the four lockup latches, whose opening edge
is the falling one. The flip-flops alone spread over 0.075 ns. A shallower
tree was to be built if it came at least 0.15 ns shorter, or 0.08 ns
narrower, with every timing and slew figure still passing.

The delay of the latest path is listed below by level.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell, fanout, load
     - Delay (ns)
     - Output slew (ns)
   * - Root
     - clkinv_16, 4, 220 fF
     - 0.306
     - 0.235
   * - Second level
     - clkinv_16, 13, 213 fF
     - 0.292
     - 0.222
   * - Clock gate copy
     - sdlclkp_4, 1, 16 fF
     - 0.411
     - 0.115
   * - Under the gate
     - inv_6, 2, 74 fF
     - 0.144
     - 0.110
   * - Leaf
     - inv_12, 21, 101 fF
     - 0.209
     - 0.181
   * - Wires
     - every level
     - 0.025
     -

The cells take all but 2% of the path. sdlclkp_4 is the library's strongest
clock gate, and its output slew passes 0.15 ns at about 20 fF, so the tree
builder puts two inverters under every gate. The two levels above the gates
drive about 1 pF from the root. The trials on placement estimates are
listed below (flip-flops only, 1.246 to 1.299 ns before).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Pin to leaf (ns)
     - Spread (ns)
   * - partition_10b
     - 24 registers to a gate copy
     - 1.343 to 1.389
     - 0.046
   * - partition_10c
     - 8 registers to a gate copy
     - 1.412 to 1.511
     - 0.099
   * - partition_10e
     - Slew aim 0.18 ns
     - 1.368 to 1.432
     - 0.064
   * - partition_10f
     - inv_16 at the root
     - 1.210 to 1.271
     - 0.061
   * - partition_10g
     - As 10f, inv_16 off the cell list
     - 1.242 to 1.294
     - 0.051

Only partition_10f was routed (run partition_10h). It came 0.018 ns shorter
at its latest flop (1.369 ns against 1.387 ns) and 0.035 ns wider (0.110 ns
against 0.075 ns), with setup and hold within 5 ps of partition_10a and no
limit violation. Neither aim was reached, so the tree stays as it was. About
0.41 ns of the path is the clock gate and 0.35 ns the two inverters under
it; a shorter tree would need the root level built by hand, which was not
tried.

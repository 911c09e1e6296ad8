..
   ============================================================================
   partition_03_clock_tree.rst
   Partition clock tree and the copied clock gates
   ============================================================================

Partition 03: clock tree
========================

The tree stage starts from the placed partition (``3_place.odb``) and
times the slow corner (``ss_100C_1v60``) and the fast corner
(``ff_n40C_1v95``) together. The budget from the ``clk`` pin to every leaf
is 1.6 ns at the slow corner with the 5% late derate.

The first tree, built from the six clock gates as synthesis left them and
from clock buffers alone, reached 2.0 ns. Every column register sits behind
one of six gates, and one gate drives up to 640 registers spread over the
whole partition. The tree builder put two levels of buffers under each gate
and padded the ungated registers to match, with fanout-one buffers in front
of the gates. The library's default cells, or the builder's own gate
cloning (it copied only the output gate), still gave 1.9 to 2.0 ns.

Before the tree is built, each gate now gets a copy beside every group of
48 of its registers, cut in halves across the wider side of the group
(``flow/scripts/clone_gates.tcl``). The copies share the gate's enable and
test enable, and become the first level above the leaf buffers. With
inverters in the tree's cell list, the leaves land at 1.37 to 1.42 ns in the
builder's own figure. The copies added loads to the scan enable's nets,
which the repair after the tree buffers (see run 05).

The figures below are those of the builder (``CTS-0901``) and of the timer
with the late derate at the slow corner, from the source of ``clk``, which
includes the input's driving cell. The first four rows were built on the
placement before the port buffers of run 05, the last two on the flow as it
stands.

.. list-table::
   :header-rows: 1

   * - Tree
     - Builder latency (ns)
     - Builder skew (ps)
     - Latest leaf, slow, derated (ns)
   * - Six gates, clock buffers
     - 1.973 to 2.027
     - 54
     - 2.118
   * - Six gates, clock buffers, the builder's gate copies
     - 1.782 to 1.891
     - 109
     - 1.986
   * - Six gates, default cells
     - 1.734 to 1.813
     - 78
     - 1.903
   * - 30 copies, clock buffers
     - 1.846 to 1.949
     - 104
     - 2.052
   * - 30 copies, inverters
     - 1.349 to 1.423
     - 74
     - 1.496
   * - 30 copies, inverters, leaf slew 150 ps (kept)
     - 1.368 to 1.420
     - 51
     - 1.490

Routed and extracted with the maximum RC rules, the tree reaches its
latest leaf 1.635 ns after the clock edge at the slow corner, of which
0.197 ns is the driving cell's delay to the pin, so 1.44 ns from the pin.

The first routed tree gave 141 ps of clock slew at the typical corner, near
the limit of 150 ps. With the leaves aimed at 150 ps at the slow corner
(``-max_slew 0.15``) it is 111 ps, at the same latency.

After the tree the constraints are read again with the tree flagged as
built, so that the port budgets count from the mean arrival at the
registers. Setup and hold are then repaired at both corners on placement
estimates, with margins of 0.2 ns and 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``ss_100C_1v60``
     - 0.383
     - 0.445
   * - ``ff_n40C_1v95``
     - 1.220
     - 0.102

Hold repair added 17 buffers, and the stage runs in 16 s on 4 threads.
The clock gating checks lose about 0.8 ns at the slow corner, since the
copies are clocked at the first level of the tree, which the enable paths
easily afford. The flip-flops take the rising edge. The tree's falling
edges arrive up to 0.3 ns later than its rising ones, which only the pulse
width checks see (5.2 ns of slack at the slow corner). The tree's sign-off
figures are in run 05.

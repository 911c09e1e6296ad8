..
   ============================================================================
   top_11_clock_by_design.rst
   Top clock tree built to fixed delays
   ============================================================================

Top 11: top clock tree built to fixed delays
============================================

1. Cause of the misses in top 09
================================

The balance stage of top 09 (commit e93f100) set 223 chains in nine rounds
on extracted wires. 58 of them landed more than 0.1 ns off the delay that
they were set for, and 191 chains that were not touched in a round moved
by more than 0.05 ns. The figures below come from the stage's log of top 09
and from the routed database of commit e93f100, extracted again at both
corners and read cell by cell.

.. list-table::
   :header-rows: 1

   * - Cause
     - Seen in the database
     - Share of the misses
   * - Nested taps set in the same round
     - A bank's read tree had a chain on its tap and on each of its leaf
       buffers, and both were set for the same error in one round. Bank 3's
       leaves were set for +0.26 to +0.28 ns and moved by -0.01 ns, because
       the tap above them lost the same delay. Bank 2's untouched leaves
       moved by -0.254 ns with their tap.
     - 41 of the 58 misses over 0.1 ns (read leaves and clk1 pins)
   * - clk1 pins following moving registers
     - Each clk1 chain was aimed at the margin of registers whose own chains
       changed in the same round (bank 3: set for +0.162 ns, moved
       -0.176 ns).
     - 4 of the 58
   * - Cell delay following load and input slew
     - A chain took any mix of six masters. The same master's delay at the
       slow corner spread with its load and input slew: clkbuf_1 0.143 to
       0.298 ns over 2 to 12 fF, clkdlybuf4s15_2 0.348 to 0.525 ns,
       clkdlybuf4s50_2 0.891 to 1.016 ns. A chain rebuilt with another mix
       took other loads, so a small change of aim gave a different delay
       (registers_5_1: set for +0.122 ns, moved +0.289 ns).
     - 13 of the 58, and most of the misses of 0.05 to 0.1 ns
   * - Load of the shared tap drivers
     - A tap driver fed one to six chains, with 6 to 32 fF on its output.
       A chain's first cell changed with its mix, and with it the load and
       delay of every chain on that driver, so that untouched chains moved.
     - Most of the 191 moves of untouched chains
   * - Placement of the chain cells
     - Every cell of a chain was placed on its tap's point and legalization
       spread them up to 118 um, which added up to 10 fF of wire to a cell.
     - Part of the load spread above
   * - Rerouted wires
     - The wire between two cells of a chain took at most 1 ps; the routed
       nets did not cause the misses.
     - None
   * - Derate
     - The read registers and their clk1 pin shared only the tree down to
       the read tree's driver, and each path had about 0.5 ns of its own at
       the fast corner. The 5% derate on those parts took about 0.05 ns of
       the read register margin.
     - Margin, not misses

The placement added to the first cause. The read registers of banks 2, 3, 6
and 7 stood 0.2 to 1.0 mm from their banks, drawn towards the crossbar,
so that bank 2's spread over 900 um and the read trees needed branches,
hubs and chained leaves.

2. Tree by design
=================

The tree is now built so that each delay follows from the cells and loads
of its structure. The reasons are given in the Ribes-CLA top floorplan,
section 9.

- Each bank's 32 read registers stand beside their dout1 pins in the read
  channel and hang on one clkbuf_16 at their center. The bank's clk1 pin
  hangs on one buffer at the pin, on a branch of that driver's net, so the
  two paths part only at the driver's output. The buffer is the first
  master, in order of delay, that gives the margin that is asked.
- A chain opens and ends with a clkbuf_4, so that the net feeding it always
  carries one load and its tap always sees one input slew. The delay cells
  between are clkdlybuf4s50_2, clkdlybuf4s25_1, clkdlybuf4s15_2 and
  clkbuf_4, each driving one cell input. The cells of a chain are placed in
  a row beside the tap.
- There are no nested taps. Groups south of C1 hang on the spine, whose
  nodes come before those of C1.
- A round changes a chain by the delay it misses, but no change may exceed
  half the largest change of the round before, so that every round changes
  less than the one before. The stage keeps the database of its last round.
- The ECO stage repairs in two rounds and then only upsizes the drivers of
  nets over the slew limit, to their largest size, since buffers that a
  third round of repair added were routed round the spine's congestion and
  left 0.84 ns of slew (run top_11 trial b).

3. Trials
=========

Each trial ran the tree, routing, balance and ECO stages of the top on the
same placement. The stage's own figures on extracted wires are listed below
(late edge with the derate at the slow corner, the read register margin
before the check's 0.05 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spread (ns)
     - Margin (ns)
     - Seen
   * - a
     - Read clusters, clk1 behind a clkbuf_16 beside the driver, read
       registers aimed at 4.76 ns
     - 0.517
     - 0.143
     - clk1 came 0.39 ns after its registers; skew 0.569 ns in the check
   * - b
     - Read registers aimed at 4.62 ns, one-cell chains, clkbuf_2 between
       the ends, no change over half the last round's largest
     - 0.489
     - 0.151
     - Skew 0.527 ns in the check; the ECO's third repair left 0.84 ns of
       slew on a buffer routed round the spine
   * - c
     - clk1 buffer at the pin on the driver's net, ECO's last rounds only
       upsize
     - 0.442
     - 0.141
     - Kept

The rounds of trial c changed less each time, as listed below.

.. code-block:: text

   cts: balance round 1, worst miss 3.343 ns, 110 chains set, 502 chain cells
   cts: balance round 4, worst miss 0.069 ns, 7 chains set, 37 chain cells
   balance: round 0, spread 0.629 ns, read register margin 0.141 ns, partition pins up to 3.343 ns
   balance: round 1, worst miss 0.262 ns, 89 chains to set, largest change 0.314 ns
   balance: round 2, worst miss 0.141 ns, 40 chains to set, largest change 0.134 ns
   balance: round 3, worst miss 0.095 ns, 11 chains to set, largest change 0.062 ns
   balance: round 4, worst miss 0.099 ns, 7 chains to set, largest change 0.030 ns
   balance: round 4, spread 0.442 ns, read register margin 0.141 ns, partition pins up to 3.552 ns
   eco: after round 3, setup 0.034 ns, hold 0.135 ns, 0 limit violations

The layout was built again by ``make layouts`` from the committed scripts of
commit 2d94108, and the balance stage, run again, gave a database equal to
trial c's, so that the ECO stage stood up to date and the final DEF was the
same byte for byte.

4. Results
==========

The project's checks ran on the final layout of trial c with the top
extracted by the checks and the partition's sign-off parasitics. Every check
passed. The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 09, commit e93f100
     - Top 11
   * - Skew across both levels (aim 0.55 ns, at most 0.7 ns)
     - 0.647 ns
     - 0.473 ns
   * - Insertion, all clock pins
     - 4.675 to 5.322 ns
     - 4.524 to 4.997 ns
   * - Partition clock pins
     - 3.496 to 3.534 ns
     - 3.494 to 3.518 ns
   * - Read registers, worst margin beyond 0.05 ns (aim 0.05 ns)
     - 0.014 ns (bank 7, ff)
     - 0.090 ns (bank 7, ff)
   * - Flat setup, func at ss
     - 0.709 ns
     - 0.764 ns
   * - Flat hold, func at ff
     - 0.125 ns
     - 0.134 ns
   * - Balance rounds
     - best of ten kept
     - four, each change at most half the last

.. code-block:: text

   PASS ss_100C_1v60 skew across both levels: 0.473 ns over 10116 pins, 4.524 to 4.997 ns (at most 0.7)
   PASS ss_100C_1v60 window partition flip-flops: 6768 pins, 4.734 to 4.845 ns (within 4.70 to 4.90)
   PASS ss_100C_1v60 window top flip-flops: 3076 pins, 4.768 to 4.953 ns (within 4.70 to 5.00)
   PASS ss_100C_1v60 window bank read registers: 256 pins, 4.524 to 4.647 ns (within 4.50 to 4.70)
   PASS ss_100C_1v60 window SRAM clk1 pins: 8 pins, 4.881 to 4.997 ns (within 4.75 to 5.05)
   PASS ff_n40C_1v95 bank 7 read registers: clock 1.735 + hold -0.038 <= clk1 1.673 - 0.05 ns,
     margin 0.090 ns at u_bank_7.read_data[31]$_DFFE_PP_ with the shared tree credited (-0.074 ns without)

The window check failed on the layout of top 09 as it should (top
flip-flops 4.901 to 5.077 ns, read registers 4.675 to 5.060 ns, clk1 pins
5.073 to 5.322 ns). The read registers' ``clk1`` pins now follow them by
about 0.30 ns at the slow corner and set the top of the window, so the skew
rests mostly on that buffer and on the balance's residual misses of up to
0.1 ns. The SRAM's typical-only view underlies the ``clk1`` figures, which
are therefore estimates.

..
   ============================================================================
   top_18_area_recovery.rst
   Area recovery of the 1.4 top, attempt by attempt
   ============================================================================

Top 18: area recovery of the 1.4 top
====================================

The 1.4 top is laid out again from the RTL that carries the discard flags,
in the die, core and pins of 1.3 (``TOP_CORE_HEIGHT``). Run top_17 found
that all 6,091 timing repair cells of 1.3 came from one setup repair at the
tree stage, started by four ``scan_out`` ends, that sized and buffered every
cell of the die; that the flow's extracted timing follows sign-off to
0.03 ns except at the output ports, which it reads 0.3 ns low; and that
placement estimates read the long nets up to 0.45 ns better than sign-off.
Every attempt below was judged on the full top through the ECO stage, with
cells counted as ``make placed-cells`` counts them and cell area as the
sign-off's ``cell_area_um2`` (standard cells and diodes, without fill and
taps). Each row keeps the changes of the rows above it unless it says
otherwise.

1. Attempts
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 12 28

   * - Try
     - Change
     - Cells
     - Area (um2)
     - What it taught
   * - 1.3
     - Released top (runs eco_09, signoff_06)
     - 20,605
     - 249,492
     - 6,091 timing repair, 3,503 slew and load, 923 hold cells
   * - A1
     - Setup repair changes the cells of failing paths only; hold repair
       pads only ends that miss
     - 18,103
     - not kept
     - No timing repair cell is left, but slew and load repair rises to
       7,740: placement 5,453, route 1,279, ECO about 950. ``scan_out[3]``
       stays at -0.85 ns on estimates, since the repair takes its fix back
       as not worth the area
   * - A2
     - Drivers of nets over the bound upsized before buffering (gates and
       registers to size 4); buffers below ``buf_4`` barred; 0.45 ns aim at
       placement and route
     - 16,722
     - 236,634
     - Placement buffers 4,220. The ECO stage, aiming 20% under 0.45 ns,
       still added 1,108
   * - A2b
     - ECO aim 10% under 0.45 ns
     - 15,884
     - 228,059
     - The ECO stage adds 312 in place of 1,108
   * - A2c
     - 20% aim at every stage
     - not finished
     - not kept
     - At global route no better: placement 4,546, route 1,064 buffers
   * - A3
     - Buffers upsized up to ``buf_12``, read against the 0.45 ns bound;
       repair margins from run top_17 (setup 0.70 ns on estimates, 0.27 ns
       on extraction, hold 0.11 ns)
     - 15,601
     - 228,016
     - Placement 3,899 and route 740 buffers
   * - A4
     - Scan enable as a clustered tree of ``buf_8`` (rejected)
     - 15,642
     - 229,668
     - 186 leaf buffers and a buffered trunk against about 330 small
       buffers: no gain
   * - A4c
     - Planned repeater chains on every bus class, ``buf_12`` and
       ``buf_16`` at 0.75 of the reach (rejected)
     - 15,499
     - 236,240
     - Placement buffers fall from 3,799 to 1,599 with 1,731 repeaters, but
       the route stage still adds 758; 143 cells fewer for 6,600 um2 more
       (about 1,740 repeaters)
   * - A4r
     - Placement estimates raised by a fifth (rejected)
     - 15,856
     - 234,641
     - 624 more buffers at placement for 337 fewer at route
   * - A5
     - ECO aims at the 0.45 ns bound; hold margin 0.10 ns; no scan enable
       tree
     - 15,049
     - 224,488
     - Sign-off on the layout (slack, electrical, clocks, power): setup
       +0.425 ns, power 131.1 mW, but hold +0.086 ns, under the 0.10 ns
       floor, and one ``o21ai_0`` into a ``buf_16`` at 0.857 ns
   * - A5u
     - Upsizing to size 2 only (rejected)
     - 15,619
     - 224,450
     - 570 more cells for no area
   * - A5d
     - Placement density 0.75 (rejected)
     - not finished
     - not kept
     - More buffers at placement (4,023) and route (833)
   * - A6
     - Hold margin 0.12 ns at every stage; every buffer weighed; gates
       upsized in the last ECO rounds
     - 15,298
     - 227,308
     - 545 hold cells against 285; the early padding is wasted
   * - A7
     - Chains on the four ``scan_out`` nets only (13 ``buf_16``); hold
       margin 0.10 ns before routing, 0.12 ns on extracted wires
     - 15,137
     - 226,493
     - Flow setup +0.354 ns without any timing repair cell
   * - A8
     - The route stage only upsizes drivers; the ECO stage takes three
       rounds of repair and up to three of upsizing
     - 14,619
     - 222,334
     - Of the 1,006 nets over 0.45 ns once extracted, the ECO stage needed
       219 buffers; the route stage had spent 667 on global routes. Kept
   * - A8w
     - Buffers below ``buf_4`` allowed again (not kept)
     - 14,867
     - 220,888
     - 1,446 um2 less for 248 more cells, but the flow's hold fell to
       +0.110 ns on extracted wires, under the 0.114 ns that the floor and
       the measured spread ask
   * - A8x
     - A8w with buffers upsized only to ``buf_8`` (rejected)
     - 14,922
     - 220,979
     - 38 pins left over 0.45 ns after six ECO rounds
   * - A8c
     - A8w with chains of ``buf_4`` on every bus class at 0.85 and 0.75 of
       the reach (rejected at placement)
     - not finished
     - not kept
     - 3,055 and 3,822 repeaters with 2,119 and 2,038 repair buffers at
       placement: 1,300 cells or more above A8 before routing
   * - A9
     - A8 with a second diode at partition inputs on nets of 600 um or
       more, for the antenna fault below (rejected)
     - 14,693
     - 223,194
     - Sign-off's antenna check then failed three other nets into
       ``op_word`` pins (up to 4,094 against 3,122): a diode raises the
       side-area limit by 6% only
   * - A10
     - A8 with the antenna stage: a ``buf_8`` beside each partition input
       whose net OpenROAD's antenna check fails. Kept
     - 14,621
     - 222,356
     - One pin buffered, two nets routed again

A8 is the first layout whose sign-off run was whole: it failed only the
antenna check, on ``net1630`` into ``u_partition_0/xbar_rd_data[20]``
(3,469 against 2,774 with one diode), and the open area goal (release
candidate 3695bdd). The layout tool takes the partition pin's gate area at
met4 only, where its LEF names it, and saw no fault. A10 adds the stage
that closes it.

2. The kept layout
------------------

A10 is the 1.4 top (commit e3aa28c; its whole sign-off run is run
signoff_07). The sign-off's checks of slack, electrical limits, clocks,
routing, placement, antennas and power passed on it in the project build
first, with these figures:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        3 of 3 items passed
   figures: cell_area_um2=2.2236e+05 wire_length_um=2.6302e+06 power_mw=131.25
            setup_slack_ns=0.63752 hold_slack_ns=0.10525

The top places 14,621 cells (1.3: 20,605) with 222,356 um2 (1.3:
249,492), and no timing repair cell. The cell area misses the goal of
215,000 um2, which stays open in ``signoff/pending`` with this figure. The
synthesized logic and registers, the SRAM pin drivers, the tree, the spares
and the port cells hold about 168,000 um2 of it; the 2.2 m of wire in the
nets that the repair buffers needs most of the rest within the 0.45 ns
bound at the slow corner. Every attempt that cut cells further, with
stronger buffers, chains or scan trees, added area, and every attempt that
cut area, with weaker buffers, smaller drivers or chains of ``buf_4``,
added cells or lost hold.

3. Repair cells by net class
----------------------------

``make repair-record`` traced the repair cells of both tops to their net
classes (run top_17 for 1.3; for 1.4 with the sign-off run of signoff_07).
Cells are slew and load, timing, hold and antenna repair cells; the area
also holds the port buffers. Routed length is that of the class's nets.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 cells
     - 1.3 um2
     - 1.4 cells
     - 1.4 um2
     - 1.4 routed (um)
   * - Scan nets
     - 137
     - 1,276
     - 39
     - 464
     - 21,629
   * - Reset and scan enable
     - 601
     - 5,460
     - 395
     - 4,800
     - 97,670
   * - Read data
     - 892
     - 7,127
     - 273
     - 2,882
     - 157,537
   * - Port 0 to the output FIFO
     - 253
     - 1,652
     - 108
     - 1,419
     - 62,304
   * - Write data
     - 1,466
     - 11,675
     - 847
     - 8,792
     - 385,767
   * - Bank read
     - 1,901
     - 16,332
     - 909
     - 10,219
     - 515,672
   * - Bank address and control
     - 1,591
     - 14,758
     - 584
     - 6,510
     - 344,014
   * - Operation word and broadcast
     - 951
     - 7,646
     - 503
     - 6,116
     - 261,313
   * - Streams
     - 1,268
     - 9,523
     - 439
     - 5,215
     - 210,526
   * - Other: sequencer state
     - 1,225
     - 5,584
     - 424
     - 2,477
     - 34,152
   * - Other: count sums
     - 330
     - 2,434
     - 124
     - 1,259
     - 59,595
   * - All
     - 10,615
     - 83,466
     - 4,645
     - 50,152
     - 2,150,178

The timing repair cells are gone from every class. The slew and load cells
of 1.4 (4,158 against 3,503) stand where 1.3's timing repair had replaced
2,857 of them. Hold cells fell from 923 to 357, most of them in the
sequencer state, whose program store reads are short paths between
neighbouring registers. None of the 256 nets from an SRAM's ``dout1`` to its
read register holds a hold cell, as DR-44 asks. The buffer floor of the longest classes (bank read,
bank address, broadcast, write data) is 80 to 340 ``buf_12`` or ``buf_16``
on the extracted wire figures, against 500 to 910 repair cells of 1.4; the
rest reach each load of a bus bit across the spine and within the channels.

4. Endpoint slack
-----------------

The sign-off's endpoint slack of both tops is listed below by bins (setup
at ``ss_100C_1v60``, hold at ``ff_n40C_1v95``, mode ``func``; 8,157 setup and
8,155 hold endpoints), so that cells cut by spending slack can be seen
(DR-43).

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - < 0
     - 0 to 0.1
     - 0.1 to 0.25
     - 0.25 to 0.5
     - 0.5 to 1
     - 1 to 2
     - 2 to 4
     - > 4
   * - Setup, 1.3
     - 0
     - 0
     - 0
     - 1
     - 5
     - 39
     - 517
     - 7,595
   * - Setup, 1.4
     - 0
     - 0
     - 0
     - 0
     - 6
     - 7
     - 426
     - 7,718
   * - Hold, 1.3
     - 0
     - 0
     - 2,251
     - 3,708
     - 1,832
     - 336
     - 12
     - 16
   * - Hold, 1.4
     - 0
     - 0
     - 2,510
     - 4,128
     - 1,466
     - 35
     - 0
     - 16

Setup slack grew: the worst end, ``scan_out[3]``, went from +0.329 to
+0.638 ns on its planned chain, and fewer ends lie under 2 ns. Hold slack
moved down: 259 more ends lie between 0.1 and 0.25 ns, since hold repair no
longer pads ends that meet their margin, and the worst stays above the
0.10 ns floor (+0.105 ns). The cut in hold cells is that slack spent.

5. Not measured and open
------------------------

- The cell-area goal is missed (section 2) and open in ``signoff/pending``.
- Attempts A2c and A5d and the chain trials A8c were judged at placement or
  global route and not finished; attempt A1's area was not kept.
- The hold spread of 0.014 ns between the flow's extraction and sign-off
  comes from one trial (A5), not from a distribution.
- The route stage's estimate of which nets need buffers was judged by the
  ECO stage's count on one layout (A8).

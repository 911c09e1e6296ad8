..
   ============================================================================
   top_17_repair_measure.rst
   Repair cells of the routed 1.3 top, measured
   ============================================================================

Top 17: repair cells of the 1.3 top, measured
=============================================

The routed 1.3 top is the 1.2 top with the 76 cells of the discard-flag
change (DEF ``3d8671b0...``, run eco_09). Of its 21,529 placed cells, 10,696
were made by repair: 3,503 slew and load buffers, 6,091 timing repair
buffers and inverters, 923 hold buffers, 98 antenna repair buffers and 81
port buffers, with 83,466 um2 of the 249,492 um2 of cell area. This run
traces every one of them to the net it serves, times those nets before and
after repair, sets the flow's timer against the sign-off on the same layout
and compares the count with the least number of buffers the wires need.
Nothing in the layout or the flow was changed. The stage databases of the
1.3 rebuild (``make release-1.3``) are byte for byte those of the released
1.2 top, and its routed 1.3 top is that of the sign-off run
eco-discard_flags.

Three results stand out:

- All 6,091 timing repair cells come from the setup repair of the clock
  tree stage, which started from four endpoints short of its 0.2 ns margin,
  the worst of them scan_out[3] at -0.882 ns. Before that step, after slew
  and load repair, every net class but the scan nets met setup at the slow
  corner, and every data class by 1.2 ns or more.
- The layout tool reads the setup slack of every output port 0.29 to
  0.35 ns lower than the sign-off does on the same parasitics, because the
  two timers take the clock of an output delay's reference register
  differently. The same cause gives the ECO stage's 0.035 ns against the
  sign-off's 0.329 ns.
- The wires of the 1.3 top need 553 buffers of the strongest kind at the
  ECO stage's slew bound (1,018 with the extracted wire figures), a tenth
  or less of the 10,696 repair cells.

1. Net classes
==============

``scripts/repair_record.py`` reads the routed DEF and the LEF views, takes
every repair cell by the name its step gave it (as ``make cell-origin``
does, see Ribes-CLA top floorplan, section 3.1) and follows its buffer and
inverter tree up to the first driver that no repair made and down to the
loads that no repair made. Port buffers are followed through like the
others, so a stream net runs from its port. A tree's sources are its driver
when that is a register, a block pin or a port, else the registers, block
pins and ports behind the driving gate. Its sinks are the register, block
and port pins that its loads reach through gates, leaving out the scan data
pins and the driving register's own pins unless nothing else is left. The
rules below are tried in order, and a tree that none takes stops the
script.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule on sources and sinks
   * - Scan nets
     - every sink a scan data pin, a partition ``scan_in`` pin or a
       ``scan_out`` port, or a source ``scan_in`` or a partition's ``scan_out``
   * - Reset and scan enable
     - every source ``rst_n``, ``scan_en``, ``u_reset_sync`` or
       ``partition_reset_n``, or every sink a reset, set or scan enable pin
   * - Read data
     - a source in ``u_read_crossbar`` and a sink ``u_partition_N/xbar_rd_data``
   * - Port 0 to the output FIFO
     - a source in ``u_read_crossbar`` or ``u_count_sum``, every sink in
       ``u_stream_out``
   * - Write data
     - a source ``u_partition_N/xbar_wr_data`` or in ``u_write_crossbar``,
       every sink in ``u_write_crossbar`` or ``u_bank_N.port_write_data``
   * - Bank read
     - a source ``u_bank_N.read_data``, ``read_pending`` or SRAM ``dout``,
       every sink in ``u_read_crossbar`` or ``u_bank_N.read_data``
   * - Bank address and control
     - every sink an SRAM ``addr``, ``din``, ``csb`` or ``web`` pin or a bank
       port, select or pending register
   * - Operation word and broadcast
     - every source in ``u_sequencer`` or ``u_config``, a sink outside them
   * - Streams
     - a source or sink at an ``s_axis`` or ``m_axis`` port or in
       ``u_stream_in`` or ``u_stream_out``
   * - Other: sequencer state
     - sources in ``u_sequencer``, ``u_config`` or ``u_count_sum``, every
       sink in ``u_sequencer`` or ``u_config`` (program store reads, pass
       word, counters)
   * - Other: count sums
     - every source in ``u_count_sum`` or a partition's ``count_*`` pin

The read data class holds 256 trees, one for each read crossbar register,
64 to each partition, and port 0's trees reach the FIFO storage as well. The
camera words that reach the write crossbar with no partition source fall to
the streams class. The repair cells of each class and kind, their area and
the wire of their trees are listed below. Routed length is that of the
DEF's wiring of every net of the tree, and the half perimeter is that of
the tree's driver and loads at global placement, before any repair.

.. list-table::
   :header-rows: 1

   * - Class
     - Trees
     - Slew and load
     - Timing
     - Hold
     - Antenna
     - Port
     - Area (um2)
     - Routed (um)
     - Half perimeter (um)
   * - Scan nets
     - 40
     - 17
     - 91
     - 27
     - 2
     - 8
     - 1,276
     - 35,210
     - 33,470
   * - Reset and scan enable
     - 6
     - 436
     - 165
     - 0
     - 0
     - 1
     - 5,460
     - 95,360
     - 11,733
   * - Read data
     - 256
     - 218
     - 668
     - 6
     - 0
     - 0
     - 7,127
     - 229,087
     - 207,893
   * - Port 0 to the output FIFO
     - 133
     - 83
     - 156
     - 13
     - 1
     - 0
     - 1,652
     - 49,691
     - 42,933
   * - Write data
     - 686
     - 565
     - 848
     - 6
     - 47
     - 0
     - 11,675
     - 367,305
     - 319,127
   * - Bank read
     - 372
     - 530
     - 1,314
     - 47
     - 10
     - 0
     - 16,332
     - 513,096
     - 402,458
   * - Bank address and control
     - 429
     - 699
     - 823
     - 42
     - 27
     - 0
     - 14,758
     - 434,260
     - 329,112
   * - Operation word and broadcast
     - 147
     - 183
     - 759
     - 4
     - 5
     - 0
     - 7,646
     - 235,760
     - 198,411
   * - Streams
     - 484
     - 371
     - 760
     - 134
     - 3
     - 72
     - 9,523
     - 239,542
     - 197,058
   * - Other: sequencer state
     - 929
     - 301
     - 289
     - 634
     - 1
     - 0
     - 5,584
     - 71,026
     - 50,292
   * - Other: count sums
     - 171
     - 100
     - 218
     - 10
     - 2
     - 0
     - 2,434
     - 62,927
     - 52,536
   * - All
     - 3,653
     - 3,503
     - 6,091
     - 923
     - 98
     - 81
     - 83,466
     - 2,333,265
     - 1,845,024

The stage DEFs show where each cell first appears. All 6,091 timing repair
cells appear at the clock tree stage, 3,197 of the slew and load buffers at
placement (78 at the tree, 134 at routing, 94 at the ECO stage), the hold
buffers at the tree (97), routing (498) and the ECO stage (328), the
antenna repair buffers at routing (62), the balance stage (35) and the ECO
stage (1), and the port buffers at placement. The per-class split is in
``record.json``.

2. Slack before and after repair
================================

Each class is timed at the endpoints its trees reach. Before repair is the
flow's timer on the global placement database with placement estimates at
the slow corner, where no repair has run and the clock is ideal. Slew
repaired is the same on the placement database, after slew and load repair
and before the tree. After is the sign-off's setup slack of run
eco-discard_flags. The figures below are the worst and the median endpoint
slack in ns. The reset and scan enable class reaches 3,841 endpoints, of
which 382 are timed, since the scan enable pins are held by case analysis.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Before repair
     - Slew repaired
     - Sign-off
   * - Scan nets
     - 40
     - -0.582 / 10.122
     - -0.244 / 10.105
     - +0.329 / 9.525
   * - Reset and scan enable
     - 382
     - -51.451 / -40.792
     - +5.390 / 8.634
     - +0.770 / 7.064
   * - Read data
     - 512
     - -1.902 / 3.400
     - +2.682 / 6.894
     - +2.142 / 6.513
   * - Port 0 to the output FIFO
     - 256
     - -1.902 / 0.614
     - +2.682 / 4.223
     - +2.142 / 3.585
   * - Write data
     - 436
     - -9.519 / 1.017
     - +3.442 / 6.215
     - +1.911 / 5.738
   * - Bank read
     - 512
     - -2.900 / 4.383
     - +3.572 / 5.220
     - +3.353 / 4.176
   * - Bank address and control
     - 802
     - -8.067 / 6.708
     - +6.129 / 8.778
     - +5.066 / 8.186
   * - Operation word and broadcast
     - 1,120
     - -12.581 / 2.487
     - +1.218 / 6.013
     - +0.715 / 5.424
   * - Streams
     - 1,704
     - -51.451 / 4.935
     - +1.218 / 9.015
     - +0.715 / 6.829
   * - Other: sequencer state
     - 287
     - -12.581 / 5.939
     - +2.120 / 7.206
     - +1.886 / 6.848
   * - Other: count sums
     - 385
     - +0.204 / 7.269
     - +0.489 / 7.523
     - +2.188 / 7.047

Before repair the slacks are set by slews of unbuffered nets, not by wire
delay: the worst recovery path runs through one ``inv_1`` that drives 376
reset pins with 3.6 pF, at a slew of 44 ns. After slew and load repair no
class but the scan nets misses, and the data classes hold 1.2 to 6.1 ns.
The sign-off's figures are lower than those of the placement database in
most classes, although the timing repair added 6,091 cells in between.

The clock tree stage log of the 1.2 top shows where those cells came from.
After the tree, the setup repair (margin 0.2 ns) found four endpoints below
its margin, with scan_out[3] worst at -0.882 ns and -2.0 ns in total. It
ended at -0.053 ns on scan_out[3] after inserting 6,846 buffers, removing
2,857 and resizing 2,889 cells. 5,218 of the buffers went in at a single
step, while all four endpoints stayed short. The log notes that ahead of
detailed routing the repair sizes all cells together for slack and area,
most of them on paths that meet, and names an option that changes only the
cells of failing paths, which the flow does not set. Placement had
inserted 5,292 slew and load buffers (2,656 slew and 1,334 load
violations), of which 3,197 are left.

3. Flow timer against the sign-off
==================================

The flow's timer (``flow/top/measure.tcl``) timed the routed 1.3 top, one
corner to a session, on three sets of parasitics: placement estimates, its
own extraction with the maximum or minimum rules as ``flow/top/routed.tcl``
makes it, and the sign-off's SPEF. The differences, flow minus sign-off,
over all endpoints are listed below (ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Parasitics
     - Endpoints
     - Flow worst
     - Sign-off worst
     - Mean
     - Std dev
     - 5%
     - 95%
   * - Setup, ss
     - Estimates
     - 8,157
     - -0.154
     - +0.329
     - +0.087
     - 0.169
     - -0.122
     - +0.454
   * - Setup, ss
     - Flow extraction
     - 8,157
     - +0.039
     - +0.329
     - -0.032
     - 0.050
     - -0.127
     - +0.022
   * - Setup, ss
     - Sign-off SPEF
     - 8,157
     - +0.040
     - +0.329
     - -0.002
     - 0.024
     - -0.003
     - +0.001
   * - Hold, ff
     - Estimates
     - 8,155
     - +0.118
     - +0.131
     - -0.004
     - 0.040
     - -0.083
     - +0.056
   * - Hold, ff
     - Flow extraction
     - 8,155
     - +0.146
     - +0.131
     - +0.001
     - 0.014
     - -0.017
     - +0.014
   * - Hold, ff
     - Sign-off SPEF
     - 8,155
     - +0.131
     - +0.131
     - -0.001
     - 0.009
     - 0.000
     - 0.000

The setup differences by kind of endpoint are listed below as mean and
range (ns).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Estimates
     - Flow extraction
     - Sign-off SPEF
   * - Register data pins
     - 3,331
     - +0.187, -0.371 to +1.008
     - -0.056, -0.232 to +0.078
     - -0.001, -0.025 to +0.001
   * - Scan data pins
     - 3,420
     - +0.010, -0.488 to +0.390
     - -0.012, -0.101 to +0.083
     - 0.000, -0.022 to +0.001
   * - Reset and set pins
     - 379
     - +0.003, -0.371 to +0.261
     - -0.044, -0.148 to +0.004
     - +0.003, 0.000 to +0.004
   * - Partition pins
     - 536
     - +0.074, -0.340 to +0.489
     - +0.001, -0.125 to +0.111
     - 0.000, -0.022 to +0.001
   * - SRAM pins
     - 416
     - +0.010, -0.367 to +0.657
     - -0.002, -0.078 to +0.085
     - 0.000, -0.002 to +0.002
   * - Clock gate enables
     - 35
     - +0.476, +0.154 to +0.579
     - -0.059, -0.107 to -0.021
     - -0.001, -0.002 to +0.003
   * - Output ports
     - 40
     - -0.250, -0.548 to -0.152
     - -0.361, -0.420 to -0.253
     - -0.342, -0.348 to -0.289

The spread has four possible sources, taken in turn:

- Derates. Both timers read the same SDC, with 0.95 and 1.05 on cells and
  wires and 0.90 and 1.10 on the SRAM. On the sign-off's SPEF every register,
  partition and SRAM pin agrees within 3 ps, so the derates add nothing.
- Partition views. The sign-off read the same partition Liberty files. The
  flow reads a copy of the SRAM Liberty without its 0.04 ns slew limit,
  which changes no delay (SRAM pins within 2 ps).
- Parasitics. Placement estimates time every net, the tree included, on
  setRC.tcl's figures (met1 for signals, met3 for the clock) without
  detours. They read the long partition to write
  crossbar nets up to 1.0 ns better than sign-off (18 of the 20 largest
  differences are ``u_write_crossbar.out_data`` pins, +0.73 to +1.01 ns),
  the clock gate enables 0.48 ns better and scan_out[3] 0.48 ns worse. The
  flow's own extraction reads 1.2% more capacitance and 3.6% less
  resistance in total than the sign-off's. Part of the resistance comes from
  the cut resistances that setRC.tcl leaves in the database (0.38 ohm on
  via3 and 0.006 ohm on via4, where the sign-off sets 3.41 and 0.38 ohm),
  the rest is between the two extractors, which read C +1.2% and R -2.0%
  with equal cut resistances. Its 20 largest differences at register pins
  are -0.21 to -0.23 ns, in ``u_sequencer`` and ``u_stream_out``.
- Clock latency. The propagated latencies agree, as the register pins show
  on the sign-off's SPEF. The port budgets do not. The constraints count
  them from the register nearest the mean clock arrival, picked when they
  are read. A layout stage reads them before any parasitics and picks
  ``u_bank_4.port_read_address[0]`` at ss (``[6]`` with both corners
  loaded), the sign-off reads them after its SPEF and picks
  ``u_stream_out.storage[4][16]``, 0.020 ns earlier at its midpoint. The
  101 endpoints whose worst path starts at an input port read 0.022 ns
  lower on average for this reason, 0.025 ns at most. Further, for an output
  delay the layout tool takes the reference register's early arrival with
  reconvergence credit at setup and its late arrival at hold, as for a
  capture clock, while the sign-off's timer takes the late arrival at setup
  and the early one at hold, without credit. At the hold check of
  ``m_axis_tdata[20]`` with the same reference ``storage[7][30]``, the
  layout tool reads it at 1.803 ns and the sign-off at 1.631 ns. This gives
  the -0.29 to -0.35 ns of the 40 output ports at setup and -0.13 ns at
  hold, and it is the largest single difference on the layout.

4. The ECO stage's 0.035 ns
===========================

The all-layer stage's own timing (``flow/eco/timing.tcl``, both corners in
one session, the layout tool's extraction, ``ECO_MAX_SLEW`` 0.45) was run
again on the 1.3 top and gives its logged figures exactly::

   timing: func slow setup on extracted, design 0.035 ns, changed endpoints 3.545 ns
   timing: func fast hold on extracted, design 0.146 ns, changed endpoints 0.366 ns

The 0.035 ns is scan_out[3], launched by ``u_partition_3`` at the falling
edge, as is the sign-off's 0.329 ns. The data arrival is 14.143 ns on the
sign-off's SPEF in both timers and 14.158 ns on the layout tool's
extraction. The required time differs as below, in sessions of one corner
on the sign-off's SPEF unless stated. The
sign-off's figures come from its own timer, run by hand on its layout, SPEF
and the project's SDC.

.. list-table::
   :header-rows: 1

   * - Timer and reference register
     - Reference clock arrival
     - Reconvergence credit
     - Slack at scan_out[3]
   * - Layout tool, ``port_read_address[6]``, both corners, own extraction (ECO stage)
     - 16.391 (early)
     - 0.151
     - +0.035
   * - Layout tool, ``port_read_address[0]``, own extraction
     - 16.396 (early)
     - 0.151
     - +0.039
   * - Layout tool, ``port_read_address[0]``
     - 16.383 (early)
     - 0.152
     - +0.040
   * - Layout tool, ``storage[4][16]``
     - 16.364 (early)
     - 0.091
     - -0.039
   * - Sign-off timer, ``port_read_address[0]``
     - 16.844 (late)
     - 0
     - +0.351
   * - Sign-off timer, ``storage[4][16]`` (sign-off run)
     - 16.822 (late)
     - 0
     - +0.329

Of the 0.294 ns between the two figures, 0.311 to 0.368 ns come from the
timers' treatment of the reference register's clock, 0.022 to 0.079 ns the
other way from the choice of register, 0.004 ns from loading both corners
(which moves the pick from ``[0]`` to ``[6]``) and 0.001 ns from the
extraction. ``ECO_MAX_SLEW`` changes only the limit checks and no slack. The
two paths, from the sign-off's ``setup.rpt`` and the layout tool's report
of the same session on the sign-off's SPEF::

   sign-off     16.8224 ^ u_stream_out.storage[4][16]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                -0.3500   16.4724   clock uncertainty
                 0.0000   16.4724   clock reconvergence pessimism
                 0.3292   slack (MET)
   layout tool  16.383 ^ u_bank_4.port_read_address[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                -0.350   16.033   clock uncertainty
                 0.152   16.185   clock reconvergence pessimism
                 0.040   slack (MET)

The layout tool's figure is the one that treats the reference register as a
capture clock. The clock tree stage's repair of section 2 chased the same
port with the same figure, 0.3 ns below the sign-off's.

5. Wire floor
=============

The reach of a buffer is the longest wire it drives with at most 0.45 ns of
slew at the far end, the ECO stage's bound. ``flow/top/buffer_reach.tcl``
measures it with the flow's timer at ss on test nets, each a driver and a
load of the same cell joined by a ladder of 40 equal RC sections, 100 to
4,000 um long in steps of 10 um, with the driver's input at the same
0.45 ns. The wire figures are those of setRC.tcl (0.1567 ohm/um on met3 and
met4, 0.215 and 0.148 fF/um), their mean for a route half on each, and a
set read off the sign-off's SPEF of the long data classes (1.25 ohm/um,
0.180 fF/um, of which the vias on short repaired segments make much of the
resistance). The reach in um is listed below.

.. list-table::
   :header-rows: 1

   * - Cell
     - met3
     - met4
     - Mean of met3 and met4
     - Extracted
   * - ``buf_16``
     - 1,270
     - 1,830
     - 1,500
     - 1,130
   * - ``buf_12``
     - 1,140
     - 1,640
     - 1,340
     - 1,080

The floor of a tree is its routed length over the reach, rounded down, and
the floor of a class is the sum over its trees. It counts wire only, no pin
load. The floor and the 1.3 count of repair cells are listed below.

.. list-table::
   :header-rows: 1

   * - Class
     - Routed (um)
     - ``buf_16``, mean
     - ``buf_12``, mean
     - ``buf_16``, extracted
     - ``buf_12``, extracted
     - Repair cells in 1.3
   * - Scan nets
     - 35,210
     - 13
     - 18
     - 21
     - 23
     - 145
   * - Reset and scan enable
     - 95,360
     - 61
     - 68
     - 82
     - 85
     - 602
   * - Read data
     - 229,087
     - 41
     - 58
     - 73
     - 85
     - 892
   * - Port 0 to the output FIFO
     - 49,691
     - 0
     - 2
     - 18
     - 20
     - 253
   * - Write data
     - 367,305
     - 6
     - 16
     - 52
     - 65
     - 1,466
   * - Bank read
     - 513,096
     - 164
     - 206
     - 288
     - 311
     - 1,901
   * - Bank address and control
     - 434,260
     - 111
     - 151
     - 205
     - 231
     - 1,591
   * - Operation word and broadcast
     - 235,760
     - 100
     - 113
     - 171
     - 177
     - 951
   * - Streams
     - 239,542
     - 56
     - 74
     - 105
     - 112
     - 1,340
   * - Other: sequencer state
     - 71,026
     - 1
     - 2
     - 2
     - 2
     - 1,225
   * - Other: count sums
     - 62,927
     - 0
     - 0
     - 1
     - 1
     - 330
   * - All
     - 2,333,265
     - 553
     - 708
     - 1,018
     - 1,112
     - 10,696

6. Endpoint slack of 1.3
========================

The sign-off's endpoint slack of the 1.3 top, setup at ss and hold at ff,
falls into the bins below. The one endpoint under 0.5 ns at setup is
scan_out[3].

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Setup, ss
     - Hold, ff
   * - Below 0
     - 0
     - 0
   * - 0 to 0.1
     - 0
     - 0
   * - 0.1 to 0.25
     - 0
     - 2,251
   * - 0.25 to 0.5
     - 1
     - 3,708
   * - 0.5 to 1
     - 5
     - 1,832
   * - 1 to 2
     - 39
     - 336
   * - 2 to 4
     - 517
     - 12
   * - Above 4
     - 7,595
     - 16
   * - Endpoints
     - 8,157
     - 8,155

7. Commands
===========

The targets are in ``flow/measure.mk``. Their defaults read the 1.3
rebuild (``build/release_1_3``) and its sign-off run
(``build/signoff/eco-discard_flags``) and write to
``build/measure/release_1_3``. The same targets take the top of the working
tree with ``MEASURE_LABEL=cla_top MEASURE_BUILD=build
MEASURE_ROUTED=build/cla_top MEASURE_SIGNOFF=build/signoff/cla_top``.

.. code-block:: text

   make repair-record MEASURE_WIRES="extracted 1.25e-03 1.80e-04"
   make slack-correlation
   make measure-eco-timing

``make repair-record`` printed::

   repair record of release_1_3: 10696 repair cells, 3503 slew and load, 6091 timing, 923 hold, 98 antenna, 81 port
     read data                             892 cells    229,087 um  sign-off setup   2.142 ns
     write data                           1466 cells    367,305 um  sign-off setup   1.911 ns
     bank read                            1901 cells    513,096 um  sign-off setup   3.353 ns

The script was checked to fail on bad input: with one repair inverter's
master renamed to an unknown ``inv_99`` it stopped with "no LEF master", and
with ``u_read_crossbar.out_data[12]`` renamed it stopped on 63 repair cells
of 10 trees that fit no class. Both exited with 1.

8. Not measured or not decided
==============================

- Which timer is right at the output ports. The layout tool's treatment of
  the reference register is the usual one for a capture clock, and the
  sign-off's is up to 0.37 ns kinder at setup and 0.13 ns at hold. The
  sign-off was not changed, and the flow was not set to its figure.
- Whether the clock tree stage needs its timing repair at all. The four
  endpoints it chased are port paths whose slack depends on the item above.
  No layout was built without that step or with the repair kept to failing
  paths, so the cost of doing without the 6,091 cells is not known.
- The endpoint slack of a class is the worst path to each endpoint it
  reaches, whatever net that path takes. Paths through a class's own trees
  were not timed apart.
- The floor counts wire only. The reset and scan enable nets, with over
  3,000 pins, need buffers for their pin load as well, and a fresh route
  without repair buffers would be shorter than the 1.3 route (the half
  perimeter at global placement is 79% of it).
- The extracted wire figures of the floor are class means over repaired
  nets, whose many vias raise the resistance per um. The nets longer than
  800 um read 0.93 ohm/um and 0.164 fF/um. The reach was not measured on a
  routed net of the layout.
- 40 driver and load pins of the half perimeter are cells made after global
  placement (the 1.3 change among them) and are taken where they stand in
  the routed DEF.
- The tt corner was not timed, and the shift mode was not timed.

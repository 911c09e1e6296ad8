..
   ============================================================================
   top_19_measure_1_4.rst
   SRAM clock slews, room, wire estimate and reach on 1.4
   ============================================================================

Top 19: measurements on the 1.4 top
===================================

The released 1.4 top (DEF ``50400982...``, run signoff_07) was measured
for four things that a later flow change must answer to: the slew at the
SRAM clock pins, the routing room about each spare cluster, the ECO
planner's wire estimate against extraction, and the registers that set the
spare reach. Nothing in the layout or the flow was changed. The SRAM check
was extended to judge the clock pins, and ``make spare-room``, ``make
spare-reach`` and ``make wire-estimate`` were added. The sign-off folder
``build/signoff/cla_top`` of this build held a run on an earlier layout
(DEF ``9db392f7...``, 21,006 placed cells), which ``make sram-slew``
refuses, so the checks read the parasitics of a sign-off run of the layout
groups on the 1.4 DEF, copied to ``build/signoff/cla_top_1_4``.

1. SRAM clock pins
------------------

``make sram-slew`` now holds the ``clk0`` and ``clk1`` pins of the eight
banks to the SDC's ``sram_pin_slew``, 0.060 ns at ss and 0.040 ns at tt and
ff, as it holds the address, data and select pins. The macro's clock slew
index ends at 0.04 ns as well. The slew is the larger of rise and fall as
the timer reads it at the pin, on the sign-off parasitics. A layout session
lists each clock pin's driver and its distance from the pin, and each
timing session adds the driver's input slew and the wire of the net. On the
1.4 top the check fails at every corner:

.. code-block:: text

   FAIL func ss_100C_1v60: worst SRAM clock pin slew 0.097 ns at u_bank_4.u_sram.u_macro/clk1, 16 of 16 pins over the limit of 0.06 ns
   FAIL func tt_025C_1v80: worst SRAM clock pin slew 0.056 ns at u_bank_4.u_sram.u_macro/clk1, 16 of 16 pins over the limit of 0.04 ns
   FAIL func ff_n40C_1v95: worst SRAM clock pin slew 0.041 ns at u_bank_4.u_sram.u_macro/clk1, 3 of 16 pins over the limit of 0.04 ns
   FAIL SRAM pin slew (reports in build/checks/sram_slew)

The data, address and select pins pass as before (0.044 / 0.028 /
0.022 ns at worst). The slews of the 16 clock pins are listed below in ns,
with the driver, its distance from the pin (Manhattan, between pin
centres), the wire capacitance of the net at ss from the SPEF and the
driver's own input slew at ss. The tt figures shown as 0.040 ns read
0.0403 to 0.0404 ns, and the three ff figures over the limit 0.0400 to
0.0409 ns.

.. list-table::
   :header-rows: 1

   * - Pin
     - ss
     - tt
     - ff
     - Driver
     - Distance (um)
     - Wire at ss (fF)
     - Driver input at ss (ns)
   * - ``u_bank_0`` ``clk0``
     - 0.063
     - 0.040
     - 0.031
     - ``buf_16``
     - 12.1
     - 1.17
     - 0.114
   * - ``u_bank_0`` ``clk1``
     - 0.094
     - 0.055
     - 0.040
     - ``clkbuf_4``
     - 6.0
     - 0.99
     - 0.176
   * - ``u_bank_1`` ``clk0``
     - 0.062
     - 0.041
     - 0.031
     - ``buf_16``
     - 8.0
     - 0.64
     - 0.166
   * - ``u_bank_1`` ``clk1``
     - 0.093
     - 0.054
     - 0.039
     - ``clkbuf_4``
     - 7.1
     - 0.78
     - 0.151
   * - ``u_bank_2`` ``clk0``
     - 0.063
     - 0.040
     - 0.031
     - ``buf_16``
     - 10.7
     - 0.95
     - 0.134
   * - ``u_bank_2`` ``clk1``
     - 0.094
     - 0.055
     - 0.040
     - ``clkbuf_4``
     - 7.3
     - 1.08
     - 0.149
   * - ``u_bank_3`` ``clk0``
     - 0.063
     - 0.040
     - 0.031
     - ``buf_16``
     - 12.1
     - 1.10
     - 0.129
   * - ``u_bank_3`` ``clk1``
     - 0.093
     - 0.054
     - 0.039
     - ``clkbuf_4``
     - 8.3
     - 0.81
     - 0.147
   * - ``u_bank_4`` ``clk0``
     - 0.065
     - 0.042
     - 0.032
     - ``buf_16``
     - 14.7
     - 2.49
     - 0.112
   * - ``u_bank_4`` ``clk1``
     - 0.097
     - 0.056
     - 0.041
     - ``clkbuf_4``
     - 8.8
     - 1.56
     - 0.160
   * - ``u_bank_5`` ``clk0``
     - 0.065
     - 0.042
     - 0.032
     - ``buf_16``
     - 10.6
     - 2.04
     - 0.156
   * - ``u_bank_5`` ``clk1``
     - 0.094
     - 0.055
     - 0.040
     - ``clkbuf_4``
     - 7.1
     - 1.07
     - 0.156
   * - ``u_bank_6`` ``clk0``
     - 0.065
     - 0.042
     - 0.032
     - ``buf_16``
     - 13.3
     - 2.45
     - 0.146
   * - ``u_bank_6`` ``clk1``
     - 0.094
     - 0.055
     - 0.040
     - ``clkbuf_4``
     - 6.0
     - 0.98
     - 0.166
   * - ``u_bank_7`` ``clk0``
     - 0.065
     - 0.042
     - 0.032
     - ``buf_16``
     - 14.7
     - 2.37
     - 0.133
   * - ``u_bank_7`` ``clk1``
     - 0.095
     - 0.055
     - 0.040
     - ``clkbuf_4``
     - 8.3
     - 1.14
     - 0.150

Every driver stands within 15 um of its pin and loads it with 0.5 to
2.5 fF of wire besides the pin's 6.89 fF, so the wire is not the cause.
The ``clk1`` pins hang on the ``clkbuf_4`` that the read-cluster tree puts
at the pin for the read register margin of DR-12 (Ribes-CLA top floorplan,
section 9), and the ``clk0`` pins on the ``buf_16`` that ends the branch
from the trunk,
which gives 0.062 to 0.065 ns at the pin from an input of 0.11 to
0.17 ns at ss. No buffer meets 0.060 ns at ss into this load (Ribes-CLA
top floorplan, section 12.2, where ``buf_12`` gives 0.059 to 0.063 ns),
which is why the data pins take a ``clkinv_8`` fed by a ``bufinv_8``. The
worst figures of 1.2 and 1.4 are listed below (ss / tt / ff, ns).

.. list-table::
   :header-rows: 1

   * - Pins
     - 1.2 (README)
     - 1.4
   * - ``clk1``
     - 0.097 / 0.056 / 0.041
     - 0.097 / 0.056 / 0.041
   * - ``clk0``
     - 0.066 / 0.043 / 0.033
     - 0.065 / 0.042 / 0.032

The check was seen failing on bad input and passing on a looser figure.
With ``CHECK_TOP_DEF`` naming a missing file it stops before any timing
(``FAIL clock drivers: no layout build/cla_top/missing.def`` and ``FAIL
ss_100C_1v60: no sign-off parasitics of build/cla_top/missing.def``). The
seeded sign-off folder of the earlier layout failed the same way at every
corner. Run at ss on a copy of the SDC with ``sram_pin_slew`` set to 0.1,
``sram_slew.tcl`` gave ``PASS ... 0 of 16 pins over the limit of 0.1 ns``.

2. Room about the spare clusters
--------------------------------

``scripts/spare_room.py`` (``make spare-room``) reads the routed DEF with
the technology, cell, SRAM and partition LEFs and measures, for each
cluster of ``spares_plan.json``, the share of the met1, met2 and met3
tracks that is taken in a window of the cluster's cell box grown by 10 um
(about 45 x 34 um). A track is taken along every stretch where a shape of
any net, of the power grid or of a cell or block lies closer to its centre
line than half a wire width plus the layer's spacing, and within the
spacing along it. The met1 rails alone take two tracks of eight a row
(25%). The walled pins of run eco_10 are measured in windows of the median
cluster size centred on the pin, and once more with the window moved by
10 um in x and y. The parser's routed length per layer equals the
sign-off's wire length on the 1.4 top exactly (met1 794,947 um, met2
688,558 um, met3 506,466 um). The figures are listed below (%).

.. list-table::
   :header-rows: 1

   * - Window
     - met1
     - met2
     - met3
     - Mean
   * - ``spare_bank_0_0``
     - 73.6
     - 38.1
     - 63.0
     - 58.2
   * - ``spare_bank_1_0``
     - 66.0
     - 27.2
     - 51.5
     - 48.2
   * - ``spare_bank_2_0``
     - 68.7
     - 31.6
     - 54.8
     - 51.7
   * - ``spare_bank_3_0``
     - 37.6
     - 8.3
     - 12.1
     - 19.3
   * - ``spare_bank_4_0``
     - 68.8
     - 26.9
     - 53.0
     - 49.6
   * - ``spare_bank_5_0``
     - 47.1
     - 17.2
     - 32.7
     - 32.3
   * - ``spare_bank_6_0``
     - 61.5
     - 28.6
     - 51.9
     - 47.4
   * - ``spare_bank_7_0``
     - 38.9
     - 10.4
     - 17.4
     - 22.3
   * - ``spare_config_0_0``
     - 44.3
     - 71.3
     - 34.0
     - 49.9
   * - ``spare_config_1_0``
     - 70.9
     - 62.0
     - 51.4
     - 61.4
   * - ``spare_count_control_0_0``
     - 59.6
     - 78.8
     - 41.8
     - 60.1
   * - ``spare_count_control_1_0``
     - 86.2
     - 71.5
     - 71.5
     - 76.4 (over)
   * - ``spare_count_control_2_0``
     - 56.6
     - 69.1
     - 38.4
     - 54.7
   * - ``spare_count_control_3_0``
     - 78.7
     - 66.7
     - 66.2
     - 70.5 (over)
   * - ``spare_count_control_4_0``
     - 62.0
     - 56.8
     - 36.4
     - 51.7
   * - ``spare_count_sum_0_0``
     - 54.3
     - 9.8
     - 31.9
     - 32.0
   * - ``spare_count_sum_1_0``
     - 73.9
     - 49.0
     - 60.9
     - 61.2
   * - ``spare_port_channel_0_0``
     - 57.6
     - 56.9
     - 47.0
     - 53.8
   * - ``spare_port_channel_1_0``
     - 64.5
     - 10.6
     - 47.1
     - 40.7
   * - ``spare_port_channel_2_0``
     - 77.9
     - 64.1
     - 67.3
     - 69.8 (over)
   * - ``spare_port_channel_3_0``
     - 87.1
     - 35.0
     - 74.4
     - 65.5
   * - ``spare_port_channel_4_0``
     - 79.5
     - 62.4
     - 73.0
     - 71.6 (over)
   * - ``spare_sequencer_0_0``
     - 48.4
     - 77.6
     - 33.9
     - 53.3
   * - ``spare_sequencer_1_0``
     - 67.3
     - 79.9
     - 44.0
     - 63.7
   * - ``spare_stream_in_0_0``
     - 30.1
     - 17.1
     - 8.0
     - 18.4
   * - ``spare_stream_in_1_0``
     - 63.7
     - 18.3
     - 50.9
     - 44.3
   * - ``spare_stream_out_0_0``
     - 41.1
     - 5.0
     - 15.8
     - 20.6
   * - ``spare_stream_out_1_0``
     - 57.1
     - 30.8
     - 29.1
     - 39.0
   * - Walled pin ``_09781_/B``
     - 87.2
     - 72.1
     - 70.5
     - 76.6 (73.8 to 77.8 moved)
   * - Walled pin ``_06382_/B``
     - 84.7
     - 81.2
     - 76.7
     - 80.9 (79.9 to 81.3 moved)

The cap ``SPARE_ROOM_CAP`` is 66%, the walled pins' lower figure of 76.6%
less a margin of 10 points. Moving the window by 10 um lowers that figure
by up to 2.8 points, and on the 1.2 top, where the rehearsal routed (run
eco_06), the busiest count control cluster reads 65.7% and the other four
18.0 to 28.7%. The cap therefore sits just above a cluster through which an
ECO did route. On 1.4 four clusters are over it, two of them count control
clusters. ``_09781_`` is the dead gate inside ``spare_count_control_1_0``,
and the five count control clusters read 51.7 to 76.4% against 18.0 to
65.7% in 1.2.

.. code-block:: text

   INFO spare room: walled pin _09781_/B reads 76.6 % (met1 87.2, met2 72.1, met3 70.5), 73.8 to 77.8 % with its window moved by 10 um
   INFO spare room: walled pin _06382_/B reads 80.9 % (met1 84.7, met2 81.2, met3 76.7), 79.9 to 81.3 % with its window moved by 10 um
   FAIL spare room: 4 of 28 clusters over 66 %, busiest spare_count_control_1_0 at 76.4 % (spare_count_control_1_0, spare_count_control_3_0, spare_port_channel_2_0, spare_port_channel_4_0)

The same cap fails the 1.2 top as well, on six clusters in C1 and by the
upper read channel (``spare_port_channel_1_0`` 77.5%, ``spare_config_1_0``
77.2%, ``spare_port_channel_4_0`` 76.5%, ``spare_port_channel_3_0``
71.5%, ``spare_count_sum_1_0`` 69.2%, ``spare_bank_0_0`` 66.3%). The 1.2
rehearsal used none of them, only ``spare_count_control_1_0`` and
``spare_count_control_2_0``. The figure says how full a window is, not
whether a given pin can be reached.

The target fails on bad input: a missing DEF (``FAIL spare room: cannot
read build/cla_top/missing.def: No such file or directory``), a DEF cut
short (``ends inside its NETS section``), a via renamed to an unknown
``M1M2_XX`` (``net _00033_: word M1M2_XX of its routing not read``) and a
cap at or above a walled pin (``SPARE_ROOM_CAP=80``: ``the cap of 80 % is
not below every walled pin's figure``). With ``SPARE_ROOM_PINS=`` and
``SPARE_ROOM_CAP=77`` it passes.

3. Wire estimate of the ECO planner
-----------------------------------

The metal-only planner estimates a net's load in ``drive.net_load``, which
``plan.py`` calls for every changed net (``estimate``, ``drive_nets``) and
for the hops of a buffer chain (``chain_net``). The wire is the half
perimeter of the cell centres of the driver and loads, read from the DEF
with the LEF sizes, times ``WIRE_CAP`` of 0.2 fF/um, and the pins add their
slow-corner capacitance. The metal-only planner adds no allowance for
detours. The quarter of the architecture is the all-layer planner's
``--wire-factor`` of 1.25 (``cells.py``).

``scripts/wire_estimate.py`` (``make wire-estimate``) applies the
planner's own code to each net and compares the wire with the net's total
capacitance in the SPEF. It refuses a SPEF whose routed nets differ from
the DEF's (the seeded earlier sign-off SPEF differs in 12,488 nets) and a
sign-off folder whose report does not name the DEF's digest. On the 1.4
top, the base nets that the rehearsal reads or changes are listed below
(the nine new nets and the four tie nets are not in the base or not
estimated).

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Half perimeter (um)
     - Routed (um)
     - Estimate (fF)
     - Extracted at ss (fF)
     - Extracted / estimate
   * - ``_05293_``
     - 2
     - 41.1
     - 43.9
     - 8.23
     - 10.48
     - 1.27
   * - ``_05294_``
     - 2
     - 11.4
     - 11.2
     - 2.28
     - 2.54
     - 1.12
   * - ``_05301_``
     - 2
     - 14.8
     - 14.6
     - 2.97
     - 3.30
     - 1.11
   * - ``_05302_``
     - 2
     - 43.6
     - 45.7
     - 8.72
     - 9.78
     - 1.12
   * - ``net4313``
     - 5
     - 375.9
     - 585.6
     - 75.18
     - 111.89
     - 1.49
   * - ``u_count_sum.changed_q``
     - 3
     - 171.6
     - 186.0
     - 34.33
     - 39.93
     - 1.16
   * - ``u_count_sum.entry_last_q``
     - 3
     - 114.7
     - 127.5
     - 22.94
     - 32.04
     - 1.40
   * - ``u_count_sum.iteration_changed``
     - 6
     - 67.6
     - 78.5
     - 13.52
     - 17.09
     - 1.26

The sample is every other cell-to-cell signal net of the top whose half
perimeter lies within that of these nets (11.4 to 375.9 um), 6,564 nets.
The ratio of extracted to estimated wire is listed below by half perimeter.

.. list-table::
   :header-rows: 1

   * - Band (um)
     - Rehearsal nets
     - Mean
     - Max
     - Sample nets
     - Mean
     - Max
   * - 0 to 25
     - 2
     - 1.11
     - 1.12
     - 2,427
     - 0.97
     - 3.29
   * - 25 to 50
     - 2
     - 1.20
     - 1.27
     - 1,114
     - 1.04
     - 2.13
   * - 50 to 100
     - 1
     - 1.26
     - 1.26
     - 751
     - 1.18
     - 2.59
   * - 100 to 200
     - 2
     - 1.28
     - 1.40
     - 947
     - 1.07
     - 2.69
   * - 200 to 400
     - 1
     - 1.49
     - 1.49
     - 1,325
     - 0.97
     - 2.63
   * - All
     - 8
     - 1.24
     - 1.49
     - 6,564
     - 1.02
     - 3.29

The 0.2 fF/um holds the die on average (median 0.99), but the rehearsal's
nets extract 11 to 49% above it, in the upper fifth of the sample (18.7%
of the sample is over 1.25, 5.9% over 1.49). Per routed um they carry
0.208 fF against 0.184 fF for the sample, and ``net4313`` is routed 1.53
times its Manhattan tree. With the pins included the load reads 1.06 to
1.45 times the estimate.

The routed ECO nets in ``build/eco`` are those of the rehearsal on the 1.2
top (the same cells and places as the 1.2 rebuild), since the route of the
1.4 trial stopped at the global route. Its 13 changed nets were routed with
every other net held. The nine that can be measured are listed below, with
the flow's own extraction at the slow corner of that layout. The Manhattan
length is that of the shortest spanning tree of the pin centres.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Manhattan (um)
     - Routed (um)
     - Routed / Manhattan
     - Extracted / estimate
   * - ``_05330_``
     - 2
     - 22.6
     - 23.0
     - 1.01
     - 0.98
   * - ``eco_count_status_n1``
     - 2
     - 13.8
     - 12.8
     - 0.92
     - 1.17
   * - ``eco_count_status_n2``
     - 2
     - 7.3
     - 5.6
     - 0.77
     - 0.79
   * - ``eco_count_status_n3``
     - 2
     - 20.3
     - 19.6
     - 0.97
     - 1.37
   * - ``eco_count_status_n4``
     - 2
     - 235.1
     - 253.4
     - 1.08
     - 1.16
   * - ``net9187``
     - 5
     - 629.1
     - 639.1
     - 1.02
     - 1.10
   * - ``u_count_sum.changed_q``
     - 3
     - 15.4
     - 13.5
     - 0.88
     - 0.76
   * - ``u_count_sum.entry_last_q``
     - 4
     - 42.9
     - 48.1
     - 1.12
     - 1.88
   * - ``u_count_sum.iteration_changed``
     - 5
     - 97.5
     - 104.9
     - 1.08
     - 1.27

The ECO routes beside held wires ran at most 1.12 times their Manhattan
length, and the ordinary nets of the 1.4 top of 25 um or more at 1.02 on
average and 1.18 at the 95th percentile (3.4% over 1.25). For length, the
data agree with Manhattan plus a quarter. Short nets read below 1 because a
route ends at the pin's access point rather than its centre. For
capacitance the quarter covers the mean of the rehearsal's nets on 1.4
(1.24) but not their worst (1.49, 1.40), and the metal-only planner does
not apply it at all.

4. Spare reach
--------------

``make spare-reach`` runs ``scripts/spare_list.py`` with ``--farthest``,
which measures as ``make spare-lists`` does (a register's lower left
corner to the centre of its nearest cluster) and names the spare group by
the rules of the global placement stage, with the C1 test on the final
place. The ten registers farthest from a cluster are listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Distance (um)
     - Place (um)
     - Spare group
     - Nearest cluster
   * - ``u_reset_sync.stage_1``
     - 605.8
     - 845.5, 179.5
     - none (reset synchronizer)
     - ``spare_bank_3_0``
   * - ``u_bank_3.write_select_n``
     - 600.7
     - 835.8, 176.8
     - ``bank_3``
     - ``spare_bank_3_0``
   * - ``u_reset_sync.stage_2``
     - 597.9
     - 837.2, 182.2
     - none (reset synchronizer)
     - ``spare_bank_3_0``
   * - ``u_bank_7.write_select_n``
     - 472.3
     - 2145.4, 152.3
     - ``bank_7``
     - ``spare_bank_7_0``
   * - ``u_write_crossbar.out_data[244]``
     - 464.9
     - 1486.3, 1604.8
     - none (write crossbar)
     - ``spare_stream_out_0_0``
   * - ``u_stream_out.config_flag``
     - 456.8
     - 1313.3, 1335.5
     - ``stream_out``
     - ``spare_stream_out_0_0``
   * - ``u_write_crossbar.out_data[219]``
     - 455.9
     - 2364.4, 2108.0
     - none (write crossbar)
     - ``spare_bank_4_0``
   * - ``u_write_crossbar.out_data[195]``
     - 449.6
     - 2366.2, 2094.4
     - none (write crossbar)
     - ``spare_bank_4_0``
   * - ``u_read_crossbar.out_data[32]``
     - 432.0
     - 77.3, 2110.7
     - none (read crossbar)
     - ``spare_bank_1_0``
   * - ``u_bank_0.port_write_address[6]``
     - 429.5
     - 77.3, 2108.0
     - ``bank_0``
     - ``spare_bank_1_0``

The reset synchronizer's two stages by the ``rst_n`` pin on the south edge
come first and third, and between them stands bank 3's
``write_select_n``, which sits beside them and not beside its bank. Bank
7's ``write_select_n`` is also by the south edge. The crossbar registers
off C1 belong to no spare group (DR-40 keeps them in the spine) and reach
their nearest cluster at 430 to 465 um.

5. Commands
-----------

The sign-off parasitics of the 1.4 DEF are named with ``SIGNOFF_TOP_OUT``
and ``ESTIMATE_SIGNOFF``, since the seeded folder held another layout.

.. code-block:: text

   make sram-slew CHECK_THREADS=4 SIGNOFF_TOP_OUT=build/signoff/cla_top_1_4
   make spare-room
   make spare-room CHECK_TOP_DEF=build/release_1_2/build/cla_top/final.def \
        SPARE_ROOM_PLAN=build/release_1_2/build/cla_top/spares_plan.json \
        SPARE_ROOM_PINS= SPARE_ROOM_OUT=build/checks/spare_room_1_2
   make wire-estimate ESTIMATE_SIGNOFF=build/signoff/cla_top_1_4
   make spare-reach

6. Failed, not measured or not decided
--------------------------------------

- ``make sram-slew`` fails on the 1.4 top at every corner on the clock
  pins, so ``make checks`` and ``make signoff`` will fail on it until the
  clock pins are driven faster.
- The seeded ``build/signoff/cla_top`` is a sign-off run of an earlier
  layout, not of the 1.4 DEF. The 1.4 parasitics came from a run of the
  layout groups only.
- The routed length of the nets that the 1.4 trial freed (up to 201 um
  longer) was not measured, because those routes are not kept in
  ``build/eco``. The nine new nets of the 1.4 plan were never routed, so
  their extracted capacitance is unknown.
- The ECO routes measured are those of 1.2, and their capacitance is the
  flow's own extraction, which run top_17 found 1.2% above the sign-off's.
- The room figure counts blocked track length. It does not model via
  access to a pin, and it fails the 1.2 top, where the rehearsal routed,
  on six clusters that the rehearsal did not use. Its walled pins are
  instance names of the 1.4 layout and must be given again for another one.
- The spare groups of ``make spare-reach`` repeat the patterns of
  ``flow/top/global_place.tcl`` and take C1 at the final place.
- No flow change was tried for the clock pins, the spare room or the
  planner's wire figure.

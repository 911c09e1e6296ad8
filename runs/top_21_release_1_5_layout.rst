..
   ============================================================================
   top_21_release_1_5_layout.rst
   The 1.5 top: clock pin drivers, spare room and last fixes
   ============================================================================

Top 21: the routed top of release 1.5
=====================================

The 1.5 top joins three changes at the netlist, pins, pin order and
outline of 1.4: the SRAM clock pin drivers (Ribes-CLA top floorplan,
section 15), the spare clusters with room, reach and drivers sized for
likely reads (run top_20), and a last fix stage on the routed database.
The layout was built from commit 73726cf in the project build, and a
partial sign-off run (``--only slack,electrical``) judged it before the
release run. That release run failed LVS on one probe cell (section 5),
and the layout of the release commit f4f91d8 differs from it only by that
cell and the nets around it. The partition is that of 1.2 to 1.4 byte for byte
(``make frozen-1.4``).

1. Clock pin drivers
--------------------

Each ``clk0`` and ``clk1`` pin is driven by a ``clkinv_8`` at the macro's
edge, 4.1 to 7.2 um from the pin, fed by its first stage. The balance stage
chose ``clkinv_4`` as the ``clk1`` first stage of seven banks and
``clkinv_8`` for ``u_bank_5``, whose fast margin was 0.135 ns with the
faster cell. No delay cell was needed. ``make sram-slew`` on the sign-off
parasitics of the partial run reads the clock pins within their bounds:

.. code-block:: text

   PASS func ss_100C_1v60: worst SRAM clock pin slew 0.045 ns at u_bank_4.u_sram.u_macro/clk1, 0 of 16 pins over the limit of 0.06 ns
   PASS func tt_025C_1v80: worst SRAM clock pin slew 0.030 ns at u_bank_4.u_sram.u_macro/clk1, 0 of 16 pins over the limit of 0.04 ns
   PASS func ff_n40C_1v95: worst SRAM clock pin slew 0.025 ns at u_bank_4.u_sram.u_macro/clk1, 0 of 16 pins over the limit of 0.04 ns

The flow's clock figures on extracted wires are compared with 1.4 below.

.. list-table::
   :header-rows: 1

   * - Figure (flow, ECO stage)
     - 1.4
     - 1.5
   * - Spread across both levels at ss
     - 0.384 ns
     - 0.409 ns
   * - Read-register margin, worst bank, ff
     - 0.128 ns
     - 0.113 ns
   * - Read-register margin, worst bank, ss
     - 0.414 ns
     - 0.366 ns
   * - ``clk1`` first stage
     - ``clkbuf_4`` alone
     - ``clkinv_4`` (7), ``clkinv_8`` (1), then ``clkinv_8``

The first build with a margin aim of 0.10 ns took ``clkinv_8`` everywhere
and left 0.101 to 0.107 ns at ff, 1 to 7 ps above the floor, so the aim was
raised to 0.11 ns (floorplan, section 15.2).

2. Last fixes
-------------

After the ECO stage, sign-off read four pins at 0.501 to 0.505 ns of slew
where the flow read under 0.45 ns, and hold at 0.096 ns at
``u_stream_out.m_axis_tvalid`` (an end fed by ``m_axis_tready``), which the
flow read at 0.121 ns. The new fix stage (``flow/top/fix.tcl``) holds every
net to 0.44 ns and the scan nets into spare flip-flops to 0.40 ns, sizing a
driver up where it can grow and otherwise splitting the net with one
``buf_8``, in up to three routed rounds, and puts a delay cell ahead of
each input-port end under 0.13 ns of hold. On the 1.5 top it sized 73
drivers, added 11 buffers and 2 delay cells, and mended 64, 15 and 5 nets
in its three rounds.

Three versions were tried before this one:

- A buffer at the centre of a net's farther loads, for every net: the
  driver kept its whole wire, and the new buffers' inputs read up to
  0.716 ns.
- A bound of 0.42 ns on every net: 447 nets mended, hold fell to 0.106 ns
  in the flow, and a new buffer input read 0.644 ns.
- Spare flip-flops left out of the buffered loads: the scan net into
  ``spare_cover_11_0_sdfrtp_1_0`` kept its far load on the driver and read
  0.5435 ns at sign-off, since spares carry dont_touch. The stage now lifts
  the spare's dont_touch for that one connection.

The partial sign-off of the last version passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 126 s
   figures: period_ns=12 setup_slack_ns=0.5244 hold_slack_ns=0.10403

3. Cells and area
-----------------

``make cell-origin`` gives the top's cells by origin beside the 1.4 rebuild;
the rows that changed are listed below.

.. list-table::
   :header-rows: 1

   * - Origin
     - 1.4 cells
     - 1.4 um2
     - 1.5 cells
     - 1.5 um2
   * - Slew and load repair buffers
     - 4,158
     - 46,719
     - 4,362
     - 48,858
   * - Synthesized gates
     - 4,517
     - 37,304
     - 4,516
     - 37,898
   * - Synthesized flops
     - 3,336
     - 94,454
     - 3,284
     - 93,118
   * - Drivers sized for likely reads
     - 0
     - 0
     - 53
     - 1,522
   * - Buffers at likely reads
     - 0
     - 0
     - 6
     - 81
   * - SRAM clock pin drivers
     - 0
     - 0
     - 32
     - 468
   * - Hold buffers
     - 357
     - 1,570
     - 418
     - 1,901
   * - Last fix buffers
     - 0
     - 0
     - 13
     - 183
   * - Placed cells
     - 14,621
     - 215,617
     - 14,927
     - 219,424
   * - Cell area with diodes
     -
     - 222,356
     - 
     - 226,233

The estimate before the layout was about 1,100 um2: 468 um2 of clock pin
drivers, 520 um2 for the sized drivers and the lower density (run top_20)
and about 100 um2 of fixes. The layout came out 3,877 um2 over 1.4, and
most of the difference is 204 more slew repair buffers (2,139 um2) with the
cells about the clusters held apart, and the fix stage's upsizing, which
counts under the synthesized gates (594 um2). The 1.5 cap of 225,000 um2 is
therefore missed by 1,233 um2 and listed in ``signoff/pending``. No area
recovery was tried on the 1.5 top.

4. Spares and room
------------------

The reach is 369.6 um (``make spare-lists``), and all 53 named nets are
readable (``make readable-nets``). ``make spare-room`` reads the count
control clusters at 16 to 27% of their tracks, against 70 to 76% for the
two over the cap on 1.4, but four clusters stand over the cap of 66%:

.. code-block:: text

   FAIL spare room: 4 of 28 clusters over 66 %, busiest spare_cover_13_0 at 74.8 % (spare_config_0_0, spare_count_sum_0_0, spare_cover_13_0, spare_cover_8_0)

``spare_cover_8_0`` and ``spare_cover_13_0`` stand in the port channel C1,
``spare_config_0_0`` and ``spare_count_sum_0_0`` beside the spine. The room
report is not part of ``make signoff``.

5. A probe cell
---------------

The first release run of 1.5 (commit 73726cf) passed every check of the top
but LVS, which found one short:

.. code-block:: text

   FAIL  lvs          10 of 11 items passed, 1296 s
           fail shorts: 1 shorts: net2271 [_05384_/B1 (615.48, 1285.20)] with the inside of load_slew2271 (a_361_47#) [(158.24, 1263.44)]

``load_slew2271`` was a ``probe_p_8`` that the ECO stage's slew repair had
chosen as a buffer. The probe cells carry a pad inside the cell, and the
layout stages did not bar them as synthesis does. The fix stage now bars
the probe and low-power cells and replaces any probe cell in the layout by
the plain buffer of the same drive, whose nets it routes again (one on the
1.5 top). The layout of commit f4f91d8 then reads 14,925 placed cells and
226,221 um2, and the partial sign-off passed again:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed, 130 s
   figures: period_ns=12 setup_slack_ns=0.52387 hold_slack_ns=0.10478

The ECO stage's own repair can still choose a probe cell, which the fix
stage then replaces.

6. Open
-------

- Cell area 226,221 um2 (226,233 um2 at 73726cf) against the 1.5 cap of
  225,000 um2.
- Four clusters over the room cap.
- The last fix stage works on this stage's extraction, which reads some
  long nets up to 17% below sign-off; its bounds carry that spread.

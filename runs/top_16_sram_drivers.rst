..
   ============================================================================
   top_16_sram_drivers.rst
   Drivers at every switching SRAM input pin, three builds of the 1.2 top
   ============================================================================

Top 16: SRAM pin drivers
========================

Release 1.1 left every address, data and select pin of the banks far
beyond the macro's tables: 0.358 ns at ss and 0.219 ns at tt at worst
(run signoff_04, ``make sram-slew``). The 1.2 top puts a driver at each
of the 416 switching pins (Ribes-CLA top floorplan, section 12) and holds
them to 0.04 ns at tt and ff and 0.06 ns at ss. The partition, the pins and
the outline stay as in 1.1. Each build below was laid out from synthesis
on and judged by a timing-only sign-off run (``signoff run
signoff/cla_top.toml --only timing``) and ``make sram-slew`` on its
parasitics.

Build A: one buf_8 a pin (commit 78417eb)
-----------------------------------------

One ``buf_8`` on the free site nearest each pin, fixed, dont_touch.

- Sign-off timing passed: setup +0.282 ns, hold +0.136 ns.
- ``make sram-slew`` failed at ss and tt::

      FAIL func ss_100C_1v60: worst SRAM input slew 0.069 ns at u_bank_4.u_sram.u_macro/din0[29], 413 pins over the limit of 0.06 ns
      FAIL func tt_025C_1v80: worst SRAM input slew 0.043 ns at u_bank_4.u_sram.u_macro/din0[29], 78 pins over the limit of 0.04 ns
      PASS func ff_n40C_1v95: worst SRAM input slew 0.032 ns at u_bank_4.u_sram.u_macro/din0[29], 0 pins over the limit of 0.04 ns

- Cause: at ``din0[29]`` of bank 4 the ``buf_8`` gave 0.052 ns at its
  output into 9.0 fF (6.9 fF pin, 2.1 fF wire, 24.8 ohm), and the pin read
  0.069 ns, 4/3 of it. The macro's Liberty counts slew from 10% to 90% and
  the cells' from 20% to 80%, and the timer converts; the wire itself adds
  nothing. The target calculation of 1.2 had read the cells' tables
  without that factor.
- The sign-off's ``frozen`` check against 1.1 stopped: its netlist reader
  failed on ``\sram_drv_u_bank_0_addr0_0``, a net named like its buffer.

Build B: bufinv_8 and clkinv_8 (commit b5ac1fb)
-----------------------------------------------

A ``clkinv_8`` at each pin, fed by a ``bufinv_8`` beside it (floorplan,
section 12.2), nets named ``sram_mid_*`` and ``sram_pin_*``.

- Sign-off timing passed: setup +0.359 ns, hold +0.131 ns.
- ``make sram-slew`` passed: worst 0.044 ns at ss, 0.028 ns at tt,
  0.021 ns at ff.
- The project's checks passed: flat timing +0.557 / +0.131 ns, skew
  0.450 ns, read register margin 0.080 ns beyond DR-12 at ff, 5 edges of
  read latency for every bank.
- ``make spare-lists``: reach 596.2 um over all registers; over the eleven
  count control registers 269.7 um (33.9 um in 1.1), since
  ``iteration_changed`` moved in the incremental placement to 135 um and
  more from every count control cluster, and ``valid_q`` into C1. The
  count-path trial's ECO stage then failed (run eco_06).

Build C: count control registers held (commit 6c589ff)
------------------------------------------------------

The eleven count control registers stay FIRM through the incremental
placement, where the first placement had put them and their clusters
(floorplan, section 11.2).

- Sign-off timing passed: setup +0.327 ns, hold +0.131 ns.
- ``make sram-slew`` passed::

      PASS func ss_100C_1v60: worst SRAM input slew 0.044 ns at u_bank_2.u_sram.u_macro/din0[1], 0 pins over the limit of 0.06 ns
      PASS func tt_025C_1v80: worst SRAM input slew 0.028 ns at u_bank_0.u_sram.u_macro/din0[15], 0 pins over the limit of 0.04 ns
      PASS func ff_n40C_1v95: worst SRAM input slew 0.022 ns at u_bank_2.u_sram.u_macro/din0[1], 0 pins over the limit of 0.04 ns

- Spares: 28 clusters, 448 spares and ties; reach 598.0 um over all
  registers (``u_reset_sync.stage_2``), 21.3 um over the count control
  registers. The count-path trial's ECO stage passed (run eco_06).

Build C is the 1.2 top. A comment-only change to the constraints (commit
f1f081f) laid it out again with the same figures, and the release run's
DRC then found one router contact merged with a cell's own (ct.1_b), which
the ECO stage of commit d8ceb92 routes again (run signoff_05). Its whole
sign-off is the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff_04)
     - A
     - B
     - C
   * - Worst SRAM input slew, ss / tt / ff (ns)
     - 0.358 / 0.219 / 0.157
     - 0.069 / 0.043 / 0.032
     - 0.044 / 0.028 / 0.021
     - 0.044 / 0.028 / 0.022
   * - Pins over the limit, ss / tt / ff
     - 416 / 416 / 416
     - 413 / 78 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Sign-off setup / hold (ns)
     - +0.346 / +0.133
     - +0.282 / +0.136
     - +0.359 / +0.131
     - +0.327 / +0.131
   * - Spare reach, all / count control (um)
     - 482.9 / 33.9
     - not measured
     - 596.2 / 269.7
     - 598.0 / 21.3

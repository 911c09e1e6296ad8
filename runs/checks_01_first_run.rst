..
   ============================================================================
   checks_01_first_run.rst
   First project checks on the routed levels
   ============================================================================

Checks 01: first run on the routed levels
=========================================

The five checks of ``make checks`` ran on the routed top and partition
listed below. The partition's parasitics are those of its finished sign-off
run, whose DEF is identical to the one listed. The top had no finished
sign-off run with parasitics, so the checks extracted it with OpenROAD and
the kit's maximum and minimum RC rules.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist and DEF
     - Parasitics
   * - ``cla_top``
     - ``build/cla_top/final.v`` and ``final.def``, 2026-12-25 22:14
     - own extraction, ``rules.openrcx.sky130A.max.calibre`` and ``min``
   * - ``cla_partition``
     - ``build/cla_partition/final.v`` and ``final.def``, 2026-12-25 20:37
     - sign-off extraction, ``build/signoff/cla_partition/parasitics``

1. Results
==========

Flat timing, read latency and the scan shift pass. Insertion delay passes,
while the skew across both levels and the clocking of the read registers
fail. The reset simulation fails on two outputs. The results are listed
below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``flat-timing``
     - PASS
     - setup 0.971 ns (func, ss), hold 0.039 ns (ff), TNS 0, shift bus
       setup 4.813 ns and hold 0.747 ns at worst
   * - ``insertion-delay``, insertion
     - PASS
     - partitions 4.59 to 4.70 ns, top flops 4.76 to 5.13 ns, SRAM pins
       5.08 to 5.53 ns (at most 6.0)
   * - ``insertion-delay``, skew
     - FAIL
     - 0.936 ns over 10,116 clock pins (at most 0.7)
   * - ``insertion-delay``, read registers
     - FAIL
     - banks 0, 1, 4 and 5 at ss and banks 0 to 6 at ff, worst -0.149 ns
   * - ``read-latency``
     - PASS
     - 5 edges for every bank and all 20 partition words
   * - ``scan-shift``
     - PASS
     - 4 chains of 2,525 flops (833 top, 423 in each partition), 3 patterns
   * - ``reset-sim``
     - FAIL
     - ``m_axis_tlast`` and ``m_axis_tuser`` unknown after reset

The worst flat setup path runs from the lockup latch of chain 3 in
``u_partition_3`` to ``scan_out[3]``, and the worst hold path from
``u_bank_0.port_read_address[1]`` to ``addr1[1]`` of its macro at the fast
corner. The checks took 4 minutes on 4 threads.

2. Skew
=======

The partition leaves arrive 4.59 to 4.70 ns after the top ``clk`` pin, and
the top's taps were aimed at 5.0 ns with the partition trees counted from
their Liberty view. The SRAM clk1 pins, aimed after their read registers,
reach 5.53 ns (bank 7), so the spread is 0.936 ns. The partition pins are
reached at 3.35 to 3.37 ns and their trees take 1.33 ns.

::

   PASS ss_100C_1v60 insertion u_partition_3: 1692 pins, min 4.592, max 4.680, mean 4.632 ns (at most 6.0)
   PASS ss_100C_1v60 insertion SRAM clock pins: 16 pins, min 5.078, max 5.529, mean 5.277 ns (at most 6.0)
   FAIL ss_100C_1v60 skew across both levels: 0.936 ns over 10116 pins, 4.592 to 5.529 ns (at most 0.7)

3. Read registers
=================

The late clock of each read register plus its hold time must be at most
the early clk1 of its bank less 0.05 ns. The late and early derates apply
to the whole of both clock paths, including the first 4.7 ns of tree that
they share, so the check carries about 0.45 ns of pessimism at the slow
corner. With that shared part credited, every bank has 0.30 to 0.60 ns at
the slow corner and 0.05 to 0.17 ns at the fast one.

::

   FAIL ss_100C_1v60 bank 4 read registers: clock 4.998 + hold -0.161 <= clk1 4.738 - 0.05 ns, margin -0.149 ns at u_bank_4.read_data[28]$_DFFE_PP_ (0.298 ns with the shared tree credited)
   FAIL ff_n40C_1v95 bank 4 read registers: clock 1.911 + hold -0.038 <= clk1 1.803 - 0.05 ns, margin -0.120 ns at u_bank_4.read_data[28]$_DFFE_PP_ (0.051 ns with the shared tree credited)

Without the credit, each clk1 pin must reach its bank about 0.15 ns later
than now, which adds to the skew above.

4. Reset
========

From an unknown start and a reset of 4 edges, ``s_axis_tready`` and
``m_axis_tvalid`` are low in reset and known at every edge after it.
``m_axis_tlast`` and ``m_axis_tuser`` stay unknown for all 44 samples. The
output register of ``cla_stream_out`` loads them with ``m_axis_tdata`` on
a pop only and has no reset. The same bench on the RTL shows the same, so
the two bits need a reset in the RTL.

5. Failures on bad inputs
=========================

Each simulation was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scan-shift``
     - Partition copy with ``SCE`` of ``g_column[77].u_column.center`` tied
       low
     - FAIL, chain 2: 3,772 of 7,575 bits differ, first at edge 2,526
   * - ``reset-sim``
     - ``RESET_ARGS=+reset_edges=0``, no reset at all
     - FAIL, all four outputs unknown at all 40 samples

A missing netlist, DEF or parasitics file fails every check with its name.

6. Not checked
==============

The top's parasitics come from the checks' own extraction, not from a
sign-off run. Flat timing covers only the slow and fast corners. The scan
shift runs with zero-delay cells, so it shows the stitching and the enables,
not the shift timing.

..
   ============================================================================
   partition_05_signoff_timing.rst
   First sign-off timing of the routed partition
   ============================================================================

Partition 05: sign-off timing
=============================

The timing group of the sign-off (parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions) was run on ``final.def`` of the
routed partition, in modes ``func`` and ``shift`` at the three corners. The
first run met setup and hold everywhere and failed three items, listed
below.

::

   fail slew/func/ss_100C_1v60: 69 pins over; worst u_result_gate.u_cell_copy5/SCE 1.915 ns (at most 1.5)
   fail port_buffers: 94 ports meet logic with no buffer or pad between: count_changed, count_valid, ...
   fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 8] ns against the mean clock arrival ...)

The port buffers were missing because the placement stage never put a
buffer at the ports, so outputs came straight from their registers and
some inputs went straight to them. The placement stage now runs
``buffer_ports`` first (134 input and 84 output buffers), which cost the
scan output paths about 0.2 ns of their slack.

The slew failure sits on the scan enable's nets. The enable is held by
case analysis in both modes, and the layout tool's timer gives such nets no
wire and no slew, so the repairs left one buffer driving 69 loads across
the partition, the copied clock gates among them. Each repair of slew and
load (``flow/scripts/repair_limits.tcl``) now lifts the case analysis on
``scan_en`` for the repair and sets it again after.

The sdc items failed because the configuration stated no port budgets.
``signoff/cla_partition.toml`` now gives ``[[timing.port]]`` entries equal
to the budgets that the constraints derive: 8.0 ns into the south inputs,
9.65 ns out of the south and shift bus outputs, 3.0 ns into the shift bus
inputs and the scan inputs (10.0 ns in mode ``shift``), 4.0 ns out of the
scan outputs (10.0 ns in ``shift``), a ``sky130_fd_sc_hd__buf_4`` driver
and 10 fF of load. No constraint changed.

The runs compare as follows, with the worst slack over both modes and the
three corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Failing items
   * - First
     - 0.682
     - 0.103
     - slew (2), port_buffers, sdc (8)
   * - Port buffers and budgets
     - 0.442
     - 0.095
     - slew (2)
   * - Scan enable repaired
     - 0.464
     - 0.099
     - none
   * - With the npc.2 padding of run 06
     - 0.451
     - 0.095
     - none
   * - Leaves aimed at 150 ps of slew (run 03)
     - 0.420
     - 0.101
     - none

Setup binds at the slow corner on the lockup latch to ``scan_out`` paths,
and hold at the fast corner on ``op_word`` into its input register. The
clocks group gives a mean arrival of 1.485 ns at the slow corner, 84 ps of
skew, 39 ps of port skew (at most 300 ps) and 111 ps of clock slew at the
typical corner (at most 150 ps). The flow's own extracted figures (0.296 ns
and 0.083 ns) lie on the pessimistic side of these. The timing group takes
about 2 minutes on 4 cores.

..
   ============================================================================
   top_05_signoff_layout.rst
   Sign-off layout of the routed top
   ============================================================================

Top 05: sign-off layout
=======================

The layout group (placement, macros, grid, routing, antenna, power, ir) was
run on ``final.def`` of the routed top, with the partitions and SRAMs as
macros. The first run passed every check but one.

::

   fail nets: 4 nets break an antenna rule: net12338 on met3 at u_partition_0/op_word[0]
        (ratio 1131.23, at most 400.00), net12394 on met3 at u_partition_2/op_word[3]
        (ratio 1234.70, at most 400.00), net12524 on met3 at u_partition_0/op_evaluate
        (ratio 857.69, at most 400.00) and 1 more

The router's own antenna check had passed these nets. The route stage now
puts a diode beside every partition input on a long net (run 03), and the
second run passed every check, as did the run on the final layout with the
read registers' own clock trees. Its figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, macros aside
     - 20,035 (224,164 um2)
   * - Utilization, cells, taps and macros over the core
     - 47.5%
   * - Signal wire and vias
     - 2,459 mm, 181,229 vias
   * - Router violations
     - 0
   * - Power at ``ss_100C_1v60`` on the bench's workload
     - 131.3 mW, of which 97.8 mW in the macros and 14.5 mW in the clock
   * - Static IR drop
     - 0.198% (3.16 mV)

The runs compare as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Antenna violations
     - Failing checks
   * - First
     - 4
     - antenna
   * - Partition input diodes (kept)
     - 0
     - none

Antennas into the SRAM inputs are not checked, since the macro's LEF gives
no gate area, and the SRAMs' power is only the 6 mW that the configuration
states for each. Each partition counts with the 3.195 mW of its own run.
The IR drop is taken with ideal supplies at the met5 strap ends of the
west and east margins. The group takes about 5 minutes on 4 cores.

..
   ============================================================================
   top_06_signoff_logic.rst
   Sign-off logic checks of the routed top
   ============================================================================

Top 06: sign-off logic
======================

The logic group (size, equiv, rtl, structure, crossings, frozen) compares
the netlist of ``final.def`` with the synthesized netlist and with the RTL,
with ``scan_en`` held at 0 and the scan ports left out, as the
``[[inserted]]`` entry states. It failed two checks on the same four
points, and passed the rest. On the final layout the two checks read open,
since the pending list now names the four points.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - 7,878 cells, buffers and ties aside (at most 30,000)
   * - equiv
     - 36 of 36 outputs and 3,332 of 3,332 registers, with their clocks and
       resets, proved equal, and 4 of 1,016 partition inputs differ
   * - rtl
     - the same against the RTL
   * - structure
     - no unlisted latch, loop, constant output, unread input or undriven net
   * - crossings
     - ``rst_n`` into the reset synchronizer, as listed
   * - frozen
     - N/A, nothing is frozen

::

   fail macros: 4 of 1016 macro inputs differ from the synthesised netlist:
        u_partition_0/scan_in[0], u_partition_0/scan_in[1], u_partition_0/scan_in[2], u_partition_0/scan_in[3]

The four points are partition 0's scan inputs. In the RTL and the
synthesized netlist they take the ``scan_in`` ports. After the top's
flip-flops are stitched in front of partition 0, each takes the output of
its chain's last top flip-flop. The partition is a black box at this level,
so the check compares its input pins as they are, even with ``scan_en`` at
0, where the partition ignores them. The ``[[inserted]]`` entry names only
the ports. The clock tree, its delay cells, the gate cells of greater
drive, the repair buffers and the diodes all prove equal.

The group was not passed. A 2:1 multiplexer on ``scan_en`` in front of each
of partition 0's scan inputs, giving the ``scan_in`` port when ``scan_en``
is low, would make these pins equal to the netlist before stitching. It was
not added, since the scan chain checks in ``scripts/`` follow only buffers
and inverters between chain elements and would stop at it. The group takes
about a minute.

..
   ============================================================================
   partition_07_signoff_logic.rst
   Sign-off logic checks of the routed partition
   ============================================================================

Partition 07: sign-off logic
============================

The logic group (size, equiv, rtl, structure, crossings, frozen) compares
the netlist of ``final.def`` with the synthesized netlist and with the RTL,
with ``scan_en`` held at 0 and the scan outputs left out, as the
``[[inserted]]`` entry states. It passed on the first run, with the 30
clock gate copies of the tree stage and the port buffers in the netlist.
Its items are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - 12,618 cells, buffers and ties aside (at most 42,000)
   * - equiv
     - 80 of 80 outputs and 1,692 of 1,692 registers proved equal to the synthesized netlist, clocks and resets included
   * - rtl
     - 80 of 80 outputs and 1,667 of 1,692 registers proved, no difference in 64 random runs of 20,000 cycles
   * - structure
     - no unlisted latch, loop, constant output, unread input or undriven net, with the four lockup latches listed
   * - crossings
     - no unlisted crossing in mode ``func``
   * - frozen
     - N/A, nothing is frozen

::

   note: not a full proof: 25 of 5156 compare points rest on 20000 random cycles
         (u_popcount.count[1], u_popcount.count[2], u_popcount.count[3] and 22 more)

The 25 points that rest on random runs are the count tree's registers,
which synthesis restructures. They were the same on the run before the
padding of run 06, and come from synthesis, not from the layout stages.
Mode ``shift`` was not searched for crossings, since it only shifts the
chains, and the chains themselves are not traced by this group. The group
takes about 80 s on 4 cores.

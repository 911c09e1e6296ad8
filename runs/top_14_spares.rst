..
   ============================================================================
   top_14_spares.rst
   Top with spare cells, and the partition tree that the spares deepened
   ============================================================================

Top 14: spare cells at the top
==============================

Release 1.1 adds spare clusters to the top beside each unit of the data
flow and each bank's port registers (Ribes-CLA top floorplan, section 11).
The first build on the new partition closed with a setup slack of -0.382 ns
at the slow corner after the ECO stage. The failing paths ran from the
falling-edge lockup latch of ``u_partition_3`` to ``scan_out[3]``:

.. code-block:: text

    9.567 v u_partition_3/clk (cla_partition)
   12.186 v u_partition_3/scan_out[3] (cla_partition)
   14.559 v scan_out[3] (out)
   14.177   data required time
   -0.382   slack (VIOLATED)

The cause was the partition's own tree. Its latest registers now come about
0.25 ns later (run partition_12), while the balance stage still set the
partition pins to a fixed 3.54 ns, so the partition flip-flops landed at
5.03 to 5.06 ns against 4.78 to 4.82 ns in 1.0. The top's registers that
capture from the partitions were clocked relatively early, and the ECO
rounds then added slew buffers on the long ``scan_out`` wires. The balance
stage now sets each partition pin to the earlier of 3.54 ns and the group
target less the partition's own insertion from its Liberty view, as the
tree stage already did. The pins came to 3.30 to 3.33 ns and the partition
flip-flops to 4.74 to 4.91 ns, and setup after the ECO stage to +0.318 ns.
The windows of Ribes-CLA specification, section 6.3, were derived again
from this tree.

The first spare list gave a reach of 737 um. The crossbar words and the
partitions' count inputs sit in the port channel C1 across the whole die,
while each unit's one cluster stood at the median of its registers on the
spine. Five clusters along C1 brought the reach to 494 um. The first ECO
trial on the count sums then found its nearest spares 320 um from the
changed register, and the weak spare gates drove those wires with a slew
of 2.3 ns (run eco_01). The count sums' input registers and iteration
flags sit by the sequencer, 300 um and more from their entry totals, and
now have a cluster of their own. A third cluster for the sequencer left
two clock gate nets of ``u_sequencer`` at a slew of 0.69 ns after the ECO
stage and was dropped. The final top holds 22 clusters (396 spares and 22
ties, 2.1% of its 20,166 placed cells), with a reach of 483.9 um, and the
flow's ECO stage closed with setup +0.284 ns and hold +0.129 ns and no
limit violation. Its whole sign-off run is part of the rebuild run
signoff_03.

Two pins, ``rst_n`` and ``scan_en``, moved with the new netlist and are now
held where 1.0 placed them (run frozen_01).

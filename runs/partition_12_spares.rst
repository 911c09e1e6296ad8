..
   ============================================================================
   partition_12_spares.rst
   Partition with spare cells, whole sign-off run
   ============================================================================

Partition 12: spare cells and whole sign-off run
================================================

Release 1.1 adds 17 clusters of spare cells to the partition (Ribes-CLA top
floorplan, section 11): 272 spares and 17 tie cells, created in the global
placement stage before the chains are stitched and placed fixed. The first
build clocked every spare flop from the root net. The tree builder's own
report then read 1.53 to 1.63 ns against 1.37 to 1.42 ns in 1.0, with 12
levels against 8:

.. code-block:: text

   1.0   [INFO CTS-0901]  Latency 1368.2 - 1419.5 ps, skew 51.2 ps
   1.1a  [INFO CTS-0901]  Latency 1529.1 - 1628.0 ps, skew 98.9 ps
   1.1c  [INFO CTS-0901]  Latency 1416.4 - 1462.1 ps, skew 45.7 ps

The 24 flops among the columns were the cause. Without any spare flop the
tree came back to 1.41 to 1.45 ns, and with only the ten flops of the south
strip on the root net to 1.38 to 1.41 ns. On the plane registers' gate the
column flops drew its copies apart as well, and on the root net they spread
its sinks over the column area. Clocked through the result registers' gate,
they add 0.04 ns to the builder's latency (1.1c), which was kept. The
latest registers of the partition's tree still come about 0.25 ns later at
the slow corner with the derate than in 1.0, which the top absorbs (run
top_14).

A whole run of ``signoff run signoff/cla_partition.toml --record`` was made
on this layout (commit ec419b1), and every check passed. ``make
spare-lists`` found every spare in its planned place, unsized and fixed, and
a reach of 96.6 um.

.. code-block:: text

   figures: bench_pass_cycles=516 synth_cells=12618 die_area_um2=2.3026e+05
     cell_area_um2=1.2243e+05 power_mw=3.3385 setup_slack_ns=0.40674
     hold_slack_ns=0.090842
   SIGNOFF PASS cla_partition: 28 passed

The figures against release 1.0 (run signoff_02) are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, ss
     - +0.420 ns
     - +0.407 ns
   * - Hold, ff
     - +0.101 ns
     - +0.091 ns
   * - Mean clock arrival at the port registers, ss
     - 1.48 ns
     - 1.53 ns
   * - Clock slew
     - 111 ps
     - 114 ps
   * - Cell area
     - 120,089 um2
     - 122,430 um2
   * - Utilization
     - 56.1%
     - 57.2%
   * - Power
     - 3.19 mW
     - 3.34 mW
   * - IR drop
     - 0.006%
     - 0.007%
   * - Placed cells without spares, and spares
     - 13,861 and 0
     - 13,929 and 289
   * - Scan chains
     - 4 x 423
     - 4 x 431 or 432

``make spare-lists`` was seen to fail on a plan with one spare moved by one
site and one master changed.

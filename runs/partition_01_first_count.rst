..
   ============================================================================
   partition_01_first_count.rst
   First synthesis count and the choice of COLUMNS
   ============================================================================

Partition 01: first synthesis count
===================================

The partition was synthesized at the slow corner (``ss_100C_1v60``) with the
flow's options (registers kept, same polarity, clock gates kept) at each
allowed size, from copies of ``cla_pkg`` with another ``COLUMNS``. The scan
area is what the swap to scan flip-flops adds after the floorplan.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - Cells
     - Registers
     - Area (um2)
     - With scan (um2)
     - Die (um)
     - Placed cells
   * - 96
     - 7,845
     - 1,100
     - 62,022
     - 68,879
     - 467.36 x 312.80
     - 8,097
   * - 128
     - 10,060
     - 1,398
     - 80,734
     - 89,455
     - 530.84 x 353.60
     - 10,420
   * - 160
     - 12,618
     - 1,696
     - 99,736
     - 110,321
     - 587.88 x 391.68
     - 13,307

The planned size is 66,000 placed cells for four partitions and a top of
about 10,000. At 128 columns that gives about 51,700, and at 160 about
63,200, so ``COLUMNS`` is set to 160. The planned partition of 14,000 cells
is then within 5% of the 13,307 placed, so the planned size stands. The image
is 640 columns wide, a camera line is 20 beats, and a strip holds up to 170
rows, with 513 cycles a pass.

The tap cells (2,911 at 160) are not counted as placed cells.

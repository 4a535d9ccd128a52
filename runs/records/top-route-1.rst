First routes of the top
=======================

The top was taken through the clock tree and to global routing against the views of the routed
partition. Global routing failed twice before it reached the detailed router.

First attempt
-------------

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The router found 23% of the die over capacity, up to 406% at the drop pins of u_line3, and 2,672
nets that had to cross the line x = 2829.6 um with 2,072 tracks to cross it on. Two causes
showed in the congestion report. Repair had put buffers on the drop buses, whose top
pins lie on the partitions' own pins at the south edge. With no rows under the partitions the
buffers went to the strip above them, and 330 drop nets ran from the die edge up to the strip
and back down into a partition whose abstract blocks Metal1 to Metal5. The drop nets are now
kept from any change, and the partition's own input buffer is their first cell.

Every east-west wire of the top crosses the strip of 654 um above the partitions, where only
Metal3 and Metal5 run in that direction. The partition's layer adjustments (0.5 on Metal3 and
0.15 on Metal5) left 2,072 tracks for 2,672 nets at the crossing west of u_line2. The top now
keeps 95% of the tracks of both layers.

Second attempt
--------------

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Now 11% of the die was over capacity, up to 137% at (3484.8, 2088.0) um, with 275 gcell edges
short of tracks by 0.6 tracks on average. The remaining overflow lies west of u_line2's north corridor (x 2800 to 2900 um) and beside the
keep-out. Lower adjustments on every layer changed it by less than 5%. The placement density of
the top was lowered from 0.80 to 0.65, and the overflow is handed to the detailed router, whose
result sign-off judges.

.. list-table::
   :header-rows: 1

   * - global route of the top
     - crowded share of the die
     - worst gcell
     - gcell edges short
   * - first attempt
     - 23%
     - 406%
     - 91,280
   * - second attempt
     - 11%
     - 137%
     - 275

Hold at the partitions' drop inputs
-----------------------------------

After the clock tree, hold repair left 164 endpoints, the drop bus pins of the four partitions,
by up to 1.42 ns at the fast corner and 3.0 ns at the slow one:

.. code-block:: text

   u_line3/drop_data[21] (vcatrx_line)     1.45    0.04   -1.42 (VIOLATED)

The top has no register on line_clk, so its drop bus budget counts from the clock port, while
the partition's clock arrives after about 1 ns of the top's tree and its own. The drop nets run
straight from the pins into the partitions and cannot be padded at the top. The drop budget must
either count from the partitions' clock pins at the top, or the partition must take a minimum
input delay that allows for the top's clock tree, so that it pads its own drop inputs.

Top routed in a taller strip
============================

With the placement density back at 0.80 the top still did not route. The global router found
9% of the die over capacity, up to 145% at (2649.6, 1843.2) um, and the first pass of the
detailed router ended so:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 137456.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing     1510      0   5192      0   4813      0   8651
   Short             2830      0  38671      0   8973      0  66439

Nearly all of them were shorts on Metal3 and Metal5, the two layers that run east and west. At
the crossing west of u_line2 about 2,700 nets share 654 um of strip height, which is 86% of the
tracks of both layers. Neither layer adjustments nor a lower density changed that share, since
the partitions' abstracts close Metal1 to Metal5 over the whole partition row.

The die was made 4% taller (an aspect of 0.52 in place of 0.50), which is still about twice as
wide as tall and inside the floorplan check's window of 5%. The strip grew from 654 um to 752 um.
The detailed router then finished with no violation, and so did the runs after it.

.. list-table::
   :header-rows: 1

   * - top
     - aspect 0.50, density 0.65
     - aspect 0.50, density 0.80
     - aspect 0.52, density 0.80
   * - router violations after the first pass
     - 62,136
     - 137,456
     - routed clean
   * - router violations at the end
     - stopped
     - stopped
     - 0
   * - setup WNS at slow, flow report (ns)
     - not reached
     - not reached
     - +0.902

The top netlist changed between the second and third columns (465,000 um2 of cells in place of
533,000), which also eased the strip. Hold at the 164 drop bus pins of the partitions fails in
every column, by 1.05 ns at the fast corner and 2.46 ns at the slow one. Its cause lies in the
drop bus budget and is given in the record of the first routes of the top.

Second whole sign-off of the partition
======================================

The second whole run was made on the partition with the scan stitching mended and the scan
controls repaired. It took 53 minutes, 50 of them in the DRC deck, and 22 checks passed, among
them structure, crossings, grid, antenna, placement, routing, slack, clocks, LVS and DRC:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 143 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  lvs          10 of 10 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 3179 s
   figures: ... cell_area_um2=6.3099e+05 wire_length_um=3.51e+06 period_ns=9.645 setup_slack_ns=0.70911 hold_slack_ns=0.051347

The crossing check that the lockup latch had failed now passed. One layout fault was new: three
test enable pins of the write clock gates over the slew limit by 15 ps, on the scan mode net that
repair now buffers. It is the subject of the record on the slew of the scan mode net, and the
timing checks of the partition as it now stands pass.

The other failures do not come from the layout. The partition netlist is the one synthesized
before the RTL set STAGE_DEPTH to 1 and registered the SQ fault count, so the comparison with
the RTL fails on 4,198 registers, and the bench fails on that netlist (gatesim), which also keeps
power and IR drop from being judged. Mutation coverage was 80% against 85%, and the run was made
without ``--record``.

.. list-table::
   :header-rows: 1

   * - partition, whole sign-off
     - first run
     - second run
   * - checks passed
     - 19
     - 22
   * - setup WNS (ns)
     - +0.452
     - +0.709
   * - hold WNS (ns)
     - +0.034
     - +0.051
   * - cell area (um2)
     - 620,820
     - 630,990
   * - wire length (um)
     - 3,204,600
     - 3,510,000
   * - DRC, LVS and router faults
     - 0
     - 0

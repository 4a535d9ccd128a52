Whole sign-off of the routed partition
======================================

The first whole sign-off run of the partition was made on the layout that passed the timing
checks (slack and electrical) after the parasitics were matched. It took 45 minutes, of which
the kit's DRC deck took 44.

Every check of the layout passed: placement, grid, antenna, macros, routing, electrical, slack
at every corner and mode, clocks, corners, parasitics, LVS and DRC.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 816 s
   PASS  lvs          10 of 10 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 2662 s
   figures: ... cell_area_um2=6.2082e+05 wire_length_um=3.2046e+06 period_ns=9.645 setup_slack_ns=0.4518 hold_slack_ns=0.034351

Two failures came from the layout flow:

.. code-block:: text

   fail reset/core_rst_n: line_rst_n to u_line_reset.stages[0]: stage 1 of 2 (u_line_reset.stages[0]) must feed
        one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_line_reset.stages[1]
   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0

The scan stitching had ended the line_clk part of a chain on the first stage of the line reset
synchronizer, so the lockup latch into the core_clk part took its data from that stage. The
stitching now ends each clock domain of a chain on a flop that is no synchronizer's first stage,
as it already did for the end of a chain. The lockup latch itself is intended and must be listed
in the configuration.

The other failures lie outside the layout: the testbench (the hdlc test and the workload's SQ
fault alarm, the latter on the synthesized netlist too), the RTL comparison of 262 registers
that synthesis merged, the line FIFO crossings whose names in the configuration no longer match
the RTL, and 13 inputs that the RTL never reads. Power and IR drop were not judged because the
workload fails on the final netlist, and the run record was not written because the run was
made without ``--record``. The density rules of the DRC deck were not checked.

.. list-table::
   :header-rows: 1

   * - partition
     - value
   * - setup WNS, sign-off (ns)
     - +0.452
   * - hold WNS, sign-off (ns)
     - +0.034
   * - cell area (um2)
     - 620,820
   * - wire length (um)
     - 3,204,600
   * - router violations, DRC and LVS errors
     - 0

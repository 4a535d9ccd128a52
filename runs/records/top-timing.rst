Top placed timing
=================

The first placement of the top missed core_clk by 1.13 ns at the slow corner with 5% OCV (TNS
-105.5 ns). The worst paths were logic, not wire:

.. code-block:: text

   u_frame_packer.record_bytes -> u_reg_hub.increment, u_axis_output.queue   32 gates, wire 17%, -1.13 ns
   u_reg_hub.max_frame -> destuffer and packer                               24 to 26 gates, wire 40%
   u_axis_output.queue -> m_axis_tdata                                       10 gates, 3.7 mm, wire 53%
   u_hdlc_destuffer.decode_data -> mid_start                                 30 gates, -0.82 ns

The destuffer gained a compaction stage, the FCS data terms are computed a cycle ahead so that the
loop is only the 32-bit state update, max_frame has a registered copy where it is used, the packer
rotation and the frame counters are registered ahead, and a beat register stands before the
output. The request pipeline (five cycles to the destuffer queue) and the one-cycle carried state
were kept; the output latency, which the specification leaves free, grew by two cycles. Clock
gates on the destuffer queue, output records and beat registers took the top from 33,708 to
24,928 cells.

.. list-table::
   :header-rows: 1

   * - round
     - WNS (ns)
     - TNS (ns)
     - cells
   * - first placement
     - -1.131
     - -105.5
     - 33,708
   * - pipelining
     - -0.455
     - -0.45
     - 32,867
   * - clock gates on queues and records
     - -0.084
     - -0.08
     - 24,780
   * - last round (copies of the packer head flag)
     - -0.458
     - -1.63
     - 24,928

Placed slack moved by up to 0.8 ns between two placements of one netlist (-0.084 and +0.728 ns),
so the placed figure is noisy at this level. After the clock tree and repair the top reached
+1.07 ns in the layout flow. The worst placed path of the last round is the output record queue
to the beat register (17 to 18 gates).

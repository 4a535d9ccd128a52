First routed partition
======================

The partition was taken from detailed placement through the clock tree, repair on global routes,
detailed routing and fill, and its timing was judged with the sign-off timing checks alone
(``slack``, ``electrical`` and ``clocks``). The layout itself was clean: no router violation, no
antenna violation, and every supply shape connected.

Sign-off found four faults:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_write.g_queue[3].g_entry[3].stored_data[29]$_DFF_PP0_/Q 308.6 fF (at most 300)
   fail port_buffers: 286 ports meet logic with no buffer or pad between: cfg_ack, cfg_rdata[0], ...
   fail setup/func/slow_1p08V_125C: -0.14887 ns, u_status.stat_sq_map[40]$_DFF_PP0_/Q to u_status.stat_sq_fault$_DFF_PP0_/D
   fail hold/shift/slow_1p08V_125C: -0.13011 ns, u_capture.write_gray[2]$_DFF_PP0_/Q to u_fifo.u_pointer_sync.meta[2]$_DFF_PP0_/D

Every output was driven straight from its register, and every input went straight to its first
gate, so the ports had no buffer. The worst setup path started at a status register that drove
its output port and five gates over one long net (0.86 ns from clock to Q). Buffers are now put
on every port before the first repair, the scan inputs by hand because the functional
constraints hold them constant and the port buffering skips them.

The hold miss lies on a crossing from line_clk to core_clk. In functional mode it is a false path
for hold, but scan shift times both trees as one clock, and the flow had repaired hold in the
functional mode alone. The clock tree and global route stages now load the shift constraints as
a second mode beside the functional one, at the slow and fast corners, so that hold repair sees
these paths.

The capacitance miss was a net left just under its limit by repair on global routes. Repair on
global routes now keeps 10% of each slew and capacitance limit in hand.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - after the fixes
   * - setup WNS at slow, sign-off (ns)
     - -0.149
     - -0.298
   * - hold WNS in shift, sign-off (ns)
     - -0.130
     - met
   * - ports without a buffer
     - 286
     - 0
   * - pins over their capacitance limit
     - 1
     - 0

The setup path after the fixes is the same status logic. Its cause is the subject of the next
record. The whole sign-off run was not made on this layout.

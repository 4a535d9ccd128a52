Slew of the scan mode net in the partition
==========================================

After the scan controls were given to repair, the timing checks of sign-off still found the
test enable pins of the write clock gates over the slew limit, and by more in the next run:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_write.g_bank[7].u_word_gate.u_cell/SCE 2.522 ns (at most 2.507)
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_write.g_bank[7].u_word_gate.u_cell/SCE 2.806 ns (at most 2.507)

Each of these pins hung with three others on a 1x buffer at the end of the scan_mode tree, whose
wire crosses the partition between the write banks. Global routes foretold a slew well inside
the limit, and the routed wire came out far longer. Repair on global routes now keeps 20% of
each slew and load limit in hand, repairs the limits once more after timing repair, and buffers
every wire longer than 500 um.

.. list-table::
   :header-rows: 1

   * - partition, sign-off
     - 10% in hand
     - 20% in hand, once more after timing
     - and wires of at most 500 um
   * - pins over slew
     - 3
     - 5
     - 0
   * - setup WNS at slow (ns)
     - +0.452
     - passed
     - +0.380
   * - hold WNS (ns)
     - +0.034
     - passed
     - +0.054
   * - setup WNS at slow, flow report (ns)
     - +0.356
     - +0.818
     - +0.355

The last column is the partition as it now stands. Its slack, electrical and clock checks pass
at every corner and in both modes. The whole sign-off run was not repeated on it.

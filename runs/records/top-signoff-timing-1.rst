Timing of the routed top against sign-off
=========================================

Once the top routed clean, each run was judged with the sign-off timing checks alone (slack,
electrical and clocks). Setup passed at every corner in the first run (+0.947 ns at slow), and
the clock checks passed in every run. The faults that remained, and what was done about them:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_line2/scan_mode 3.493 ns (at most 2.493)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst remap10086/Y 311.7 fF (at most 300)
   fail port_buffers: 164 ports meet logic with no buffer or pad between: drop0_c1, drop0_data[0], ...
   fail hold/func/fast_1p32V_m40C: -1.0542 ns (at least 0), drop3_data[21] to u_line3/drop_data[21]

The scan_mode net runs from its port to all four partitions and to the top's clock gates. The
functional constraints hold it constant, and the router's repair leaves such nets unbuffered
unless asked, so both levels now ask for them to be repaired too. Most of the later slew and load
misses lay on nets that timing repair had changed after the last repair of limits, or on long
nets that global routes had foretold too light: the register bus and the resets that run from
the centre to all four partitions, and the read pointer of the output queue. Repair of limits
now runs once more after timing repair, with more of each limit in hand, and buffers every wire
longer than 800 um.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - first clean route
     - scan controls repaired
     - limits repaired again, 20% in hand
     - wires of at most 800 um
     - 35% of load in hand
     - 1.5 ns and 45% of load in hand
   * - setup WNS at slow (ns)
     - +0.947
     - met
     - met
     - met
     - -0.142
     - -0.292
   * - pins over slew
     - 3
     - 12
     - 6
     - 0
     - 0
     - 0
   * - pins over capacitance
     - 1
     - 1
     - 1
     - 5
     - 1
     - 0
   * - drop pins failing hold
     - 164
     - 164
     - 164
     - 164
     - 164
     - 164
   * - ports without a buffer
     - 164
     - 164
     - 164
     - 164
     - 164
     - 164

The setup misses of the last two columns end at one register of the output queue
(u_axis_output.hold_data[99]), once from the read pointer and once from an entry. Both paths
run through 1x cells that drive wires across the queue, with 1.9 to 2.3 ns on a single gate
after routing, where global routes had foretold them met. Repair on global routes with 1.5 ns
in hand in place of 1.0 ns did not close it. The last column is the top as it now stands, and
apart from the drop bus its electrical checks pass.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.29192 ns (at least 0), u_axis_output.g_entry[0].stored[396]$_DFF_P_/Q
        to u_axis_output.hold_data[99]$_DFF_PP0_/D; 1 of 11778 endpoints miss

The drop bus faults need a decision outside the layout. The drop ports lie on the partitions'
pins at the south edge, as the floorplan requires, with no row between them, so the top has no
place for a buffer of its own, and the partition's own input buffer stands right behind its pin.
The hold miss is the drop bus budget described in the record of the first routes of the top.

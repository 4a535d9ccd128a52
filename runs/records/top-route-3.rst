Top on the STAGE_DEPTH 2 partition: drop-bus hold
=================================================

The top was routed twice on partitions of STAGE_DEPTH 2 whose drop inputs are padded for the
top's line_clk tree (``line-route-4``), each time with 6 to 8 threads, and timed by sign-off
(``--only slack,electrical,clocks``).

The first partition gave the earliest drop arrival with a plain ``-clock line_clk``. That moved
the reference of the latest arrival too, so the partition's own sign-off read its drop budget
against the clock pin instead of the registers' mean arrival:

.. code-block:: text

   fail input_delay/func: drop_c1, drop_data[0], drop_data[10] and 38 more: [-2.426, 3.974] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 5.5)

Both arrivals now count from the register nearest the mean, the earliest at 0.9 ns plus that
register's mean arrival before it. With several corners loaded, as in the flow, the mean is taken
at the fast corner, where the padding is decided. The second partition and top were built with
that constraint.

Global routing of the top estimated its line_clk tree at 1.56 ns to ``u_line3`` at the fast
corner, and the flow reported the drop pins 0.335 ns short of hold there. The first inverter of
the tree sits north of the partition row, 1.9 mm from the ``line_clk`` pin in the centre
channel, and the estimate gave it 0.69 ns. Extracted, that inverter takes 0.046 ns and the tree
reaches the partitions' pins at 0.676 ns (fast) and 1.655 ns (slow), inside the partitions'
0.9 ns allowance, so the pin stays where the floorplan puts it.

.. list-table::
   :header-rows: 1

   * - top, sign-off timing
     - ``route-final`` (STAGE_DEPTH 1)
     - first partition constraint
     - final partition constraint
   * - setup WNS (ns)
     - +0.345
     - +0.244
     - +0.903
   * - hold WNS, every corner and mode (ns)
     - -2.772 (slow), -1.247 (fast), drop bus
     - +0.090
     - +0.086
   * - hold at the drop pins, fast / slow (ns)
     - -1.247 / -2.772
     - +0.517 / not read
     - +0.370 / +0.911
   * - minimum period at the partitions' core_clk pins
     - -0.258
     - met
     - met
   * - line_clk at ``u_line0``, fast (ns)
     - 0.735
     - 0.716
     - 0.676
   * - partition view, drop hold at fast / slow (ns)
     - +0.49 / +1.20
     - -1.28 / -3.00
     - -1.17 / -2.88

The port-buffer item still fails on the 164 drop ports, which meet the partitions' pins with no
row between; ``make drop-buffers`` stands in for it (``check-drop-buffers``).

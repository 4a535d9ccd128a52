Partition parasitics against sign-off
=====================================

After the fixes of the first routed partition, sign-off still failed one setup path, and by
twice as much as before:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.29847 ns (at least 0), u_status.stat_sq_map[20]$_DFF_PP0_/Q
        to u_status.stat_sq_fault$_DFF_PP0_/D; 1 of 11221 endpoints miss, by 0.2985 ns in all

The flow's own report of the same routed layout gave +0.232 ns on that path. The gap of 0.53 ns
came from the parasitics. Sign-off extracts with the kit's rules and the kit's via resistance
(20 ohm for each cut from Via1 to Via4, where the platform's estimates take 2 ohm), and then
times the slow corner with 12% more wire capacitance and the fast one with 12% less (its SPEF
carries ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The flow had used the platform's rules at
nominal capacitance for both corners.

The flow now sets the kit's via resistances for its estimates and its extraction, scales the
platform's layer capacitance by 1.12 and 0.88 for the slow and fast corners, extracts with the
kit's rules, and writes a SPEF for each corner with the same unit scaling. The partition's timing
views are written from these SPEFs, so the top sees the partition as sign-off does. With the
scaled extraction the flow reported -0.290 ns on the path, within 10 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - setup WNS at slow, stat_sq_fault (ns)
     - flow report
     - sign-off
   * - nominal extraction
     - +0.232
     - -0.298
   * - kit extraction, scaled per corner
     - -0.290
     - not run on this layout

The path itself runs through 22 gates from the 64 registered SQ bits to the duplicate check, and
its nets are 25 to 40 fF each after routing. Repair on global routes left it at +0.48 ns, and
detailed routing took 0.77 ns from it. A repair of the routed layout on its extracted
parasitics changed no cell on the path, so that stage was not kept.

Repair on global routes now aims at 1.0 ns in hand in place of 0.4 ns. It still stops near
+0.45 ns on its own estimate, but it sizes up the cells of the long status paths, and these
then lost only 0.09 ns in detailed routing. Cell area rose by less than 0.1%.

.. list-table::
   :header-rows: 1

   * - aim of repair on global routes
     - 0.4 ns
     - 1.0 ns
   * - setup WNS after repair, global routes (ns)
     - +0.481
     - +0.447
   * - setup WNS routed, flow report (ns)
     - -0.290
     - +0.356
   * - setup WNS, sign-off (ns)
     - not run
     - +0.452

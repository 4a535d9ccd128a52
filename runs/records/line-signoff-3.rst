Whole sign-off of the partition at STAGE_DEPTH 2
================================================

The partition of run B in ``line-route-4``, rebuilt with the drop bus's earliest arrival counted
from the registers' mean (``top-route-3``), went through the whole sign-off with ``--record`` at
commit 096a086. The layout took 7 min 43 s on 6 threads and the sign-off run 41 min, of which
DRC took 25.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 216 s
   FAIL  slack        42 of 43 items passed, 250 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row vcatrx_line:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  sdc          23 of 23 items passed, 538 s
   PASS  power        4 of 4 items passed, 667 s
   FAIL  mutants      1 of 2 items passed, 740 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 853 s
   PASS  lvs          10 of 10 items passed, 929 s
   PASS  drc          3 of 3 items passed, 2465 s
   figures: synth_cells=22922 die_area_um2=2.3509e+06 core_area_um2=2.3414e+06 cell_area_um2=6.6191e+05 power_mw=20.966 setup_slack_ns=0.5361 hold_slack_ns=0.03078

Every check of the layout passes: placement, structure, grid, antenna, macros, crossings,
equivalence, the RTL comparison of the final netlist, electrical, parasitics, slack at every
corner in both modes, clocks, SDC, constrained, exceptions, gate-level simulation, power, routing,
IR drop, LVS and DRC. Two items fail. The slack item fails only because the pending row of the
STAGE_DEPTH 1 setup miss no longer covers a miss, and that row is gone. The mutants check of the
partition's own draw catches 24 of 30, against 85%.

.. list-table::
   :header-rows: 1

   * - partition
     - ``route-final`` (depth 1, timing and layout checks)
     - this run (depth 2, whole)
   * - setup WNS, slow (ns)
     - -0.131
     - +0.536
   * - hold WNS, fast (ns)
     - +0.047
     - +0.031
   * - die (um)
     - 1228.80 x 1844.64
     - 1251.36 x 1878.66 (2,350,880 um2)
   * - core (um)
     - 1228.80 x 1837.08
     - 1251.36 x 1871.10 (2,341,420 um2)
   * - cell area, utilization
     - 622,840 um2, 52.4%
     - 661,911 um2 of cells, 52.2% with the macros
   * - power (bench activity)
     - not judged
     - 20.97 mW
   * - DRC, LVS
     - not run
     - 0, clean

The static IR drop passes the partition's 2% with the supply held ideal at its 51 TopMetal1 pin
shapes of each rail. The figures of the partition's views (hold at the drop pins -1.17 ns fast,
-2.88 ns slow) are those that the top was timed with.

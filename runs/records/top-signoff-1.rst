Whole sign-off of the top
=========================

The routed top of ``top-route-3`` (layout of commit 096a086) went through the whole sign-off
with ``--record`` at commit 6161fea, with the partitions by their LEF, GDS and timing views from
``line-signoff-3``. The run took 3 hours 3 minutes, two thirds of it in DRC.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 39 s
         fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   FAIL  crossings    5 of 7 items passed, 127 s
         fail unlisted/func: 4 crossings with no [[crossing]] entry: line_rst_n (asynchronous) to u_line3.line_rst_n (line_clk)
         fail reset/core_rst_n: core_rst_n reaches u_line0.core_rst_n, which is no flip-flop, ...
   FAIL  parasitics   0 of 3 items passed, 295 s
         fail slow_1p08V_125C: 164 of 36522 loaded nets have no or partial parasitics (unrouted or open?): drop0_c1, drop0_data[0], ...
   OPEN  electrical   18 of 19 items passed, 299 s
         fail port_buffers: 164 ports meet logic with no buffer or pad between: drop0_c1, drop0_data[0], ...
   PASS  slack        50 of 50 items passed
   PASS  power        5 of 5 items passed, 500 s
   PASS  ir           2 of 2 items passed, 1156 s
   OPEN  mutants      1 of 2 items passed, 1878 s
   PASS  lvs          10 of 10 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 10976 s

Three of the failures were in the configuration. The lockup latch of the top's first chain was
not listed under ``[[allow]]``, as the partition's are. The top's reset scheme expects
``core_rst_n`` and ``line_rst_n`` to reach only synchronizer chains, but both pass on to the
partitions' pins, behind which each partition has reset synchronizers of its own that its own
sign-off checks. Both are now listed, and a run of ``structure`` and ``crossings`` alone at
commit 6161fea plus these entries passed (7 of 7 and 8 of 8).

Two failures come from the abutted partitions, and stand as ``tool:`` rows. Each drop port of
the top lies on its partition's pin, so the drop nets carry no wire, which the parasitics item
counts as unannotated, and no cell of the top, which the port-buffer item counts as an unbuffered
port. LVS passes the 164 nets as connected, and ``make drop-buffers`` shows each port on its own
partition's pin and each partition pin on buffers alone.

The function checks were made again at commit ed3f411 with the final testbench: bench, coverage
(99.0% of lines, 98.4% of branches) and gate-level simulation pass, and the mutants check stays
open at 25 of 30 over all modules (85% needed), 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - top
     - figure
   * - setup WNS, slow (ns)
     - +0.903
   * - hold WNS, every corner and mode (ns)
     - +0.086
   * - die (um)
     - 5065.44 x 2638.44 (13,364,860 um2), aspect 0.521
   * - power, bench activity, partitions included
     - 107.7 mW (``make ir-sum``)
   * - DRC, LVS
     - 0, clean

DRC took 10,976 s, three hours, because one of the six extra-rule decks ran on one core for most
of it. It passed with no error in any deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10976 s
         note: black boxes, not checked inside: vcatrx_line (passed in .../signoff/vcatrx_line-full/report.json)
   FAIL  levels       0 of 1 items passed, 0 s
         fail vcatrx_line: no run of its own has judged this GDS; see 'signoff help levels'
   figures: synth_cells=24924 die_area_um2=1.3365e+07 core_area_um2=3.8103e+06 cell_area_um2=6.7068e+05 power_mw=23.839 setup_slack_ns=0.90295 hold_slack_ns=0.086094

The levels item needs a PASS from the partition's own whole run on the same GDS, and that run had
failed on its mutants and on a stale pending row. The top's power of 23.8 mW counts its own cells
alone, since it takes each partition's power from that run.

Once the partition's own run had said PASS (``line-signoff-4``), the top's structure, crossings,
parasitics, electrical, levels and power items were run again at commit 888c697:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    8 of 8 items passed, 55 s
   OPEN  electrical   18 of 19 items passed, 142 s
   OPEN  parasitics   0 of 3 items passed, 144 s
   PASS  power        5 of 5 items passed
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=107.7

The top is not signed off: the mutants check stays open at 25 of 30, and the two ``tool:`` rows
stay open.

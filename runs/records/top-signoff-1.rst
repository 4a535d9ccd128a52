Whole sign-off of the top
=========================

The routed top of ``top-route-3`` (layout of commit 096a086) went through the whole sign-off
with ``--record`` at commit 6161fea, with the partitions by their LEF, GDS and timing views from
``line-signoff-3``. The run reached LVS after 32 minutes. DRC then ran its decks side by side, and its extra rules run on one core each.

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
     - 0 in every deck that ended, clean

DRC had not ended when this record was written. The main deck (back end and front end), the well
deck and five of the six extra-rule decks ended with no error. The sixth extra-rule deck had run
on one core for over two hours, so the top's DRC is not judged by this run.

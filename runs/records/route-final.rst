Both levels routed at STAGE_DEPTH 1
===================================

The first layout of the RTL as committed for this landing (STAGE_DEPTH 1, the SQ fault count
registered, a member's lead judged one word early before RUN) ran from synthesis to GDS in about nine
minutes: five for the partition and three for the top, on eight threads. The partition was then
judged with the sign-off checks of timing and layout (slack, electrical, clocks, placement,
routing, antenna, grid, macros):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 453 s
   FAIL  slack        41 of 42 items passed, 108 s
         fail setup/func/slow_1p08V_125C: -0.13065 ns (at least 0), u_select.first_sq[0]$_DFF_PP0_/Q
         to u_bank.g_macro[2].u_sram.u_macro/A_ADDR[4]; 4 of 10515 endpoints miss, by 0.319 ns in all
   figures: die_area_um2=2.2667e+06 cell_area_um2=6.2284e+05 setup_slack_ns=-0.13065 hold_slack_ns=0.047414

At STAGE_DEPTH 2 the partition had passed setup with +0.709 ns. At depth 1 the refill address is
decoded from the request register and must reach the SRAM in the same cycle, so the path runs
from the request register at the north edge through the decode and the arbiter to the address
pins of a macro in a corner. The flow's own report after routing named the reset tree instead
(-0.258 ns on recovery, a chain of repair buffers behind the core reset synchronizer), which
sign-off, with its own extraction, passes. Both paths need work at the next layout: the refill
address by placing the decode next to each macro's pins, and the reset by a buffer tree in
place of repair chains.

The top routed with no router violation. Judged with the sign-off timing checks (slack,
electrical, clocks), setup passed at every corner (+0.345 ns at slow) and the clock checks passed:

.. code-block:: text

   fail min_period/func/slow_1p08V_125C: -0.25765 ns (at least 0), u_line0/core_clk; 4 of 4 endpoints miss
   fail hold/func/fast_1p32V_m40C: -1.247 ns (at least 0), drop3_data[29] to u_line3/drop_data[29]; 164 of 11762 endpoints miss
   fail port_buffers: 164 ports meet logic with no buffer or pad between: drop0_c1, drop0_data[0], ...
   figures: period_ns=9.645 setup_slack_ns=0.34521 hold_slack_ns=-2.7718

The minimum period at the partitions' clock pins comes from the partition's view, which carries
the recovery path of its reset tree. Hold still fails at the 164 drop-bus pins of the partitions,
as in the earlier top runs, and the same ports have no buffer on the top's side.

.. list-table::
   :header-rows: 1

   * - partition
     - STAGE_DEPTH 2, whole run 2
     - STAGE_DEPTH 1, this run
   * - setup WNS, sign-off (ns)
     - +0.709
     - -0.131
   * - hold WNS, sign-off (ns)
     - +0.051
     - +0.047
   * - utilization
     -
     - 52.4%
   * - cell area (um2)
     - 630,990
     - 622,840

Not run here: the whole sign-off of either level (DRC, LVS, gate-level runs, power and IR drop).

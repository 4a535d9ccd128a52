Scan flush through the ten chains
=================================

The scan flush check (``make scan-flush``) shifts a pattern through every chain of the routed top
netlist with the four routed partition netlists under it, the SRAM behavioural models and the
kit's cell models. The simulator runs four-state from X with the cells' specify blocks off. All
three clock ports get the same 25 MHz tester clock of the shift constraints, scan_mode and
scan_en are high and the three reset ports are held released, which in scan mode reach the flops
directly past the reset synchronizers. Every flop starts unknown and is never reset.

The chain table is traced from the netlists on every run, never typed in. The tracer follows each
``scan_in`` bit through buffers, inverters, scan flops, lockup latches and partition instances to
a ``scan_out`` bit, and fails on a cut, a fork, a loop, a chain that ends on another output, a
scan flop on no chain or on two, a flop without scan, a latch off the chains, a change of clock
tree without a lockup latch clocked by the launching tree, or a chain count other than ten. Each
chain then gets its own pseudo-random pattern of the longest chain plus 64 bits, whose second
half is the complement of the first. A chain passes when ``scan_out`` shows X until exactly its
traced length in cycles has passed, and then the whole pattern with no wrong or unknown bit.

On the routed netlists of the ``route-final`` run all ten chains passed. The whole check takes
13 to 23 s, of which the trace takes about 12:

.. code-block:: text

   vcatrx_line chain 0: 2550 flops (line_clk 379, core_clk 2171), 1 lockup latch, tree changes: line_clk -> core_clk, not inverting
   vcatrx_line chain 1: 2550 flops (core_clk 2550), 0 lockup latches, tree changes: none, not inverting
   chain 8: scan_in[8] -> scan_out[8], 2837 flops, 1 lockup latch, not inverting (vcatrx alone: reg_clk 94, core_clk 2743, tree changes: reg_clk -> core_clk)
   scan flops: 26074 in the netlists (5674 in the top, 5100 in each partition), 26074 on the chains
   scan flush: 10 chains, pattern of 2901 bits, 5738 cycles of 40.0 ns
   chain 8: length 2837, 2901 bits back after 2837 cycles, pass
   scan flush: PASS, 10 chains

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - where
     - length (flops)
     - lockup latches
     - result
   * - 0, 2, 4, 6
     - ``scan_in``/``scan_out`` [0], [2], [4], [6]
     - chain 0 of ``u_line0`` to ``u_line3``
     - 2,550
     - 1 each (line_clk to core_clk)
     - pass
   * - 1, 3, 5, 7
     - [1], [3], [5], [7]
     - chain 1 of ``u_line0`` to ``u_line3``
     - 2,550
     - 0
     - pass
   * - 8
     - [8]
     - top
     - 2,837
     - 1 (reg_clk to core_clk)
     - pass
   * - 9
     - [9]
     - top
     - 2,837
     - 0
     - pass

The check was also run on bad inputs made outside the repository and given to make as variables.
The three faulty netlists are copies of the routed partition netlist, given as
``SCAN_LINE_NETLIST``. Each run failed with a non-zero exit and a FAIL line:

.. list-table::
   :header-rows: 1

   * - input
     - what was printed
   * - SCD nets of chain 0's flops 100 and 200 swapped
     - chain 0 traced at 2,450 flops, ``FAIL: vcatrx_line: 100 scan flops on no chain`` and
       ``FAIL: 26074 scan flops in the netlists but 25674 on the chains``
   * - SCE of chain 0's flop 1000 moved to a tie-low net
     - trace passed, then ``FAIL: chain 0: length 2550, 1464 wrong and 0 unknown of 2901 bits, first at
       cycle 2552, 4 known early``, the same for chains 2, 4 and 6, and ``simulation exit 1``
   * - lockup latch of chain 0 removed, its D net taken on to the next flop
     - ``FAIL: vcatrx_line chain 0: line_clk -> core_clk at \u_poh.g_member[15].column_count[6]$_DFF_PP0_
       without a lockup latch clocked by line_clk``
   * - top netlist path naming a missing file
     - ``FAIL: scan flush: missing input /tmp/scan_flush/bad/missing.v``
   * - time limit of 1 s
     - ``FAIL: scan flush: simulation timed out after 1 s``
   * - a search path without the simulator
     - a ``FAIL: scan flush:`` line naming the missing simulator

The simulation has no delays, so it proves the connections, the scan controls, the clock gates'
test enable and the order of each chain, not shift timing. Hold in shift, and the lockup latches'
margin, rest on the sign-off timing in the shift mode. The capture cycle with scan_en low and
pattern generation were not run.

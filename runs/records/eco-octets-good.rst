Release 1.1: octet count by functional ECO
==========================================

Release 1.1 adds ``OCTETS_GOOD`` to the top by a functional ECO on the routed top of release 1.0
(``build/pnr/vcatrx/final.odb``, rebuilt by ``make route`` from the unchanged scripts). The ECO
stages are ``flow/eco/merge.tcl``, ``place.tcl`` and ``route.tcl``, followed by the top's own
final stage, views and GDS merge. Each stage saves a database under
``build/eco/octets_good/pnr/``. The stages run on 8 threads, and the whole ECO, from the merge to
the GDS, takes about two minutes.

Added logic and the ceiling on added cells
------------------------------------------

The added logic (``eco/octets_good/octets_good_eco.sv`` around the patched ``octet_count``) is
synthesized alone into 481 cells, 71 of them registers. Its ports meet released nets without
buffers of their own. The merge adds to those cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cells
     - bound
     - at this ECO
   * - the small netlist, N cells with R registers
     - N
     - 481 (R = 71)
   * - clock leaves, at most 8 flops each
     - ceil(R / 8)
     - 9
   * - scan-enable leaves, at most 8 flops each
     - ceil(R / 8)
     - 9
   * - reset leaves, at most 8 flops each
     - ceil(R / 8)
     - 9
   * - new reset branches, at most 8 leaves each
     - ceil(ceil(R / 8) / 8)
     - 2
   * - fanout buffers, one for each input port of the small netlist at most
     - 68
     - 0
   * - total
     - N + 3 ceil(R / 8) + ceil(ceil(R / 8) / 8) + 68 = 578
     - 510

The goal ``cells_added`` of ``signoff/vcatrx_octets_good.toml`` is that bound, 578. Filler is not
counted: sign-off's frozen check leaves physical-only cells out of its comparison.

Merge, placement and routing
----------------------------

The merge (``flow/eco/merge.tcl``) reads the small netlist as a list of cells, creates them with
their names (registers keep theirs, the rest take the prefix ``eco_octets_``), and joins its
ports to released nets found by register name: the Q pins of ``u_axis_output.m_axis_tvalid``,
``m_axis_tlast``, ``m_axis_tuser`` and the 16 ``m_axis_tkeep`` bits, of ``u_reg_hub.pending``,
``write`` and ``address[15:2]``, the output of the ``m_axis_tready`` port buffer, and the nets
on the D pins of ``u_reg_hub.access_rdata[31:0]``. Every one of these nets stayed within 8 loads,
so no fanout buffer was needed. The two kinds of released connection that change are the 32 D
pins of the read-data register, which now take ``rdata_out`` of the new logic, and the input of
the ``scan_out[8]`` buffer, which now reads the last of the 71 new flops. The chain of
``scan_out[8]`` ended on ``u_hdlc_destuffer.compact_boundary[30]``, a core_clk flop, whose Q now
also feeds the first new flop's scan input.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - tree
     - new cells
   * - core_clk
     - 9 leaves (``sg13g2_buf_4``, the strongest of their neighbours) on five tree nets that
       drive leaves alone, at depth 15 like the leaves beside them, 73 to 239 um from the anchor
       of the new logic; no clock gate lies between them and the port
   * - core reset
     - 2 branches (``sg13g2_buf_8``) on ``reset_1_tree_net_2_1`` and ``_2_2``, 164 and 263 um
       away, and 9 leaves (``sg13g2_buf_4``), 5 and 4 a branch, 7 or 8 flops a leaf
   * - scan enable
     - 9 leaves (``sg13g2_inv_1``, as the leaves beside them) on three nets of the scan-enable
       tree, 137 to 728 um away; the farthest adds a long wire to a net that only scan shift
       times, where setup has over 17 ns to spare

Placement takes filler out in order of distance from the new cells' wanted places, which come
from 200 rounds of averaging over their connections, until the free area is three times that of
the new cells: 3,173 filler cells (26,897 um2) within 44 um of a wanted place. With every other
cell locked, the legalizer put the 510 new cells at a median of 28 um and at most 279 um from
their wanted places. The flops on each kind of leaf (clock, reset, scan enable) are then grouped
again by place, by halving the set along its longer side until there is a group for each leaf,
and the leaves alone are legalized again at the centres of their groups. The gaps were then
filled again with ``ECO_FILLER_`` cells. The new cells lie
in two groups, the count near the output stage and the read terms nearer the hub
(``doc/images/vcatrx_octets_good_eco.png``, from ``make eco-picture``).

Routing destroys the wires of every net with a pin on a new cell (589 nets, 79 of them released
nets with wires) inside an incremental global route, and the detailed router then routes them
with 0 violations and 0 antenna violations, in 6 seconds.

What failed on the way
----------------------

- The first merge found no clock net to hang leaves on: the top's clock tree is built of
  inverters as well as buffers, and the walk followed buffers alone. The walk now follows both,
  and every new leaf is a copy of a leaf beside it, chosen among those that reach the same kind of
  pin (``CLK``, ``RESET_B`` or ``SCE``), so that an inverting tree keeps its polarity at the new
  flops. The scan-enable leaves are inverters for that reason.
- The reset tree's nets are ``dont_touch`` (ODB-0373 on the first connection). The merge lifts the
  mark around each connection and gives it to the new leaves and their nets.
- The nets above the reset tree's leaves near the hub were full (8 loads), and the nearest with a
  free load lay 513 um away. The merge now hangs new branches, copies of the tree's own, on the
  nearest nets that drive branches alone (164 and 263 um away), and the leaves below them.
- A clock leaf was first hung at depth 13, where the leaves beside the new flops sit at depth 15,
  which would have clocked those flops two stages early. Only tree nets at the depth of the
  nearest one are taken now.
- The first routed ECO missed setup by 1.194 ns on 18 endpoints, from the packet accumulator
  through the 32-bit adder to ``u_octet_count.count``: about 30 gates of the small netlist, spread
  over up to 256 um of freed filler sites. The increment is now registered before the count's
  adder, as in the hub's frame counters (71 flops instead of 55), and the small netlist is
  synthesized with a little area traded for speed. The count then lags the last transfer of a
  packet by three cycles, which the interface description states.
- Sign-off read the first ECO netlist with an error, because a new leaf and its net had the same
  name. New nets now take their own prefix.
- A ``[frozen]`` entry ``except = ["FILLER_*"]`` failed its ``listed`` item: sign-off leaves
  filler out of the placement comparison, so the entry matched no change. The table keeps the
  reason and lists no exception.
- The first patched testbench bound a probe into ``reg_hub`` to time clearing writes, which the
  design check rejects and which no gate netlist holds. The sign-off bench now checks reads in
  traffic from the ports alone, in the window between the register request and its acknowledge,
  and the exact same-cycle check runs with the probe in ``make eco-bench-probe`` on the RTL.
- The reset-tree check failed where 9 new leaves were split 8 and 1 over two new branches, the
  second branch then driving a single leaf. Leaves and flops are now split evenly (5 and 4).
- The closing run of commit c3c8996 failed the clock slew limit at the typical corner (154.2 ps
  against 150 ps, 8 pins of ``u_octet_count.count``). The merge had grouped the flops on their
  clock leaves by name, so one ``sg13g2_buf_2`` leaf drove 8 flops spread over the whole ECO.
  The leaves are now copies of the strongest neighbour of the same function, and the flops are
  grouped by place after legalization, which took the worst new clock pin from 156 to 80 ps in
  the flow's own timing at that corner.
- Equivalence with the patched synthesis leaves registers of the FCS check undecided (67 at the
  default time, 4 at ``patience`` 8 and 32). The routed ECO keeps release 1.0's synthesis of that
  unit, which the patched synthesis builds anew. The ``rtl`` check passes against the patched RTL,
  and ``make eq-eco`` proves the ECO's routed netlist equivalent to the patched RTL with the
  equivalence tool. The item stands in ``signoff/pending``.

A metal-only version
--------------------

The released top has no spare cells: filler holds every free site, so this change could not be
made in the metal layers alone. A metal-only version would need, placed in release 1.0 within a
few hundred microns of the hub's read-data register and the output stage: 71 spare scan flops
with reset, about 410 spare gates of the kinds the small netlist uses (NAND, NOR, AOI, OAI,
XOR and inverters, in that order of count), and 27 spare buffers for the clock, reset and
scan-enable leaves, besides a free load on the nets that the leaves hang on. The logic would then
be mapped onto the spares' fixed places, so its wires, and its timing, would be longer than here.

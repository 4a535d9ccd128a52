Release 1.2: spare groups on both levels
========================================

Release 1.2 adds groups of spare cells to the routed partition of release 1.0 and to the routed
top of release 1.1, by the stages in ``flow/spares/`` (``make spares``). This record gives the
plan of the groups, what the stages did, the timing before and after, the readiness trial and
what failed on the way. The figures are from the build of commit 8e2a689: the whole sign-off run of each
level, the top's runs of its frozen and figure checks, and the own checks, each run on its own.
The partition's whole run passed 30 checks and failed ``rebuilt`` (now a pending row) and
``record`` (recorded after it). The top's gave ``SIGNOFF OPEN vcatrx_spares (not signed off): 29
passed; open: parasitics, electrical, levels``, with DRC 0 in 9,837 s and LVS clean.

Plan of the groups
------------------

A group holds the logic of a typical small change and what it takes to hook it up: two
``sg13g2_sdfrbp_1`` (the level's most common flop, 5,402 of the partition's flops), four
NAND2, two NOR2, one AOI21, one OAI21, two inverters, one XOR2 and one MUX2, then two
``sg13g2_buf_4`` (the clock and reset leaves' cell), one ``sg13g2_buf_8`` (the reset branches'),
one ``sg13g2_inv_1`` (the inverting scan-enable leaves'), two ``sg13g2_dlygate4sd3_1`` (the hold
repair's cell) and two ``sg13g2_antennanp``. The mix is the plan's, unchanged. Its 22 cells have
41 inputs to tie low and 2 (``RESET_B``) to tie high, which take six tielo cells and one tiehi
at 8 pins each: 29 cells and 395.5 um2 a group. Groups within 100 um of an SRAM macro take two
more delay cells.

The count is about 4% of the level's synthesized cells: 0.04 x 22,922 / 29 = 31.6, so 31 groups
in the partition, and 0.04 x 25,436 / 29 = 35.1, so 35 in the top. Groups are placed for
coverage first, and the top needs 45 for it, so the top has 45 and none in proportion to the
logic. The ceilings of the goals follow from the plan:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - goal
     - partition
     - top
   * - cells added
     - 31 groups of at most 31 cells: 961
     - 45 groups of 29 cells (no SRAM at the top): 1,305
   * - nets rerouted
     - 217 tie nets, and at most one released net moved for each tied pin (43 a group): 1,558
     - 315 tie nets and 45 x 43: 2,250
   * - cells moved, removed
     - 0, 0
     - 0, 0

Placement
---------

Every logic cell, tree buffer and repeater is a target. Targets are binned at 20 um, and a bin
whose 100 um neighbourhood holds filler of three times a group's area (four times at the top,
whose centre is denser) is a candidate place. Groups are chosen greedily, each covering the most
targets not yet within 175 um (185 um at the top), which leaves room for the spread of a group's
cells around its place. Under the partition's north SRAMs no filler lies within 160 um of the
band's edge, so the cells there are covered by one group at 165 um from a place with less filler
around it. The remaining partition groups go to the coverage groups' shares of the logic by
highest average, at the centres of equal parts of those shares.

Each spare then goes into the nearest run of abutting filler with room for it, widest cells
first, and the fillers under it are removed, so that the legalizer, run with every released cell
locked, moves nothing. The gaps are filled again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - targets
     - 31,423 cells
     - 34,883 cells
   * - groups (coverage + proportional)
     - 31 (27 + 4), 4 near SRAM pins
     - 45 (45 + 0)
   * - spare cells
     - 907
     - 1,305
   * - fillers removed
     - 1,273
     - 1,760
   * - spread of a group's cells from its centre
     - at most 72.9 um
     - at most 133.6 um (group 09, under the AXI4-Stream pins)
   * - farthest target from a group's centre
     - 188.3 um (``make spare-distance``)
     - 196.0 um
   * - 95th percentile of that distance
     - 152.5 um
     - 164.8 um
   * - utilization (floorplan check, limit 52.5%)
     - 51.8% before, 52.3% after
     - not limited
   * - keep-out, channels
     - no spare in either partial blockage
     - no spare in the keep-out or the three channels

``make spare-hookup`` finds a clock leaf with a free load within 219.5 um of every partition
group and within 1,476.5 um at the top, where the groups along the repeater row above the
partitions are far from any register. Reset leaves with a free load are scarce: 10 of 535 in the
partition and 9 of 428 at the top.

Routing
-------

The spares connect to their tie nets alone, which are routed incrementally and in detail. The
router also moves released wires where they shut a spare's pins in. An attempt to hold every
released wire as special wiring, so that only the tie nets would be routed, left 214 spare pins
without an access point, and keeping spares clear of the wires of the clock nets and the port
cones moved as many released nets (224) while spreading the groups, so neither was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - tie nets
     - 217
     - 315
   * - nets rerouted (sign-off, tie nets included)
     - 451 (ceiling 1,558)
     - 676 (ceiling 2,250)
   * - cells added (sign-off, antenna diodes not counted)
     - 845 (ceiling 961)
     - 1,215 (ceiling 1,305)
   * - cells moved, removed
     - 0, 0
     - 0, 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Timing before and after
-----------------------

Sign-off slack in ns, release 1.0 partition against release 1.2 (whole runs) and release 1.1
top (run of fb50e70) against release 1.2 (the top's figure run on 8e2a689). Power moves from
20.38 to 20.38 mW in the partition and from 105.32 to 105.35 mW at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - mode, corner
     - partition setup
     - partition hold
     - top setup
     - top hold
   * - func, slow
     - +0.692 / +0.691
     - +0.239 / +0.240
     - +0.367 / +0.366
     - +0.280 / +0.280
   * - func, typical
     - +3.282 / +3.282
     - +0.149 / +0.148
     - +2.366 / +2.366
     - +0.168 / +0.169
   * - func, fast
     - +3.926 / +3.925
     - +0.062 / +0.061
     - +3.245 / +3.244
     - +0.093 / +0.094
   * - shift, slow
     - +17.595 / +17.595
     - +0.239 / +0.240
     - +18.183 / +18.183
     - +0.280 / +0.280
   * - shift, typical
     - +18.070 / +18.070
     - +0.149 / +0.148
     - +18.421 / +18.421
     - +0.168 / +0.169
   * - shift, fast
     - +18.330 / +18.330
     - +0.062 / +0.061
     - +18.563 / +18.563
     - +0.093 / +0.094

The partition's timing views come out within 1% of release 1.0's except for some input
constraints. Sign-off's comparison (``rebuilt``, 1% or 0.5 ps) finds 72 entries of the slow
view, 57 of the typical and 32 of the fast beyond it, the largest 4.4 ps on the setup
and hold of ``req_column`` and ``cfg`` inputs. The clock latency arcs at the clock pins move by
at most 1.6 ps (0.1%), so the top keeps the balance it was built on. The LEF is byte for byte
release 1.0's. The partition stays open on this item (``vcatrx_line_spares:rebuilt``).

Verdict lines of the two whole runs:

.. code-block:: text

   SIGNOFF FAIL vcatrx_line_spares (not signed off): 30 passed; failed: rebuilt, record;
     not applicable: levels, faults
   PASS  drc          3 of 3 items passed, 3240 s
   PASS  frozen       7 of 7 items passed        (clock_tree: frozen.except allows 62 changes)
   PASS  goals        6 of 6 items passed        (cells_added 845 of at most 961, nets_rerouted 451 of 1558)

   SIGNOFF OPEN vcatrx_spares (not signed off): 29 passed; open: parasitics, electrical, levels;
     not applicable: rebuilt, faults
   PASS  drc          3 of 3 items passed, 9837 s
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed        (clock_tree: frozen.except allows 90 changes)
   OPEN  levels       0 of 1 items passed        (vcatrx_line: .../vcatrx_line_spares-full/report.json says FAIL)

The partition's ``record`` failed because the level had no row yet; the rows were recorded by a
run of the figure checks and committed, and ``rebuilt`` then shows as open:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
     pass build/pnr/vcatrx_line/vcatrx_line.lef: equals build/spares/pnr/vcatrx_line/vcatrx_line.lef
     fail build/pnr/vcatrx_line/vcatrx_line_slow_1p08V_125C.lib: 72 entries differ ...:
          vcatrx_line/bus/cfg_addr[5]/timing/rise_constraint/values (0.02841 against 0.02931) ...

Readiness trial
---------------

``make spares-trial`` makes a practice metal-only change on each 1.2 level, and
``make spares-trial-checks`` signs it off. Two flops and five gates of the group nearest to a
released register sample two bits of it and of its nearest neighbour. The flops take their clock
from the group's ``leaf_0``, hung on the net that drives the register's own clock leaf, their
reset from ``leaf_1`` on the nearest net up the register's reset tree with a free load, and
their scan enable from ``scan_inv_0`` on the input of the nearest inverting scan-enable leaf.
They join the register's chain right behind it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - partition (``u_stage``)
     - top (``u_reg_hub``)
   * - register, group
     - ``u_stage.g_macro[2].pending_address[2][7]``, group 19 at 21.1 um
     - ``u_reg_hub.counter[94]``, group 44 at 12.3 um
   * - clock
     - ``clknet_6_8__f_core_clk``, beside ``clknet_leaf_122_core_clk``
     - ``clknet_15_5__f_core_clk``, beside ``clknet_leaf_137_core_clk``
   * - reset
     - 2 levels above the register's leaf net
     - 3 levels above
   * - scan enable
     - inverter on a leaf's input 20.4 um away
     - 15.8 um away
   * - nets routed, antenna violations
     - 22, 0
     - 22, 0
   * - sign-off, logic, timing and layout groups
     - SIGNOFF PARTIAL, all 21 checks run passed, frozen (``base_layers``), clocks, slack and antenna among them
     - SIGNOFF FAIL, 18 passed, frozen (``base_layers``), clocks, slack and antenna among them; failed ``equiv``, ``parasitics``, ``electrical``
   * - scan flush, all ten chains
     - pass, both levels together: chains 1, 3, 5 and 7 (one in each partition) and chain 8 (the top) gain 2 flops each, 10 in all
     -
   * - reset trees
     - pass
     - pass

The top's ``equiv`` fails because the trial moves the scan input of ``u_reg_hub.counter[95]``,
and the top compares scan with the routed 1.1 netlist. Its ``parasitics`` and ``electrical``
fail on the 164 drop ports, the two ``tool:`` rows of every top, which the pending list keys to
the released levels' names.

The trial showed that the group's branch buffer cannot be put in front of a single new leaf: a
buffer of one load is a chain, which the reset-tree check rejects (its first version failed
``FAIL tree _21894_ (sg13g2_mux2_1) 4209 pins, 8 to 8 buffers, 4 to 4 ahead of the first branch,
at most 1 in a chain after it``). The new leaf therefore hangs on the nearest net with
a free load, a level or two above its neighbours', and drives both flops; the branch buffer
serves a change of more flops than a leaf takes. The mix needed no other change: hold was met
without the delay cells and routing without the diodes.

Why the partition's timing views move
-------------------------------------

Scratch runs of 2026-12-22 searched for the cause. They ran the partition's spare stages and
views from a scratch copy of the flow, outside the repository, on the released 1.0 partition
database (the same ``f03816b7...`` DEF in every build), and judged each result with
``signoff run signoff/vcatrx_line_spares.toml --only rebuilt``. None of these changes is in
the committed flow, so none of their figures can be rebuilt from the repository.

- The views are repeatable: written again from the 1.0 database, at 4 and at 8 threads, they
  equal release 1.0's (0 entries differ).
- The port budgets of ``constraints/vcatrx_line_func.sdc`` are set against the register nearest
  the mean clock arrival of all registers (``at_mean_arrival``). Every clock net therefore bears
  on every input constraint, not only the clock nets of the port registers. In the committed
  layout the mean ``core_clk`` arrival at the slow corner rose by 0.47 ps (1.53336 to 1.53383 ns)
  and most registers' arrivals by 0.2 to 0.4 ps; the input constraints moved with it.
- The cause is coupling. Tie nets run up to 31 um beside clock leaf wires (a leaf's capacitance
  rose by up to 23%), and the 234 released nets that the router moves take new tracks beside
  clock trunks and port-cone wires. The spare cells alone, placed with no tie wire, moved the
  mean arrival by 0.02 ps.
- A placement that keeps the tie nets short and the router's moves few came close. Cells were
  cut into clusters of at most 24 um, each with its own tie cells (7 tie-low and 2 tie-high
  cells a group instead of 6 and 1) and placed in one piece where no released wire on Metal1 or
  Metal2 covers a hookup pin (otherwise the nearest place within 15 um more); tie nets were
  routed on Metal2 and Metal3 only; and no spare went within 2 um of a Metal1 to Metal3 wire,
  or under a Metal4 wire, of the port cones or of the clock nets of their 487 registers. Then
  105 released nets moved instead of 234, the mean arrival rose by 0.11 to 0.13 ps, and every
  timing value of all three views stayed within 1% or 0.5 ps. Only the ``scan_out[0]`` fall
  transition still differed: it moved by 0.1 ps, and its table then kept one index point more
  than release 1.0's. The comparison counts that as a different template (three entries in the
  fast view of one run, one in the typical view of another).
- That placement breaks the coverage limit. The band under the north ports (x 450 to 750 um,
  y 1,400 to 1,540 um) has no free site at all, the rows below it lose most of theirs to the
  margins around the port-cone wires, and eight groups compete for the rest: their cells spread
  up to 143 um, and a logic cell at the north edge lay 239 um from the nearest group centre
  (limit 200 um). With the margins around data wires cut to 1 um, the coverage did not improve
  (248 um) and 31 entries of the slow view moved again.

With this floorplan the coverage limit and the timing-view limit pull against each other at the
north edge. The committed flow is unchanged, and the partition stays open on ``rebuilt``.

Pieces with their own tie cells
-------------------------------

A second round of scratch runs, on a fresh build of commit c516d65 (whose flow is that of
576fdb7), tried tie cells of each spare's own. The placement is kept as a patch,
``runs/records/spares-1-2-pieces.patch``, which the build does not apply. Each spare stands in a
piece with its tie cells: a flop between its tie-high and its tie-low cell, or two gates on
either side of one tie-low cell, so that no tie net leaves its piece (438 tie cells and tie nets
instead of 217; 1,066 cells added, over the recorded ceiling of 961). A piece goes where no
released Metal2 wire passes over a hookup pin. Optionally, it also keeps a margin from the Metal2
and Metal3 wires of protected nets: the cones between the data ports and their first or last
registers, and the clock paths of those 363 registers, 1,022 nets in all. Every variant ran the
spare stages and views from a copy of the flow on the released partition database (DEF SHA-256
``f03816b7...``), and ``signoff run signoff/vcatrx_line_spares.toml --only rebuilt`` judged it.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - variant
     - entries beyond 1% and 0.5 ps (slow, typical, fast)
     - farthest logic cell from a group (limit 200 um)
   * - committed flow (groups of six tie-low and one tie-high cell)
     - 72, 57, 32
     - 188.3 um
   * - pieces, no clearance
     - not routed
     - 202.7 um
   * - pieces, hookup pins clear of released Metal2
     - 17, 1, 0
     - 218.1 um
   * - as above, margin of 2 um around the port cones and the leaf clock nets of their registers
     - 17, 6, 3
     - 229.4 um
   * - as above, coverage planned at 160 um instead of 175 um (40 groups)
     - 31, 14, 3
     - 228.3 um
   * - pins clear, margin of 0.5 um around the port cones and the whole clock paths of their registers
     - 0, 0, 3
     - 219.8 um
   * - as above, margin of 1 um
     - 0, 0, 3
     - 219.8 um
   * - as above (0.5 um), and no piece under their Metal4 wires
     - 0, 0, 3
     - 224.9 um
   * - as above (0.5 um), and none under their Metal4 and Metal5 wires, nor within 1 um of them (an edit of two lines beyond the patch)
     - 0, 0, 3
     - 234.0 um
   * - margin of 0.5 um as above, Metal2 clearance left out
     - 21, 14, 14
     - 202.7 um

What the runs show:

- The leaf clock nets alone are not enough to protect. With only those, the capture clock of
  ``u_regs.wdata[10]`` still arrived 0.45 ps later, through the trunk nets above its leaf, and the
  input constraints of ``cfg_wdata`` moved with it. With the whole clock paths protected, every
  setup and hold entry of all three views stayed within 1% or 0.5 ps.
- The mean ``core_clk`` arrival, which sets the port budgets, moved by 0.07 ps with hookup pins
  kept clear (0.47 ps in the committed layout).
- The three remaining entries are the ``scan_out[0]`` fall transition of the fast view. Its values
  moved by at most 0.08 ps (0.02965 ns against 0.02959 ns at the first index). The view writer then
  kept one more index point in the table (0.864 pF), and the comparison counts the new template
  and both of the pin's fall tables as different. The pin's driving net, ``net7724``, runs on
  Metal4 and Metal5 across the north-centre of the partition (x 598 to 745 um, y 1,302 to
  1,517 um). The spares added 0.016 fF to its capacitance, with margins on Metal2 and Metal3
  and none under Metal4. With no piece under or within 1 um of its Metal4 and Metal5 wires, they
  still added 0.014 fF (0.020 fF more to ground, 0.007 fF less coupling), and the table kept the
  extra point.
- Coverage breaks at the same place as before, by 3 to 30 um. Four groups (01, 17, 26 and 30)
  have places at y 1,366 to 1,390 um, just south of the band under the north ports, which has
  no free site. With the hookup and margin rules, their cells spread 62 to 119 um, and their
  centres moved up to 53 um south (group 30: 49 um east). The farthest logic cell was then ``_33821_`` at (642.0,
  1,532.8) um. Placement-only runs did not close the gap: pieces placed in rounds across the
  groups, rows away weighted twice, and coverage planned at 168 um gave 216.5 to 223.2 um.
- At the top, pieces with hookup pins clear of released Metal2 left a logic cell 204.5 um from a
  group in the dense centre (196.0 um in the committed flow).

Weaknesses of the patch, to be mended before any of it enters the flow: the group's area,
which sets the filler a candidate place needs and the first line of the stage's log, still counts
six tie-low and one tie-high cell (395.5 um2) where a piece-built group has fourteen tie cells;
the released Metal2 wires and the protected wires are binned by two near copies of one loop; the
protected nets are traced by the stage's own walk over the netlist rather than by the timing
graph; and the default wire width of 0.2 um is taken for every layer the DEF parser reads.

The gain is real: the cause of the moved views is now pinned to coupling onto the port cones and
the clock paths of the port registers. Every setup and hold value then stays within the limit.
The two limits still conflict at the north edge of this floorplan, and the one remaining miss is
a table point that a change of less than 0.1 ps decides. None of this is in the committed flow,
so the partition stays open on ``rebuilt``.

The two drop-port ``tool:`` rows of the top and the ECO level's ``equiv`` row were run again
with signoff 1.6d on 2026-12-22 (``--only electrical,parasitics`` on release 1.0's top,
``--only equiv`` on the ECO level): the same 164 drop nets without a buffer or parasitics, and
the same 4 of 5,745 registers undecided after 648 s. They were run once more on the fresh build
of c516d65, still with signoff 1.6d, and found the same 164 drop nets and the same 4 undecided
registers (after 291 s). The rows stay.

What failed on the way
----------------------

- The first placement tied only inputs of sig type signal, so the 62 flop clock pins of the
  partition stayed open. Clock pins are now tied low with the rest.
- The first stage placed groups by removing filler near their place and legalizing; cells then
  moved up to 367 um where the freed area was fragmented. Placing into runs of filler ended it.
- The flat timing check counted the 338 spare flops of both levels as unclocked registers. It now
  leaves out an idle spare flop, and fails on a copy where one spare's data is on a live net.
- A check build run from another folder rewrote the partition's stage hashes of release 1.0,
  since they include absolute paths, and its layout was rebuilt in the main build. The final DEF
  came out byte for byte equal (SHA-256 ``f03816b7...``), as ``make release-defs`` confirms.

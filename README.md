# VCATRX

VCATRX is the VC-4-64v virtual-concatenation receiver of an Ethernet-over-SDH framer with four
STM-16 line ports, ported from sky130 to IHP SG13G2 at 103.68 MHz. Each line port drops 16 VC-4
members into a hardened partition, `vcatrx_line`, placed four times as `u_line0` to `u_line3`.
A partition tracks the H4 multiframe and sequence number of its members and writes their payload
into 1,024-byte delay buffers held in four 1024x32 single-port SRAMs. The top level, `vcatrx`,
aligns the 64 members on their multiframe indicator, reads them in sequence order at 12 bytes a
core cycle, removes the HDLC framing, checks the FCS-32 and delivers the packets on a 128-bit
AXI4-Stream. Up to 48 us of differential delay between members is compensated. The same RTL
with the sky130 wrappers is kept as a synthesized reference.

![Routed top vcatrx](doc/images/vcatrx.png)

The routed top (closing run, commit 82f9ca1): the four partitions abut the south edge with
20 um channels, the top's own logic fills the rows above them around the AXI4-Stream pins at the
centre of the north edge, and the process-monitor keep-out stands north of `u_line2`. The
partition alone is in `doc/images/vcatrx_line.png`: its four SRAMs sit in the corners with their
pins facing the central logic band. Both pictures are drawn by `scripts/layout_picture.tcl` from
the routed DEF files (`make layout-pictures`) and scaled down.

## Status

Release 1.1 (the octet count, by a functional ECO) and release 1.2 (spare cells on both levels)
are described in their own sections below. The status and figures here are those of release 1.0.

One `make -j4 signoff` ran end to end on a clean checkout of commit 82f9ca1 (record
`runs/records/closing-run.rst`, 219 minutes). Its verdicts:

- `vcatrx_line`: **SIGNOFF PASS**, every check of the whole run passed.
- `vcatrx`: **SIGNOFF OPEN** with 28 checks passed, open only on `mutants`, `parasitics` and
  `electrical`, whose misses are the three rows of `signoff/pending` below. DRC (0 violations,
  10,329 s), LVS and the `levels` check pass.
- Every own script passed: the rate check, flat timing and port skew, IR sum and current
  density, scan flush, the four-state reset check, the sky130 comparison, the kit checks, the
  drop-port buffers, the reset trees and the placement and floorplan checks.

The design is therefore **not signed off**: the top stays open on the rows below. The RTL is
frozen at commit 096a086 (STAGE_DEPTH 2). Commits after 82f9ca1 change documents, records, the
pictures, the wording of two reasons in `signoff/pending` and the list of files in the hand-off
manifest only.

Open, each in `signoff/pending` with its figure and reason:

- `vcatrx:mutants:all` was open in that run: the top's draw caught 25 of 30 over all modules
  (85% needed). Release 1.2 moved the sweep of a member alarm clear against a line reset from the
  1.1 testbench patch into the main testbench, where it catches mutant 17, so the draw now
  catches 26 of 30 (86.7%) and control logic 16 of 20 (an `--only mutants` run of the top on the
  testbench of a2d99fb), and the row is removed. Survivors 0 and 21 are shown equivalent at the
  ports by a model, and 10 and 12 only argued (`runs/records/mutants-4.rst`). The closing run of
  release 1.2 (commit 576fdb7) ran release 1.0's top with the new testbench: `mutants` pass.
- `vcatrx:electrical:port_buffers` and `vcatrx:parasitics:*` (`tool:`): sign-off reads each
  partition by its timing view, so at the 164 drop ports, where the partitions abut the south
  edge, it finds no buffer and no wire. `make drop-buffers` stands in for both and passes.
- The static IR drop is judged with the supply ideal at every supply pin of a level, as no
  package or chip grid is known.

Known weaknesses, not mended:

- Repair still adds delay on the net from each reset synchronizer's multiplexer to the root of
  its tree (3 to 5 buffers), and the port nets into the synchronizers keep 9 to 11 buffers. Both
  are shared by every pin and pass the reset-tree check.
- The timing-view scripts of the two levels, and the cluster code of reset trees and tie cells,
  are near copies of each other.
- The rate figure reads low when the output holds beats in the window; the workload keeps
  `m_axis_tready` high there, so it errs toward failing.
- The mutant tests of the third round place their H4 events in LOAD by latencies that the
  specification does not give, checked at run time. A loss of multiframe before LOAD would look
  the same at the ports as one in LOAD. The round also found three points the specification
  leaves open (an SQ swap that keeps the SQ map valid forces no realignment; whether a preset
  between MFI1 14 and 15 breaks the pair; how the stop latency relates to the request pipeline).
- CI no longer places the top; the top's placement and floorplan checks run in `make signoff`.
- The pictures are scaled down by hand from those of `make layout-pictures`.
- Global routing estimated the top's line_clk tree at 1.56 ns, where extraction gives 0.676 ns.

## Targets and results

All figures come from the closing run of commit 82f9ca1 unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| setup, routed partition, every corner and mode | >= 0 | +0.692 ns (slow) | closing, partition |
| hold, routed partition, every corner and mode | >= 0 | +0.062 ns (fast) | closing, partition |
| setup, routed top | >= 0 | +0.573 ns (slow) | closing, top |
| hold, routed top | >= 0 | +0.090 ns (fast) | closing, top |
| flat timing, both levels, slow and fast, func and shift | >= 0 | setup +0.569 ns, hold +0.087 ns | closing, `make flat-timing` |
| port skew at the port registers | 0.5 ns (func), 1.2 ns (shift) | worst 0.195 ns (func) and 0.202 ns (shift) from the mean | closing, `make port-skew` |
| recovery and removal, partition | >= 0 | recovery +5.525 ns (slow), removal +0.486 ns (shift, fast) | closing, partition |
| DRC, LVS (partition) | 0, clean | 0, clean | closing, partition |
| DRC, LVS (top) | 0, clean | 0, clean (DRC 10,329 s) | closing, top |
| reset distribution | trees, fanout <= 8 | partition core reset: 4,207 pins behind 8 buffers each; top: 3,222 behind 6; no chain after a branch | closing, `make reset-tree` |
| static IR drop, both levels added | <= 36 mV a rail | 1.039 mV (VDD), 0.892 mV (VSS) | closing, `make ir-sum` |
| DC current density | <= the technology LEF's | worst 0.098 of its limit (Metal1 of the partition) | closing, `make current-density` |
| power, bench activity | | partition 20.38 mW; top 104.9 mW with the four partitions | closing |
| rate into the destuffer, backlogged | 12 bytes a cycle | 12.000000 at STAGE_DEPTH 1, 2 and 3 | closing, `scripts/rate_check.sh` |
| request to destuffer input | <= 6 cycles | 5 cycles, held by an RTL assertion | closing, bench (every run) |
| bench run time | < 40 s | 38.5 s of simulation for seven runs, beside other steps | closing, partition |
| coverage, lines and branches | >= 90% | 100% and 99.1% (partition); 99.0% and 98.4% (top) | closing |
| mutants, all and control (top) | >= 85% and 70% | 83.3% (25 of 30) and 80% (16 of 20) | closing, top |
| mutants, all and control (partition) | >= 85% and 70% | 86.7% (26 of 30) and 75% (15 of 20) | closing, partition |
| scan shift through every chain | 10 chains | 10 pass, 28,122 scan flops, all on chains | closing, `make scan-flush` |
| no control output unknown after reset | none | none, RTL and routed netlists of both levels | closing, `make reset-check` |
| sky130 reference packets | byte for byte | 170 packets, 59,938 bytes, identical in RTL, IHP and sky130 netlists | closing, `make sky130-compare` |
| sky130 cells in IHP netlists | none | none, synthesized and routed | closing, `make synth-kits layout-kits` |
| equivalence, synthesized and routed netlists | proved | equivalent, both levels | closing, equiv and rtl checks |
| partition size | about 17,000 cells; planned 23,000 | 22,922 (flat synthesis of 096a086's RTL: 22,926) | closing, partition |
| top size | about 16,000 cells of its own; planned 25,000 | 24,924 (24,928) | closing, top |
| partition utilization and aspect | 52%, 1.5:1 | 51.8%, 1.501 | closing, partition |
| partition die | 2,300,000 to 2,400,000 um2 | 1251.36 x 1878.66 um (2,350,880 um2) | closing, partition |
| top die | 12,800,000 to 13,500,000 um2 | 5065.44 x 2638.44 um (13,364,860 um2), aspect 0.521 | closing, top |
| channels, keep-out | <= 20 um, 250 x 250 um | 20.00 um, 250 x 250 um at (3544.08, 1878.66), empty | closing, floorplan check |
| CI on a clean checkout | about 20 minutes | 16 min 48 s at 4052ba8, 19 min 7 s at 6752d25 beside the closing run (22 to 28 before the top left CI's placement) | `bash .ci/run` |

## Release 1.0

Release 1.0 of both levels rests on the closing `make signoff` run of commit 82f9ca1. It is a
release of a design that is not signed off: `vcatrx_line` is signed off, and `vcatrx` is open on
the rows of `signoff/pending`, with these figures and reasons.

| row | figure | reason |
|---|---|---|
| `vcatrx:mutants:all` | 25 of 30 caught (83.3%, 85% needed) | after three rounds of tests, survivors 0 and 21 are shown equivalent at the ports by a model, and 10, 12 and 17 only argued |
| `vcatrx:electrical:port_buffers` | 164 drop ports without a buffer | `tool:` the partitions' timing views do not show their own drop-pin buffers; `make drop-buffers` stands in and passes |
| `vcatrx:parasitics:*` | 164 drop nets without parasitics | `tool:` each drop net is a coincident port and pin shape on the south edge; LVS passes them and `make drop-buffers` stands in |

`make handoff` (part of `make signoff`) writes the hand-off views of both levels to
`build/handoff/`, listed with their SHA-256 sums in `build/handoff/MANIFEST.sha256`: GDS (the top
with the partition merged), LEF abstract, Liberty at the slow, typical and fast corners (each
written in a session of its own), the final netlist, SPEF at the three corners, and the resolved
SDC of the functional and shift modes. The integration notes (`doc/integration.rst`) describe
each view and what it rests on; timing and power figures that involve the SRAMs rest on the
kit's SRAM Liberty views and are estimates in that sense.

## Release 1.1

Release 1.1 adds one register to the top, `OCTETS_GOOD` at 0x0038, which counts the data bytes of
the packets that `FRAMES_GOOD` counts, and `ID` reads 0x5643_0002. It is made by a functional ECO
on the routed top of release 1.0, whose RTL, scripts and databases stay as they are. The
partition does not change. The RTL and testbench changes are patches in `eco/octets_good/`, which
`make eco-sources` applies to a copy under `build/`. `make eco` synthesizes the patched top as the
equivalence reference and the added logic alone (481 cells, 71 flops), then runs the ECO stages
of `flow/eco/` on the released `build/pnr/vcatrx/final.odb`: the merge at released register pins,
placement in filler sites freed next to the hub and the output stage with every released cell
locked, and incremental routing of the touched nets. The ECO level has its own sign-off
configuration, `signoff/vcatrx_octets_good.toml`, with the locked limits of the top, a `[frozen]`
table against the released top and goals on the cells added, moved and removed. The record is
`runs/records/eco-octets-good.rst`.

![Cells added by the ECO](doc/images/vcatrx_octets_good_eco.png)

The cells that the ECO added (highlighted, 510 of them) on the routed top: the count near the
output stage, the read terms and leaves nearer the hub (`make eco-picture`).

### Status of release 1.1

`make -j4 signoff` ran end to end on a clean checkout of commit c3c8996 (247 minutes, record
`runs/records/closing-run-1-1.rst`). Release 1.0 came out as in its closing run: `vcatrx_line`
SIGNOFF PASS with the same figures, and `vcatrx` SIGNOFF OPEN on the same three rows with the
same figures; the routed DEF files equal those built from the release 1.0 scripts. Every own
script passed on release 1.0 and on the ECO level. The ECO level gave **SIGNOFF FAIL** on one
item, the clock slew at the typical corner (154.2 ps against 150 ps on 8 new flops), and was
open on its pending rows. Commit bdc4615 mends the clock leaves, and the ECO level's whole
sign-off and every own check of the ECO level then ran again on a clean checkout of fb50e70
(186 minutes, with the builds of release 1.0 taken from the c3c8996 run, equal by content, and
release 1.0's levels not run again). That run gave **SIGNOFF OPEN** `vcatrx_octets_good` with 29
checks passed, open only on `equiv`, `parasitics` and `electrical`, whose misses are the three
rows below; DRC (0 violations, 11,084 s), LVS, clocks, slack, frozen, goals, levels, record and
mutants (26 of 30) pass, and every own check passed. Release 1.1 is therefore **not signed off**.
No single `make signoff` run covers the last commits end to end: the last end-to-end run is that
of c3c8996. Commits after fb50e70 change documents, records and the picture, and remove one
unused setting from `flow/eco/settings.tcl`, after which the ECO stages rebuild the same final
DEF (SHA-256 `6da774ec...`).

Open at the ECO level, each in `signoff/pending`:

- `vcatrx_octets_good:electrical:port_buffers` and `vcatrx_octets_good:parasitics:*`
  (`tool:`), the two drop-port rows of release 1.0, since the ECO keeps its ports, pins and
  partitions. The sign-off command of this machine (1.6d) still fails both; `make drop-buffers`
  on the ECO level stands in and passes.
- `vcatrx_octets_good:equiv:registers` (`tool:`): the check leaves 4 of 5,745 registers of the
  FCS check undecided against the patched synthesis, which rebuilds that unit's XOR trees, while
  the routed ECO keeps release 1.0's. The `rtl` check passes against the patched RTL, and
  `make eq-eco` proves the ECO's routed netlist equivalent to the patched RTL with the
  equivalence tool. Release 1.0 is not open on this row.

Known weaknesses of release 1.1:

- The clearing write in the same cycle as an increment is checked exactly only with a probe in
  `reg_hub` (`make eco-bench-probe`, RTL only): from the ports, a clear that drops the increment
  looks like a correct clear one cycle later, so the sign-off bench checks it in its port-only
  form.
- One scan-enable leaf hangs on a tree net 728 um from the new logic, since the nearer nets had
  no free load. Only scan shift times that net.
- The released top has no spare cells, so a metal-only version of such a change is not possible
  (what it would need is in the record).
- The release 1.1 testbench showed that a partition write repeated a few core cycles apart can
  be seen at the ports, which undermines the argument for one of release 1.0's five mutant
  survivors (`vcatrx:mutants:all`).

| target (release 1.1) | limit | measured | run |
|---|---|---|---|
| ports, pins, pin order, outline, placement | unchanged | unchanged, filler aside | c3c8996 and fb50e70, frozen |
| cells moved, removed | 0, 0 | 0, 0 | fb50e70 record run |
| cells added | at most 578, derived in the record | 510 | fb50e70 record run |
| nets rerouted | | 1,128 | fb50e70 record run |
| setup, hold, ECO level | >= 0 | +0.367 ns (slow), +0.093 ns (fast); release 1.0: +0.573, +0.090 | fb50e70 whole run |
| flat timing, ECO level with the routed partitions | >= 0 | setup +0.424 ns, hold +0.087 ns | fb50e70, `make eco-checks` |
| port skew at the port registers | 0.5 ns (func), 1.2 ns (shift) | worst +0.289 ns (func, a new flop) | fb50e70, `make eco-checks` |
| clock slew | <= 150 ps | pass (154.2 ps at c3c8996, before the mend) | fb50e70 whole run |
| DRC, LVS of the ECO level | 0, clean | 0 (11,084 s), clean | fb50e70 whole run |
| equivalence | proved | rtl pass; equiv 4 registers undecided (pending); `eq-eco` equivalent | fb50e70 |
| testbench on RTL, synthesized and routed netlists | pass | 7 runs and 14 gate-level runs pass | fb50e70 whole run |
| same-cycle clear, exact | increment kept | 5 clears on an increment kept it | fb50e70, `make eco-bench-probe` |
| mutants, all and control | >= 85% and 70% | 86.7% (26 of 30) and 80% | fb50e70 whole run |
| scan shift | 10 chains | 10 pass; chain 8 has 71 more flops, the others are unchanged | fb50e70, `make eco-checks` |
| reset | trees, no unknown output | core reset 3,293 pins behind 6 buffers; no unknown output | fb50e70, `make eco-checks` |
| static IR drop, current density | 36 mV, LEF limit | 1.039 mV (VDD), 0.893 mV (VSS); 0.098 | fb50e70, `make eco-checks` |
| power, bench activity | | 105.32 mW with the four partitions | fb50e70 record run |
| sky130 reference, patched RTL | byte for byte | 170 packets, 59,938 bytes, identical in RTL, IHP and sky130 | fb50e70, `make eco-checks` |
| CI on a clean checkout | about 20 minutes | 17 min 54 s at d608242, beside a sign-off run (24 min 11 s at 931c0fe under more load) | `bash .ci/run` |

## Release 1.2

Release 1.2 is the base for the next tape-out. It adds groups of spare cells to both levels, so
that a later change can be made in the metal layers alone, and changes nothing else: function,
register map, `ID` (0x5643_0002), ports, pins, pin order and outlines stay, and no released cell
moves. `vcatrx_line_spares` is the partition of release 1.0 with 31 groups (the LEF macro and
module keep the name `vcatrx_line`), and `vcatrx_spares` is the top of release 1.1 with 45
groups, reading the partition by the views of `vcatrx_line_spares`. `make spares` adds them by
ECO on the routed databases with the stages of `flow/spares/`, which share the placement and
routing procedures of `flow/eco/`: filler is taken out where a spare goes, every released cell
is locked, the gaps are filled again and the tie nets are routed incrementally. Views, GDS and
hand-off constraints follow (`make spares-handoff`). Each level has its own sign-off
configuration (`signoff/vcatrx_line_spares.toml`, `signoff/vcatrx_spares.toml`) with a
`[frozen]` table against its start database and goals whose ceilings the record derives. The
record is `runs/records/spares-1-2.rst`, and `doc/integration.rst` tells how to use the spares.

A group holds two scan flops, four NAND2, two NOR2, an AOI21, an OAI21, two inverters, an XOR2
and a MUX2, the cells that hook a change to the trees (two leaf buffers, a branch buffer, a
scan-enable inverter, two delay cells, four near SRAM pins, and two antenna diodes) and seven
tie cells: 29 cells, each input on a tie cell of its group, named `spare_GG_KIND_N`. Groups
are placed for coverage first, so that every logic cell, tree buffer and repeater lies within
200 um of one. The own scan, floorplan, reset-tree and flat timing checks leave a spare flop out
only while it is idle, and say how many they left out.

![Spare groups of the top](doc/images/vcatrx_spares.png)

The top's 45 groups (highlighted) along the repeater row above the partitions and in the dense
centre; the partition's 31 are in `doc/images/vcatrx_line_spares.png` (`make spares-pictures`).

### Status of release 1.2

One `make -j4 signoff` ran end to end on a clean checkout of commit 576fdb7 (270 minutes,
record `runs/records/closing-run-1-2.rst`), with the three tops side by side. Every step passed;
the routed DEF files of releases 1.0 and 1.1 equal their recorded hashes. Verdicts: `vcatrx_line`
PASS; `vcatrx` OPEN only on the two drop-port `tool:` rows (its `mutants` now pass);
`vcatrx_octets_good` OPEN on its recorded rows; `vcatrx_line_spares` OPEN on `rebuilt`;
`vcatrx_spares` OPEN on the two drop-port rows and `levels`. Its figures equal those below,
which come from the build of commit 8e2a689. Later commits change documents and records only; the build applies none of the placement patch kept under `runs/records`. Memory came
within 435 MB of the machine's 47 GB while the three tops' DRC decks ran together.

- `vcatrx_line_spares`: the whole run passed 30 checks and failed `rebuilt` and `record` (the
  figures were recorded after it). With the recorded figures and the pending row below, its
  verdict is **SIGNOFF OPEN**, not PASS.
- `vcatrx_spares`: the whole run on the same build gave **SIGNOFF OPEN** with 29 checks passed
  (DRC 0 in 9,837 s, LVS clean, equiv against the routed 1.1 netlist, rtl, frozen, goals,
  record, clocks, slack, mutants), open only on `parasitics` and `electrical`, the two drop-port
  rows of every top, and on `levels`, since the partition's run is open.
- Every own check passed on both new levels: scan flush through the ten chains, chain lengths as
  in release 1.1, flat timing and port skew, reset trees, drop buffers, placement and floorplan,
  kits, spare distance and free-load lists, the four-state reset check on both routed netlists,
  IR sum (1.039 mV VDD, 0.894 mV VSS) and current density (0.098 of the limit), and the sky130
  comparison of the routed 1.2 netlists (170 packets, 59,938 bytes, identical).
- The readiness trial passed frozen (`base_layers`), clocks, slack and antenna at both levels,
  the scan flush with its ten extra flops and the reset trees (`make spares-trial-checks`).

Release 1.2 is therefore **not signed off**. Open, each in `signoff/pending`:

- `vcatrx_line_spares:rebuilt:*`: the partition's timing views are not within 1% of release
  1.0's. The tie nets and the 234 released wires that the router moves where they shut a spare's
  pins in shift 72 of the slow view's entries, 57 of the typical's and 32 of the fast's by more
  than 1% and 0.5 ps, at most 4.4 ps, all setup and hold constraints of `req_column` and `cfg`
  inputs. The LEF is equal, and the clock latency arcs move by at most 1.6 ps (0.1%). Holding
  every released wire while routing the tie nets left 214 spare pins without access, so the
  router is let move them. Scratch runs outside the committed flow found the cause (record of the
  spare ECO, section "Why the partition's timing views move"): the port budgets follow the
  registers' mean clock arrival, which the tie nets' and moved wires' coupling to clock nets
  raises by 0.47 ps. Short clustered tie nets, hookup pins clear of released wires and margins
  around the port-cone and clock wires brought every timing value within 1% or 0.5 ps, but then
  left a logic cell at the north edge 239 um from a group (limit 200 um): the band under the
  north ports has no free site outside the margins. A second round (same record, section
  "Pieces with their own tie cells"; placement kept as `runs/records/spares-1-2-pieces.patch`,
  not applied) gave each spare its own tie cell and kept pieces clear of the port cones and of
  the whole clock paths of the port registers. Every setup and hold value of the three views then
  stayed within 1% or 0.5 ps. Only the fast view's `scan_out[0]` fall transition still failed:
  it moved by 0.08 ps, and its table kept one more index point. The farthest logic cell then lay
  219.8 um from a group. The two limits pull against each other there, and the committed flow is
  unchanged.
- `vcatrx_spares:levels:*`: follows from the partition's open item.
- `vcatrx_spares:electrical:port_buffers` and `vcatrx_spares:parasitics:*` (`tool:`), the two
  drop-port rows of every top, with `make drop-buffers` standing in. Run again with signoff 1.6d
  on 2026-12-22, they find the same 164 drop nets, as does the ECO level's `equiv` row its 4
  undecided registers.

Known weaknesses of release 1.2:

- `make signoff` runs the whole sign-off of three tops side by side, each about 3.3 hours, most
  of it one DRC deck on one core. A top's run holds about 7 GB, and its other DRC decks several
  GB more in their first 40 minutes; one run of the 1.2 top was killed for memory while the
  partition's whole run, the trial's runs and other checks went beside it. `make signoff` runs
  both partitions side by side from the start, so the 1.2 top starts when its partition's longer
  run ends, some 15 minutes after the other two tops. The closing run of 576fdb7 ended in 270 minutes, but
  memory came within 435 MB of the machine's 47 GB while the three DRC decks ran together.
- The top needs 45 groups for coverage where about 35 were planned, and its densest group, under
  the AXI4-Stream pins, spreads 134 um around its centre.
- Free reset loads are scarce (10 of 535 leaf nets in the partition, 9 of 428 at the top), so a
  spare flop takes its reset a level or more above its neighbours. The trial did so at both
  levels and met recovery and removal.
- The layout stages hash absolute paths: a build made from another folder that links to the
  same layouts rewrote the partition's stage hashes and its layout was run again (the DEF came
  out equal).

| target (release 1.2) | limit | measured | run |
|---|---|---|---|
| ports, pins, pin order, outline, placement, clock tree | unchanged, spares excepted in the clock tree | unchanged; 62 and 90 spare flops excepted | 8e2a689, frozen of both levels |
| cells moved, removed | 0, 0 | 0, 0 (partition); 0, 0 (top) | 8e2a689, goals |
| cells added | 961 and 1,305, derived in the record | 845 (partition); 1,215 (top); antenna diodes are not counted | 8e2a689, goals |
| nets rerouted | 1,558 and 2,250, derived in the record | 451 (partition); 676 (top) | 8e2a689, goals |
| groups | about 30 and 35 | 31 and 45 (coverage) | 8e2a689, `make spares` |
| distance of a logic cell to a group | <= 200 um | 188.3 um (95th percentile 152.5 um); top 196.0 um (164.8 um) | 8e2a689, `make spare-distance` |
| partition utilization | <= 52.5% | 52.3% (51.8% in release 1.0) | 8e2a689, floorplan check |
| keep-out, channels | no group | none | 8e2a689, `make spare-distance` |
| partition LEF | equal to release 1.0's | equal | 8e2a689, rebuilt |
| partition Liberty | within 1% | 72, 57 and 32 entries beyond 1% and 0.5 ps, at most 4.4 ps (pending) | 8e2a689, rebuilt |
| partition clock latency at its pins | as release 1.0 | within 1.6 ps (0.1%) | 8e2a689, timing views |
| setup, hold, partition | >= 0 | +0.691 ns (slow), +0.061 ns (fast); release 1.0: +0.692, +0.062 | 8e2a689, whole run |
| setup, hold, top | >= 0 | +0.366 ns (slow), +0.094 ns (fast); release 1.1: +0.367, +0.093 | 8e2a689, figure run of the top |
| flat timing, both levels | >= 0 | setup +0.424 ns, hold +0.086 ns; 338 spare flops left out | 8e2a689, `make spares-flat-timing` |
| port skew | 0.5 ns (func) | worst +0.289 ns | 8e2a689, `make spares-port-skew` |
| DRC, LVS | 0, clean | partition 0 (3,240 s), clean; top 0 (9,837 s), clean | 8e2a689, whole runs |
| equivalence | proved | partition equiv and rtl pass; top equiv against the routed 1.1 netlist and rtl pass | 8e2a689, whole runs |
| size with the routed 1.1 netlist as the top's reference | at most 1.5 x 25,000 cells | 35,181 | 8e2a689, size check of the top |
| mutants, all and control | >= 85%, 70% | partition 86.7%, 75%; top 86.7% (26 of 30), 80% | 8e2a689, whole runs |
| scan flush | 10 chains, lengths as released | 10 pass, lengths of release 1.1 | 8e2a689, `make spares-scan-flush` |
| spare checks fail on a bad copy | fail | trace, chain cover, reset tree, flat timing and distance each fail | 8e2a689, `make spare-bad-checks spare-bad-distance spares-flat-bad` |
| power | | partition 20.38 mW; top 105.35 mW (105.32 in release 1.1) | 8e2a689, whole runs |
| readiness trial | frozen, clocks, slack, antenna, scan, reset trees | all pass at both levels | 8e2a689, `make spares-trial-checks` |
| release 1.0 and 1.1 DEF files | recorded hashes | equal | 8e2a689, `make release-defs` |
| CI on a clean checkout | about 20 minutes | 15 min 54 s at a49dde0 (20 min 57 s at 8e2a689 beside sign-off runs) | `bash .ci/run` |

## Using it

Tools needed: the `signoff` command, which is the project's sign-off, the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps,
OpenROAD, Verilator, KLayout, Rumur (for `make model`), and the IHP SG13G2 and
sky130A kits under `$PDK_ROOT`. Every result goes to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` on a clean checkout (17 minutes at 4052ba8) |
| `make ci` | function checks of both levels with coverage and mutants, synthesis, placement of the partition with its placement and floorplan checks and equivalence, and early sign-off of the placed partition and the synthesized top |
| `make -j4 signoff` | everything from a clean checkout: synthesis, layout of both levels to GDS and the hand-off views of releases 1.0, 1.1 and 1.2 and the readiness trial, then the whole sign-off runs of the five levels, the rate check, every own check of each release and the DEF hash check side by side, each into `build/signoff/steps/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make bench` | the seven testbench runs |
| `make model` | the Murphi models (about ten minutes, outside CI) |
| `make synth`, `make synth-units`, `make synth-depth` | netlists of both levels, the size of each unit, and the STAGE_DEPTH study |
| `make place`, `make route` | the layout of both levels to placement, or to GDS and views |
| `make scan-flush`, `make reset-check`, `make reset-tree` | scan shift through the ten chains, the four-state reset check, and the reset trees of the routed levels |
| `make flat-timing`, `make port-skew` | timing of the top with the routed partitions flat under it, and clock arrival at the port registers |
| `make ir-sum`, `make current-density` | the static IR drop of both levels added per rail, and DC current density of both grids |
| `make sky130-compare` | the workload on the RTL, the IHP and the sky130 netlists, packets compared byte for byte |
| `make drop-buffers`, `make layout-kits`, `make floorplan-check-routed` | the drop ports' buffers, the kit of the routed netlists, and the floorplan and scan targets of the routed levels |
| `make eco-sources`, `make eco-bench`, `make eco-bench-probe` | release 1.1: the patched copy of the sources, its seven bench runs, and the hdlc run with the hub probe that times clearing writes exactly |
| `make eco`, `make eco-handoff` | release 1.1: the patched synthesis, the ECO stages on the released top to GDS and views, and the views in `build/eco/octets_good/handoff/` |
| `make eco-checks`, `make eq-eco`, `make eco-picture` | release 1.1: every own check on the ECO level, the routed ECO netlist proved against the patched RTL, and the picture of the added cells |
| `make spares`, `make spares-handoff` | release 1.2: the spare stages on the routed 1.0 partition and 1.1 top to GDS and views, and the views of both levels in `build/spares/handoff/` |
| `make spares-checks` | release 1.2: every own check on both levels with spares, each into `build/spares/checks/steps/` |
| `make spare-distance`, `make spare-hookup`, `make spares-hookup-doc` | release 1.2: the distance from every logic cell to its nearest group, the free clock, reset and scan-enable leaves beside each group, and those lists copied to `doc/spares/` |
| `make spare-bad-checks`, `make spare-bad-distance`, `make spares-flat-bad`, `make release-defs-bad` | copies that the spare-aware checks and the DEF hash check must fail, and the proof that they do |
| `make spares-trial`, `make spares-trial-checks` | the readiness trial: a practice metal-only change on each 1.2 level and its checks |
| `make release-defs` | the routed DEF files of releases 1.0 and 1.1 against `runs/release_defs.sha256` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `line/` the partition, `top/` the top, `common/` package and synchronizers, `ihp/` and `sky130/` the wrappers of SRAM and clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the alignment protocol and the request pipeline |
| `constraints/` | SDC of both levels, functional and scan shift modes |
| `flow/` | layout stages of both levels, the ECO stages of release 1.1 (`flow/eco/`) and the spare stages and readiness trial of release 1.2 (`flow/spares/`) |
| `tools/` | everything that names the flow's tools: make rules, the synthesis scripts, equivalence jobs, versions (`tools/README.rst`) |
| `designs/`, `signoff/` | sign-off configuration of each level, locked limits, open items |
| `eco/` | release 1.1 (`eco/octets_good/`): the RTL and testbench patches, the logic that the ECO adds, and the make rules of the patched copy and of the own checks on the ECO level; release 1.2 (`eco/spares/`): the make rules of the own checks, the trial's checks and the pictures |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, integration notes, port record, design review, models |
| `runs/` | the table of runs and a record of each run that decided something |

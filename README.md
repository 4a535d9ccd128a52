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

The routed top of release 1.3: the four partitions abut the south edge with
20 um channels, the top's own logic fills the rows above them around the AXI4-Stream pins at the
centre of the north edge, and the process-monitor keep-out stands north of `u_line2`. The
partition alone is in `doc/images/vcatrx_line.png`: its four SRAMs sit in the corners with their
pins facing the central logic band. Both pictures are drawn by `scripts/layout_picture.tcl` from
the routed DEF files (`make layout-pictures`) and scaled down.

## Status

Release 1.3 is the current design: the function of release 1.1 (with `OCTETS_GOOD` at 0x0038 and
`ID` 0x5643_0002) and two mends, laid out anew from the RTL by the flow of both levels. The mends
are:

- The partition keeps H4[7:4] of every H4 of a member, where it kept only that of an H4 whose
  received MFI1 was 0. One wrong MFI1 at MFI1 0 made the next H4's MFI2 compare fail too, so that
  a member could lose its lock after two wrong H4s with a good one between them.
- The register port's read data and access words have no reset. The read data loads when an
  access completes, and the address, data and direction load when a request is launched. A core
  reset just before `reg_ack` rose returned a cleared read word (an `ID` of 0) or lost a write,
  and a register reset could show the core side a partly cleared access.

The testbench checks both cases (`caught_up` and the end of `core_reset`); each check fails on
the RTL before its mend. The record is `runs/records/release-1-3.rst`. The RTL was frozen at
commit 096a086 (STAGE_DEPTH 2); the changes since are the octet count folded in from the release
1.1 patch (commit f06d3d2) and the two mends (commit 9eb300c).

The hdlc run of the testbench also sends frames that share a destuffer word: groups of frames of
one or two data bytes, three of each group aborted, so that one 12-byte word holds two or three
whole frames, each delivered as a beat of its own and checked byte by byte (commit 7ad44c1). No
earlier run sent two whole frames in one word, and a fault in `axis_output` that takes the second
such beat from the first frame's start passed every test; it fails the hdlc run now, as does the
like fault of the third beat (record `runs/records/hdlc-short-frames.rst`). The RTL is unchanged.

Release 1.3 has no spare cells. The functional ECO of release 1.1, the spare cells of release
1.2 and its readiness trial are no longer part of the build, CI or `make signoff`: their patches,
stages, make includes and sign-off configurations stay in the tree (`eco/`, `flow/eco/`,
`flow/spares/`, `tools/eco.mk`, `tools/eco_checks.mk`, `tools/spares.mk`,
`scripts/spare_checks.mk`, `signoff/vcatrx_octets_good.toml`, `signoff/vcatrx_line_spares*.toml`,
`signoff/vcatrx_spares*.toml`, `runs/release_defs.sha256`, `doc/spares/`) and run at commit
9313522, the last commit whose build holds them. The placement and routing procedures of
`flow/eco/placement.tcl` also serve the top's repair on extracted routes in release 1.3.

One `make -j4 signoff` ran end to end on a clean checkout of commit 2980053, placed where `lock`
finds the locked limits (record `runs/records/hdlc-short-frames.rst`, 108 minutes, exit 0). It rebuilt the
same routed DEF of the top as the run on commit 134b058 (SHA-256 `170ce2fc...`, record
`runs/records/release-1-3.rst`), and every step passed:

- `vcatrx_line`: **SIGNOFF PASS**, every check of the whole run passed, `lock` too (DRC 0 in
  1,358 s).
- `vcatrx`: **SIGNOFF OPEN** with 29 checks passed, open only on `parasitics` and `electrical`,
  whose misses are the two `tool:` rows of `signoff/pending` below, tried again with signoff
  1.6d and the same misses. DRC (0 violations, 4,838 s), LVS, `lock`, `levels`, `mutants` and
  `record` pass.
- Every own check passed: the rate check, flat timing and port skew, IR sum and current density,
  scan flush, the four-state reset check, the sky130 comparison, the kit checks, the drop-port
  buffers, the reset trees and the placement and floorplan checks.

Commits after 2980053 change the testbench's hdlc run (the short frames above), the
specification's row for it, records and this file. The function checks of both levels (`lock`,
`design`, `bench`, `gatesim`, `coverage`, `mutants`) ran on commit 78d170e with the netlists of
that run, and all passed.

The design is therefore **not signed off**: the top stays open on the two rows of
`signoff/pending`, both faults of the sign-off command.

- `vcatrx:electrical:port_buffers` and `vcatrx:parasitics:*` (`tool:`): sign-off reads each
  partition by its timing view, so at the 164 drop ports, where the partitions abut the south
  edge, it finds no buffer and no wire. `make drop-buffers` stands in for both and passes.

Known weaknesses, not mended:

- The testbench does not see the destuffer's word boundaries, so it cannot count the words that
  held two or three whole frames: that they occur is shown by the two faults of
  `runs/records/hdlc-short-frames.rst` failing the hdlc run, not by a check inside the run. No
  run sends an oversize tail behind a whole frame in one word, which needs `MAX_FRAME` of 3 or
  less. The scoreboard takes any prefix of an aborted frame, so a two-byte aborted frame that
  lies wholly in one word and lost its second byte would pass.
- Detailed routing took 0.8 ns from a read-pointer path of the output queue beyond what global
  routing foretold, and repair on global routes reached only +0.778 ns of the 1.5 ns that it aims
  to keep in hand there. The top's repair on extracted routes (`flow/top/routed_repair.tcl`)
  mends that path and one output 0.9% over its load limit by sizing three cells. That stage
  warns that a switching neighbour could move one reset-tree net (`reset_1_tree_net_3_0`) by
  0.72 of the supply. No limit judges crosstalk, and the warning was not looked into.
- Flat hold across the hierarchy is +0.009 ns in shift mode at the fast corner, against +0.087 ns
  in release 1.0.
- Repair still adds delay on the net from each reset synchronizer's multiplexer to the root of
  its tree (4 buffers ahead of the first branch of the top's core reset), and the reset ports'
  nets into the top's synchronizers keep 8 (`core_rst_n`) and 15 (`reg_rst_n`) buffers. Both are
  shared by every pin and pass the reset-tree check.
- The static IR drop is judged with the supply ideal at every supply pin of a level, as no
  package or chip grid is known.
- The tests of the two mends have limits of their own, listed in `runs/records/release-1-3.rst`: a write performed before a core
  reset and cleared by it looks at the ports like one never performed, each access kind meets
  `reg_ack` at one phase of the two clocks, the group is not yet running during the MFI2 check,
  and on the RTL before the mend that check compared against the nibble's reset value rather than
  the previous multiframe's.
- The top's repair stage collects the nets of its changed cells with a loop that nearly repeats
  one of the release 1.1 routing stage, which stays as it was.
- The timing-view scripts of the two levels, and the cluster code of reset trees and tie cells,
  are near copies of each other.
- The rate figure reads low when the output holds beats in the window; the workload keeps
  `m_axis_tready` high there, so it errs toward failing.
- The mutant tests of the third round place their H4 events in LOAD by latencies that the
  specification does not give, checked at run time. A loss of multiframe before LOAD would look
  the same at the ports as one in LOAD. How the stop latency relates to the request pipeline is
  left open by the specification.
- The clearing write in the same cycle as an increment of `OCTETS_GOOD` is checked exactly only
  with a probe in `reg_hub` (`make bench-probe`, RTL only). From the ports, a clear that drops
  the increment looks like a correct clear one cycle later.
- The top's placement and floorplan checks run in `make signoff`, not in CI, which does not
  place the top.
- Global routing estimated the top's line_clk tree at 1.56 ns, where extraction gives 0.676 ns
  (release 1.0; not measured again).
- The pictures are scaled down from those of `make layout-pictures`.

## Targets and results

"partition" and "top" in the last column are the whole sign-off runs of the two levels in the
`make -j4 signoff` run of commit 2980053 on a clean checkout, and the make targets named there
ran as its steps. "Function checks at 78d170e" are `--only lock,design,bench,gatesim,coverage,mutants`
runs of both levels on that commit's testbench, with the netlists of that run.

| target | limit | measured | run |
|---|---|---|---|
| setup, routed partition, every corner and mode | >= 0 | +0.422 ns (slow) | partition |
| hold, routed partition, every corner and mode | >= 0 | +0.036 ns (fast) | partition |
| setup, routed top | >= 0 | +0.462 ns (slow) | top |
| hold, routed top | >= 0 | +0.089 ns (fast) | top |
| flat timing, both levels, slow and fast, func and shift | >= 0 | setup +0.457 ns, hold +0.009 ns (shift, fast) | `make flat-timing` |
| port skew at the port registers | 0.5 ns (func), 1.2 ns (shift) | worst 0.141 ns (func) and 0.233 ns (shift) from the mean | `make port-skew` |
| recovery and removal, partition | >= 0 | recovery +6.092 ns (slow), removal +0.702 ns (fast) | partition |
| DRC, LVS (partition) | 0, clean | 0 (1,358 s), clean | partition |
| DRC, LVS (top) | 0, clean | 0 (4,838 s), clean | top |
| reset distribution | trees, fanout <= 8 | top core reset: 3,261 pins behind 7 buffers each; no chain after a branch | `make reset-tree` |
| static IR drop, both levels added | <= 36 mV a rail | 0.823 mV (VDD), 0.906 mV (VSS) | `make ir-sum` |
| DC current density | <= the technology LEF's | worst 0.117 of its limit (Metal1 of the partition) | `make current-density` |
| power, bench activity | | partition 20.24 mW; top 106.87 mW with the four partitions | partition, top |
| rate into the destuffer, backlogged | 12 bytes a cycle | 12.000000 at STAGE_DEPTH 1, 2 and 3 | `scripts/rate_check.sh` |
| request to destuffer input | <= 6 cycles | 5 cycles, held by an RTL assertion | bench (every run) |
| bench run time | < 40 s | 25.9 s (partition) and 22.8 s (top) of simulation for seven runs | function checks at 78d170e |
| coverage, lines and branches | >= 90% | 100% and 99.1% (partition); 99.5% and 99.0% (top) | function checks at 78d170e |
| mutants, all and control (top) | >= 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | function checks at 78d170e |
| mutants, all and control (partition) | >= 85% and 70% | 86.7% (26 of 30) and 85% (17 of 20) | function checks at 78d170e |
| scan shift through every chain | 10 chains | 10 pass, 28,193 scan flops, all on chains | `make scan-flush` |
| no control output unknown after reset | none | none, RTL and routed netlists of both levels | `make reset-check` |
| sky130 reference packets | byte for byte | 170 packets, 59,938 bytes, identical in RTL, IHP and sky130 netlists | `make sky130-compare` |
| sky130 cells in IHP netlists | none | none, synthesized and routed | `make synth-kits layout-kits` |
| equivalence, synthesized and routed netlists | proved | equivalent, both levels | equiv and rtl checks |
| partition size | about 17,000 cells; planned 23,000 | 22,926 | partition |
| top size | about 16,000 cells of its own; planned 25,000 | 25,657 | top |
| partition utilization and aspect | 52%, 1.5:1 | 51.8%, 1.501 | partition |
| partition die | 2,300,000 to 2,400,000 um2 | 1251.36 x 1878.66 um (2,350,880 um2) | partition |
| top die | 12,800,000 to 13,500,000 um2 | 5065.44 x 2638.44 um (13,364,860 um2), aspect 0.521 | top |
| channels, keep-out | <= 20 um, 250 x 250 um | 20.00 um, 250 x 250 um at (3544.08, 1878.66), empty | floorplan check |
| CI on a clean checkout | about 20 minutes | 8 min 54 s at 80f7475 with an empty HOME (9 min 18 s at 6173f62) | `bash .ci/run` |

## Earlier releases

Each earlier release is built and signed off at commit 9313522 (`make -j4 signoff` there builds
all three). Their closing runs, records and open rows:

| release | what it is | closing run | verdicts |
|---|---|---|---|
| 1.0 | both levels laid out from the RTL of commit 096a086 | 82f9ca1 (`closing-run.rst`), again at 576fdb7 (`closing-run-1-2.rst`) | `vcatrx_line` PASS; `vcatrx` OPEN on the two drop-port `tool:` rows |
| 1.1 | `OCTETS_GOOD` by functional ECO on the routed 1.0 top (`eco-octets-good.rst`) | fb50e70 and 576fdb7 (`closing-run-1-1.rst`, `closing-run-1-2.rst`) | `vcatrx_octets_good` OPEN on the drop-port rows and `equiv:registers` (`tool:`, 4 registers of the FCS check undecided; `make eq-eco` proves the ECO) |
| 1.2 | 31 and 45 groups of spare cells by ECO on the routed 1.0 partition and 1.1 top (`spares-1-2.rst`) | 576fdb7 (`closing-run-1-2.rst`) | `vcatrx_line_spares` OPEN on `rebuilt` (its timing views moved by up to 4.4 ps from release 1.0's); `vcatrx_spares` OPEN on `levels` and the drop-port rows |

Releases 1.0 to 1.2 carry both defects that release 1.3 mends.

## Using it

Tools needed: the `signoff` command, which is the project's sign-off, the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps,
OpenROAD, Verilator, KLayout, Rumur (for `make model`), and the IHP SG13G2 and
sky130A kits under `$PDK_ROOT`. Every result goes to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` on a clean checkout (9 minutes at 80f7475) |
| `make ci` | the function checks of both levels with coverage and mutants (`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, placement of the partition with its placement and floorplan checks and equivalence, and early sign-off of the placed partition and the synthesized top |
| `make -j4 signoff` | everything from a clean checkout: synthesis, layout of both levels to GDS and the hand-off views, then the whole sign-off runs of both levels, the rate check and every own check side by side, each into `build/signoff/steps/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make bench`, `make bench-probe`, `make bench-model` | the seven testbench runs, the hdlc run with the hub probe that times clearing writes of `OCTETS_GOOD` exactly, and the reference model on its own stimulus |
| `make model` | the Murphi models (about ten minutes, outside CI) |
| `make synth`, `make synth-units`, `make synth-depth` | netlists of both levels, the size of each unit, and the STAGE_DEPTH study |
| `make place`, `make route` | the layout of both levels to placement, or to GDS and views |
| `make scan-flush`, `make reset-check`, `make reset-tree` | scan shift through the ten chains, the four-state reset check, and the reset trees of the routed levels |
| `make flat-timing`, `make port-skew` | timing of the top with the routed partitions flat under it, and clock arrival at the port registers |
| `make ir-sum`, `make current-density` | the static IR drop of both levels added per rail, and DC current density of both grids |
| `make sky130-compare` | the workload on the RTL, the IHP and the sky130 netlists, packets compared byte for byte |
| `make drop-buffers`, `make layout-kits`, `make floorplan-check-routed` | the drop ports' buffers, the kit of the routed netlists, and the floorplan and scan targets of the routed levels |
| `make layout-pictures` | the pictures of both routed levels |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `line/` the partition, `top/` the top, `common/` package and synchronizers, `ihp/` and `sky130/` the wrappers of SRAM and clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the alignment protocol and the request pipeline |
| `constraints/` | SDC of both levels, functional and scan shift modes |
| `flow/` | layout stages of both levels; the ECO stages of release 1.1 (`flow/eco/`) and the spare stages of release 1.2 (`flow/spares/`), which run at commit 9313522 |
| `tools/` | everything that names the flow's tools: make rules, the synthesis scripts, equivalence jobs, versions (`tools/README.rst`) |
| `designs/`, `signoff/` | sign-off configuration of each level, locked limits, open items |
| `eco/` | the patches and make rules of release 1.1 (`eco/octets_good/`) and the make rules of the checks of release 1.2 (`eco/spares/`), which run at commit 9313522 |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, integration notes, port record, design review, models |
| `runs/` | the table of runs and a record of each run that decided something |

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

The routed top (layout of commit 7e8a3d8, runs `line-route-5` and `top-s3`): the four partitions
abut the south edge with 20 um channels, the top's own logic fills the rows above them around the
AXI4-Stream pins at the centre of the north edge, and the process-monitor keep-out stands north
of `u_line2`. The partition alone is in `doc/images/vcatrx_line.png`: its four SRAMs sit in the
corners with their pins facing the central logic band. Both pictures are drawn by
`scripts/layout_picture.tcl` from the routed DEF files.

## Status

The RTL is frozen at commit 096a086 (STAGE_DEPTH 2). The layouts of both levels were rebuilt at
commit 7e8a3d8, whose flow gives every synchronized reset a buffer tree in place of the repair
chains it had. On that layout:

- The partition `vcatrx_line` passed every check of a whole sign-off run but `record` (run
  `line-s3`), whose figures then moved with the new layout. They were recorded again (runs
  `line-record`, `top-record`).
- The top `vcatrx` passed setup, hold, clocks, structure and crossings (run `top-s3`); its
  electrical and parasitics items fail only on the two `tool:` rows below.
- The closing `make signoff` run, from a clean checkout of commit 82f9ca1, is not finished. The
  design is **not signed off**, and the figures below are those of the runs named beside them.

Open, each in `signoff/pending` with its figure and reason:

- `vcatrx:mutants:all`: the top's draw catches 25 of 30 over all modules after three rounds of
  tests (85% needed); control logic catches 16 of 20. Of the five survivors, two are shown
  equivalent at the ports by a model and three only argued (`runs/records/mutants-4.rst`).
- `vcatrx:electrical:port_buffers` and `vcatrx:parasitics:*` (`tool:`): sign-off reads each
  partition by its timing view, so at the 164 drop ports, where the partitions abut the south
  edge, it finds no buffer and no wire. `make drop-buffers` stands in for both.
- The static IR drop is judged with the supply ideal at every supply pin of a level, as no
  package or chip grid is known.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, routed partition, every corner and mode | >= 0 | +0.692 ns (slow) | `line-s3`, 7e8a3d8 |
| hold, routed partition, every corner and mode | >= 0 | +0.062 ns (fast) | `line-s3`, 7e8a3d8 |
| setup, routed top | >= 0 | +0.573 ns (slow) | `top-s3`, 7e8a3d8 |
| hold, routed top | >= 0 | +0.090 ns (fast) | `top-s3`, 7e8a3d8 |
| recovery and removal, partition | >= 0 | recovery +5.525 ns (slow), removal +0.486 ns (shift, fast) | `line-s3`, 7e8a3d8 |
| DRC, LVS (partition) | 0, clean | 0, clean | `line-s3`, 7e8a3d8 |
| DRC, LVS (top) | 0, clean | not yet run on this layout; 0 and clean on the layout of 096a086 | `top-signoff-1`, 6161fea |
| reset distribution | trees, fanout <= 8 | 4,207 pins of the partition's core reset behind 8 buffers each, no chain after a branch | `make reset-tree`, 7e8a3d8 |
| static IR drop, both levels added | <= 36 mV a rail | 1.039 mV (VDD), 0.892 mV (VSS) | `make ir-sum` (run `ir-outside`), 7e8a3d8 |
| power, bench activity | | partition 20.38 mW; top 104.9 mW with the four partitions | `line-s3`, `top-record`, 7e8a3d8 |
| rate into the destuffer, backlogged | 12 bytes a cycle | 12.000000 at STAGE_DEPTH 1, 2 and 3 | bench workload and `scripts/rate_check.sh`, fdaa9f5 |
| bench run time | < 40 s | 37.2 s of simulation on a loaded machine (seven runs) | `line-s3`, 7e8a3d8 |
| coverage, lines and branches | >= 90% | 100% and 99.1% (partition); 99.0% and 98.4% (top) | `line-s3`; mutants round 3, 82f9ca1 |
| mutants, all and control (top) | >= 85% and 70% | 83.3% (25 of 30) and 80% (16 of 20) | mutants round 3, 82f9ca1 |
| mutants, all and control (partition) | >= 85% and 70% | 86.7% (26 of 30) and 75% (15 of 20) | `line-s3`, 7e8a3d8 |
| partition size | about 17,000 cells (planned 23,000) | 22,926 | synthesis, 096a086 |
| top size | about 16,000 cells of its own (planned 25,000) | 24,928 | synthesis, 096a086 |
| partition utilization and aspect | 52%, 1.5:1 | 51.8%, 1.501 | `line-s3`, 7e8a3d8 |
| partition die | 2,300,000 to 2,400,000 um2 | 1251.36 x 1878.66 um (2,350,880 um2) | `line-s3`, 7e8a3d8 |
| top die | 12,800,000 to 13,500,000 um2 | 5065.44 x 2638.44 um (13,364,860 um2), aspect 0.521 | `top-record`, 7e8a3d8 |
| channels, keep-out | <= 20 um, 250 x 250 um | 20.00 um, 250 x 250 um at (3544.08, 1878.66) | floorplan check, 096a086 |

The own checks on the layout of 096a086 (flat timing setup +0.549 ns and hold +0.079 ns, port
skew 0.260 ns against 0.5 ns, scan flush through ten chains, the four-state reset check, the
sky130 comparison of 170 packets and 59,938 bytes, current density at 0.089 of the limit) run
again in the closing run on the present layout.

## Using it

Tools needed: the `signoff` command, which is the project's sign-off, the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps,
OpenROAD, Verilator, KLayout, Rumur (for `make model`), and the IHP SG13G2 and
sky130A kits under `$PDK_ROOT`. Every result goes to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | function checks of both levels with coverage and mutants, synthesis, placement of the partition with its placement and floorplan checks and equivalence, and early sign-off of the placed partition and the synthesized top |
| `make -j4 signoff` | everything from a clean checkout: synthesis, layout of both levels to GDS, the hand-off views, then both whole sign-off runs, the rate check and every own check side by side, each into `build/signoff/steps/` |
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

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `line/` the partition, `top/` the top, `common/` package and synchronizers, `ihp/` and `sky130/` the wrappers of SRAM and clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the alignment protocol and the request pipeline |
| `constraints/` | SDC of both levels, functional and scan shift modes |
| `flow/` | layout stages of both levels |
| `tools/` | everything that names the flow's tools: make rules, the synthesis scripts, equivalence jobs, versions (`tools/README.rst`) |
| `designs/`, `signoff/` | sign-off configuration of each level, locked limits, open items |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, integration notes, port record, design review, models |
| `runs/` | the table of runs and a record of each run that decided something |

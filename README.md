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

![Routed partition vcatrx_line](doc/images/vcatrx_line.png)

The routed partition (run `line-signoff-3`, layout of commit 096a086): the four SRAMs sit in the
corners with their pins facing the central logic band, the drop bus enters through the south
corridor, and every other signal leaves through the north corridor. The top, with the four
partitions on its south edge and the process-monitor keep-out north of `u_line2`, is in
`doc/images/vcatrx.png` (run `top-route-3`, same commit). Both pictures are drawn by
`scripts/layout_picture.tcl` from the routed DEF files.

## Status

The partition `vcatrx_line` is signed off: its whole sign-off run gave SIGNOFF PASS (run
`line-signoff-4`, commit ed3f411, layout of 096a086). The top `vcatrx`, and so the design, is
**not signed off**. The RTL is frozen at commit 096a086 (STAGE_DEPTH 2): from there
on an RTL change needs a reason from a report, a review or a failing test.

Both levels are synthesized, placed, routed and streamed to GDS by `make route`, and both went
through a whole `signoff run`. Figures below come from the layout of commit 096a086, which later
commits leave unchanged (they touch the testbench, the sign-off configuration, checks and
documents).

Closed: the specification, interface and design review; the Murphi models (`make model`); the
RTL of both levels; the testbench (seven runs, 12.00 bytes a cycle into the destuffer at every
depth); the constraints of both levels in both modes; equivalence of the synthesized and routed
netlists; every layout check of the partition's whole sign-off, DRC and LVS included; setup and
hold of both routed levels at every corner in both modes; the project's own checks (scan flush
through the ten chains, the four-state reset check, flat timing and port skew across the levels,
the floorplan and placement checks, the IR sum and current density, the rate at every depth, the
sky130 packet comparison, the kit checks and the drop-port buffers); and CI on a clean checkout.

Open, each in `signoff/pending` with its figure:

- Mutants: the top's draw catches 25 of 30 over all modules (85% needed); control logic passes
  with 14 of 20, and the partition's own draw passes with 26 of 30. The top's five survivors
  change no port behaviour that the specification lets a test see (`runs/records/mutants-2.rst`).
- Sign-off reads each partition at the top by its timing view, so two of its items cannot see
  what the abutted partitions do at the 164 drop ports: the port-buffer item finds no buffer
  (the partition's own input buffer is the port's buffer), and the parasitics item finds no wire
  on the drop nets (each port shape coincides with its partition's pin). Both stand as `tool:`
  rows, with `make drop-buffers` as the stand-in check.
- The top's whole sign-off (`top-signoff-1`, 6161fea): every item passes except the mutants and
  the two `tool:` rows, DRC (3 hours, one extra-rule deck on one core) and LVS included. Its
  structure, crossings and levels items passed in a rerun at 888c697, once the lockup latch and
  the resets that pass on to the partitions were listed and the partition had its own PASS.
- The partition (22,926 cells) and the top (24,928 cells) are well above the requirements'
  17,000 and 16,000. The locked limits plan 34,000 and 32,000, twice the requirements' figures,
  so the sign-off size check passes; this misstatement stands as the project row `planned_size`.
- The static IR drop is judged with the supply ideal at every supply pin of a level (the
  partition's TopMetal1 pins, the top's TopMetal2 pins), as no package or chip grid is known.
- `make signoff` holds the whole chain from a clean checkout, but it was not run end to end as
  one command: each of its steps was run on the layout of 096a086, from the runs named below.
- Known weaknesses: the layout stages hash absolute paths, so a checkout at another path redoes
  the layout; the IR checks refuse layouts given by paths outside the checkout; global routing
  estimated the top's line_clk tree at 1.56 ns where extraction gives 0.676 ns; the check
  scripts repeat a small result procedure.

## Targets and results

Figures come from the run named beside them (records in `runs/records/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, routed partition, every corner and mode | >= 0 | +0.536 ns (slow) | `line-signoff-3`, 096a086 |
| hold, routed partition, every corner and mode | >= 0 | +0.031 ns (fast) | `line-signoff-3`, 096a086 |
| setup, routed top | >= 0 | +0.903 ns (slow); minimum period met | `top-route-3`, 096a086 |
| hold, routed top | >= 0 | +0.086 ns; drop pins +0.370 ns (fast) and +0.911 ns (slow) | `top-route-3`, 096a086 |
| flat timing, both levels, slow and fast, func and shift | >= 0 | setup +0.549 ns, hold +0.079 ns | `make flat-timing`, 096a086 |
| port skew at the port registers | 0.5 ns (func), 1.2 ns (shift) | worst 0.260 ns from the mean | `make port-skew`, 096a086 |
| core_clk, placed, slow corner with 5% OCV | WNS >= -0.48 ns | partition +0.558 ns, top +0.277 ns | CI placement, ed3f411 (the same as `line-route-4` and `top-route-3`) |
| DRC, LVS (partition) | 0, clean | 0, clean | `line-signoff-3` and `line-signoff-4` (SIGNOFF PASS) |
| DRC, LVS (top) | 0, clean | 0, clean | `top-signoff-1`, 6161fea |
| static IR drop, both levels added | <= 36 mV a rail | 0.887 mV on VDD and on VSS (partition 0.391 and 0.366, top 0.496 and 0.521) | `make ir-sum`, layout of 096a086 at ed3f411 |
| DC current density | <= the technology LEF's | worst 0.089 of its limit (a Metal1 rail of the partition) | `make current-density`, layout of 096a086 at ed3f411 |
| power, bench activity | | partition 20.97 mW; top 107.7 mW with the four partitions | `line-signoff-4`; top power rerun at 888c697 |
| rate into the destuffer, backlogged | 12 bytes a cycle | 12.00 at STAGE_DEPTH 1, 2 and 3 | bench workload and `scripts/rate_check.sh` |
| request to destuffer input | <= 6 cycles | 5 cycles, held by an RTL assertion | bench, every run |
| bench run time | < 40 s | 33.0 s of simulation for seven runs (top); 26.6 s (partition) | sign-off bench check, ed3f411 |
| coverage, lines and branches | >= 90% | 99.0% and 98.4% (top); 100% and 99.1% (partition) | sign-off coverage check, ed3f411 |
| mutants, all and control (top) | >= 85% and 70% | 83.3% (25 of 30) and 70% (14 of 20) | sign-off mutants check, ed3f411 |
| mutants, all (partition) | >= 85% | 86.7% (26 of 30); control 75% (15 of 20) | sign-off mutants check, ed3f411 |
| scan shift through every chain | 10 chains | 10 pass, 28,122 scan flops, all on chains | `make scan-flush`, 096a086 |
| no control output unknown after reset | none | none, RTL and routed netlists of both levels | `make reset-check`, 096a086 |
| sky130 reference packets | byte for byte | 170 packets, 59,938 bytes, identical in RTL, IHP and sky130 netlists | `make sky130-compare`, 096a086 |
| sky130 cells in IHP netlists | none | none, synthesized and routed | `make synth-kits layout-kits`, 096a086 |
| equivalence, synthesized and routed netlists | proved | equivalent, both levels | sign-off equiv and rtl checks |
| partition size | about 17,000 cells | 22,926 | synthesis, 096a086 (open) |
| top size | about 16,000 cells | 24,928 | synthesis, 096a086 (open) |
| partition utilization and aspect | 52%, 1.5:1 | 52.2%, 1.501 | `line-signoff-3`, 096a086 |
| partition die and core | | die 1251.36 x 1878.66 um (2,350,880 um2), core 1251.36 x 1871.10 um (2,341,420 um2) | `line-signoff-3`, 096a086 |
| top die | about 2:1 | 5065.44 x 2638.44 um (13,364,860 um2), aspect 0.521; rows above the partitions 5065.44 x 752.22 um | `top-route-3`, 096a086 |
| channels, keep-out | <= 20 um, 250 x 250 um | 20.00 um, 250 x 250 um, empty and blocked on Metal1 to Metal5 | floorplan check of the routed top, 096a086 |
| scan chains | 2 a partition, 2 in the top | 2 and 2, every scan flop on a chain | floorplan check and `make scan-flush` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `line/` the partition, `top/` the top, `common/` package and synchronizers, `ihp/` and `sky130/` the wrappers of SRAM and clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the alignment protocol and the request pipeline |
| `constraints/` | SDC of both levels, functional and scan shift modes |
| `flow/` | layout stages of both levels |
| `tools/` | everything that names the flow's tools: make rules, the synthesis script, equivalence jobs, versions (`tools/README.rst`) |
| `designs/`, `signoff/` | sign-off configuration of each level, locked limits, open items |
| `scripts/` | the project's own checks (placement, floorplan, rate, scan flush, reset, flat timing, port skew, IR sum, current density, sky130 comparison, drop-port buffers, kits) and the layout picture |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Using it

Tools needed: the `signoff` command, the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists, OpenROAD, Verilator, KLayout, Rumur (for `make model`), and the IHP
SG13G2 and sky130A kits under `$PDK_ROOT`. `build/` is where every result goes.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` on a clean checkout (23 minutes at ed3f411, 28 at dbd536a beside a sign-off run) |
| `make ci` | function checks of both levels with coverage and mutants, synthesis, placement of both levels (the partition routed for its views), placement and floorplan checks, equivalence of the placed partition, early sign-off of both levels |
| `make bench` | the seven testbench runs |
| `make model` | the Murphi models (about ten minutes, outside CI) |
| `make synth`, `make synth-depth` | netlists of both levels and the sky130 reference, and the STAGE_DEPTH study |
| `make place`, `make route` | the layout of both levels to placement, or to GDS and the partition's views |
| `signoff run signoff/vcatrx_line.toml` | the whole sign-off of the partition, then `signoff/vcatrx.toml` for the top |
| `make signoff` | everything from a clean checkout: synthesis, layout of both levels to GDS, the rate check, both whole sign-off runs and the own checks below, each run to the end |
| `make scan-flush`, `make reset-check` | scan shift through the ten chains, and the four-state reset check, on the routed netlists |
| `make flat-timing`, `make port-skew` | timing of the top with the routed partitions flat under it, and clock arrival at the port registers |
| `make ir-sum`, `make current-density` | the static IR drop of both levels added per rail, and DC current density of both grids |
| `make sky130-compare` | the workload on the RTL, the IHP and the sky130 netlists, packets compared byte for byte |
| `make drop-buffers`, `make layout-kits`, `make floorplan-check-routed` | the drop ports' buffers, the kit of the routed netlists, and the floorplan and scan targets of the routed levels |

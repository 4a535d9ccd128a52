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

The routed partition (run `route-final`, commit 152ccd1): the four SRAMs sit in the
corners with their pins facing the central logic band, the drop bus enters through the south
corridor, and every other signal leaves through the north corridor. The top, with the four
partitions on its south edge and the process-monitor keep-out north of `u_line2`, is in
`doc/images/vcatrx.png`. Both pictures are drawn by `scripts/layout_picture.tcl` from the
routed DEF files of that run.

## Status

The design is **not signed off**.

Closed at this commit: the specification, interface and design review; the Murphi models
(`make model`); the full RTL of both levels at STAGE_DEPTH 1; the testbench (six runs passing,
12.00 bytes a cycle into the destuffer at every depth, 98.9% of lines and 98.2% of branches
covered); the constraints of both levels in both modes; equivalence of both synthesized netlists
and of the placed partition; the floorplan, scan and placement checks of both levels; the
partition's routing, antenna, grid, macro, electrical and clock checks at sign-off; and CI on a
clean checkout.

Both levels place, route and stream to GDS, and at STAGE_DEPTH 2 the partition passed DRC and
LVS in two whole sign-off runs. Every miss stands in `signoff/pending` with its figure. Open:

- The mutants check catches 23 of 30 mutants over all modules (85% needed) and 13 of 20 in
  control logic (70% needed).
- The routed partition misses setup by 0.131 ns at the slow corner on four endpoints, the
  STAGE_DEPTH 1 refill address that must reach the SRAM in the cycle of the request decode.
- The routed top misses hold at the 164 drop-bus pins of the partitions (1.24 ns at the fast
  corner, 2.77 ns at the slow one), whose budget does not yet allow for the top's line_clk tree, and sign-off finds no buffer at those ports,
  which abut the partitions' own pins. The top's minimum-period check fails by 0.258 ns at the
  partitions' core_clk pins, from the recovery path of the partition's reset tree in its view.
- The top's placed core_clk slack is -0.491 ns in the last CI placement, 11 ps beyond 5% of the
  period; it moves by several tenths of a nanosecond between placements of one netlist, and the
  routed top has +0.345 ns at sign-off.
- Power and static IR drop have not been judged, and no whole sign-off run of the top has been
  made (its DRC alone takes over an hour).
- The partition (22,337 cells) and the top (24,909 cells) are well above the planned 17,000 and
  16,000 cells. The locked limits plan 34,000 and 32,000, twice the requirements' figures, so the
  sign-off size check does not show this.
- The scan flush simulation, the four-state reset check, flat timing across the levels, the IR
  sum of the levels, current density, port skew at the top and the sky130 packet comparison are
  not written yet. `make signoff` runs the whole flow, the rate check and both sign-off runs,
  but not these scripts. The RTL is not frozen.

## Targets and results

Figures come from the run named beside them. CI runs are made on a clean checkout of the commit
given.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk, placed, slow corner with 5% OCV (partition) | WNS >= -0.48 ns | +0.532 ns | CI placement, ea7cfd2 and fcbc07e |
| core_clk, placed, slow corner with 5% OCV (top) | WNS >= -0.48 ns | -0.491 ns, TNS -1.44 ns (-0.268 ns at ea7cfd2, before the last layout settings); +0.345 ns once routed (sign-off) | CI placement, fcbc07e |
| setup, routed partition, every corner and mode | >= 0 | -0.131 ns at the slow corner, 4 endpoints (depth-1 refill address into the SRAM) | sign-off timing and layout checks of `route-final`, 152ccd1 |
| hold, routed partition, every corner and mode | >= 0 | +0.047 ns (fast corner) | sign-off timing and layout checks of `route-final`, 152ccd1 |
| setup, routed top | >= 0 | +0.345 ns; minimum period at the partitions' clock pins -0.258 ns | sign-off timing of `route-final`, 152ccd1 |
| hold, routed top | >= 0 | -1.247 (fast), -2.772 (slow) ns at the drop bus | sign-off timing of `route-final`, 152ccd1 |
| rate into the destuffer, backlogged | 12 bytes a cycle | 12.00 at STAGE_DEPTH 1, 2 and 3 | bench workload and `scripts/rate_check.sh`, ea7cfd2 |
| request to destuffer input | <= 6 cycles | 5 cycles, held by an RTL assertion | bench, every run |
| bench run time | < 40 s | 33.8 s for six runs | sign-off bench check, ea7cfd2 |
| coverage, lines and branches | >= 90% | 98.9% and 98.2% | sign-off coverage check, ea7cfd2 |
| mutants, all and control | >= 85% and 70% | 76.7% and 65% | CI, ea7cfd2 (open) |
| equivalence, synthesized and placed netlists | proved | equivalent, both levels and the placed partition | CI, ea7cfd2 |
| partition size | about 17,000 cells | 22,337 (STAGE_DEPTH 1) | synthesis, ea7cfd2 (open) |
| top size | about 16,000 cells | 24,909 | synthesis, ea7cfd2 (open) |
| partition utilization and aspect | 52%, 1.5:1 | 52.4% routed, 1.501 (1228.80 x 1844.64 um) | sign-off timing and layout checks of `route-final`, 152ccd1 |
| top aspect, channels, keep-out | about 2:1, <= 20 um, 250 x 250 um | 0.521 (4975.20 x 2593.08 um), 20.00 um, 250 x 250 um | CI floorplan check, ea7cfd2 |
| scan chains | 2 a partition, 2 in the top | 2 and 2, every scan flop on a chain | CI floorplan check, ea7cfd2 |
| DRC, LVS, router faults (partition) | 0 | 0, 0, 0 | whole sign-off, `runs/records/line-signoff-2.rst` |
| static IR drop | 36 mV over both levels | not judged | open |
| sky130 cells in IHP netlists | none | none | `make synth-kits`, ea7cfd2 |
| sky130 reference packets | byte for byte | not compared | open |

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
| `scripts/` | the project's own checks (placement, floorplan, rate) and the layout picture |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Using it

Tools needed: the `signoff` command, the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists, OpenROAD, Verilator, KLayout, Rumur (for `make model`), and the IHP
SG13G2 and sky130A kits under `$PDK_ROOT`. `build/` is where every result goes.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` on a clean checkout (21 minutes at fcbc07e) |
| `make ci` | function checks of both levels with coverage and mutants, synthesis, placement of both levels (the partition routed for its views), placement and floorplan checks, equivalence of the placed partition, early sign-off of both levels |
| `make bench` | the six testbench runs |
| `make model` | the Murphi models (about ten minutes, outside CI) |
| `make synth`, `make synth-depth` | netlists of both levels and the sky130 reference, and the STAGE_DEPTH study |
| `make place`, `make route` | the layout of both levels to placement, or to GDS and the partition's views |
| `signoff run signoff/vcatrx_line.toml` | the whole sign-off of the partition, then `signoff/vcatrx.toml` for the top |

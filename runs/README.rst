Runs
====

Each row is a run that decided something. Slack figures are at the slow corner with 5% OCV
(setup) and at the fast corner (hold), from the flow's own report where the stage is placement
and from the sign-off command where a sign-off run was made. Overflow is the global router's.
The records in ``records/`` give the failing paths or report lines, the diagnosis and the fix.
Runs made before the first commit of the RTL they used name the commit that followed them.

The RTL is frozen at commit 096a086, which set STAGE_DEPTH 2 after ``line-route-4``. Later runs
use that RTL, and an RTL change from there on needs a reason from a report, a review or a
failing test, named in its record.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 12 10 9 10 12 8 14 13

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - 80a6d80
     - partition
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 41,581 cells
     - ``synth-size``
   * - reworked partition, depth study
     - 7b8d4f3
     - partition
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 22,337 cells at depth 1
     - ``synth-size``
   * - first placement
     - 80a6d80, 3e6d0b4
     - both
     - detailed placement
     - +0.496 / -1.131
     - 0 / -105.5
     -
     -
     -
     - 1242.24 x 1863.54 um; 5028.96 x 2517.48 um
     - ``top-timing``
   * - top pipelining, last round
     - 3e6d0b4
     - top
     - detailed placement
     - -0.458
     - -1.63
     -
     -
     -
     - 24,928 cells
     - ``top-timing``
   * - partition route 1
     - 80a6d80
     - partition
     - routed, sign-off timing
     - -0.149
     - -0.149
     - -0.130 (shift)
     - 1,555 gcell edges, all with free tracks
     - 0 router
     - 1,157,106 um2 (50%)
     - ``line-route-1``
   * - partition route 2
     - 80a6d80
     - partition
     - routed, sign-off timing
     - -0.298
     - -0.298
     - met
     - similar
     - 0 router
     -
     - ``line-route-2``
   * - partition whole sign-off 1
     - 80a6d80
     - partition
     - whole sign-off
     - +0.452
     - 0
     - +0.034
     -
     - 0 (deck), LVS clean
     - 620,820 um2 of cells
     - ``line-signoff-1``
   * - partition whole sign-off 2
     - 80a6d80
     - partition
     - whole sign-off
     - +0.709
     - 0
     - +0.051
     -
     - 0 (deck), LVS clean
     - 630,990 um2 of cells
     - ``line-signoff-2``
   * - top routes 1 and 2
     - 3e6d0b4
     - top
     - global route failed
     -
     -
     -
     - 23% and 11% of the die
     -
     -
     - ``top-route-1``
   * - top routes 3 and 4
     - 3e6d0b4
     - top
     - detailed route stopped
     -
     -
     -
     - 9 to 10% of the die
     - 62,136 and 137,456 router
     -
     - ``top-route-2``
   * - top route 5, aspect 0.52
     - 3e6d0b4
     - top
     - routed
     - +0.947
     - 0
     - -2.461 (drop bus)
     - small
     - 0 router
     -
     - ``top-route-2``
   * - top, sign-off timing
     - 3e6d0b4
     - top
     - routed, sign-off timing
     - -0.292
     - -0.292
     - -2.495 (drop bus)
     - 13 gcell edges
     - 0 router
     - 9,946,744 um2 (76%)
     - ``top-signoff-timing-1``
   * - CI placement
     - ea7cfd2
     - both
     - detailed placement
     - +0.532 / -0.268
     - 0 / -0.49
     -
     -
     -
     - 1228.80 x 1844.64 um; 4975.20 x 2593.08 um
     -
   * - route-final
     - 152ccd1
     - partition
     - routed, sign-off timing and layout checks
     - -0.131
     - -0.319
     - +0.047
     - all with free tracks
     - 0 router
     - 2,266,694 um2 die, 52.4%
     - ``route-final``
   * - route-final
     - 152ccd1
     - top
     - routed, sign-off timing
     - +0.345
     - 0
     - -1.247 (drop bus)
     -
     - 0 router
     - 4975.20 x 2593.08 um
     - ``route-final``
   * - CI placement
     - fcbc07e
     - both
     - detailed placement
     - +0.532 / -0.491
     - 0 / -1.44
     -
     -
     -
     - 1228.80 x 1844.64 um; 4975.20 x 2593.08 um
     -
   * - line-route-4, run A: depth 1, hold repair keeps setup
     - 018bb50 with the change
     - partition
     - routed
     - -0.220
     - -0.452
     - +0.066
     - all with free tracks
     - 0 router
     - 1,186,713 um2 of cells (51%)
     - ``line-route-4``
   * - line-route-4, run B: STAGE_DEPTH 2
     - 096a086
     - partition
     - routed
     - +0.698
     - 0
     - +0.035
     - all with free tracks
     - 0 router
     - 1,220,051 um2 of cells (52%)
     - ``line-route-4``
   * - top-route-3, first partition constraint
     - 096a086 (earlier drop constraint)
     - top
     - routed, sign-off timing
     - +0.244
     - 0
     - +0.090
     - small
     - 0 router
     -
     - ``top-route-3``
   * - line-signoff-3
     - 096a086
     - partition
     - whole sign-off
     - +0.536
     - 0
     - +0.031
     - all with free tracks
     - 0 router, 0 deck, LVS clean
     - die 2,350,880 um2, 52.2%
     - ``line-signoff-3``
   * - top-route-3
     - 096a086
     - top
     - routed, sign-off timing
     - +0.903
     - 0
     - +0.086
     - small
     - 0 router
     - die 13,364,860 um2
     - ``top-route-3``
   * - top-signoff-1
     - 6161fea (layout of 096a086)
     - top
     - whole sign-off
     - +0.903
     - 0
     - +0.086
     - small
     - 0 router, 0 deck, LVS clean
     - die 13,364,860 um2, 107.7 mW
     - ``top-signoff-1``
   * - line-signoff-4
     - ed3f411 (layout of 096a086)
     - partition
     - whole sign-off, SIGNOFF PASS
     - +0.536
     - 0
     - +0.031
     - all with free tracks
     - 0 router, 0 deck, LVS clean
     - die 2,350,880 um2, 20.97 mW
     - ``line-signoff-4``
   * - line-route-5, reset trees
     - 7e8a3d8
     - partition
     - routed
     - +0.704 (flow)
     - 0
     - +0.087 (flow)
     - 1,737 gcell edges over the adjusted capacity, all with free tracks
     - 0 router
     - 1,212,265 um2 design area, 52%
     - ``reset-tree``
   * - line-s3
     - 7e8a3d8 (layout of line-route-5)
     - partition
     - whole sign-off
     - +0.692
     - 0
     - +0.062
     - 1,737 gcell edges over the adjusted capacity, all with free tracks
     - 0 router, 0 deck, LVS clean
     - die 2,350,880 um2, 20.38 mW
     - ``reset-tree``
   * - top-s3
     - 7e8a3d8 (same layouts)
     - top
     - routed, sign-off timing
     - +0.573
     - 0
     - +0.090
     - 1 gcell edge over the adjusted capacity, with free tracks
     - 0 router
     - die 13,364,860 um2
     - ``reset-tree``
   * - rate figure
     - fdaa9f5
     - top
     - testbench
     -
     -
     -
     -
     -
     - 12.000000 bytes a cycle at STAGE_DEPTH 1, 2 and 3
     - ``rate-figure``
   * - mutants, third round
     - 82f9ca1
     - top
     - sign-off mutants check
     -
     -
     -
     -
     -
     - 25 of 30 (83.3%), control 16 of 20
     - ``mutants-4``
   * - closing run, partition
     - 82f9ca1, clean checkout
     - partition
     - make signoff, SIGNOFF PASS
     - +0.692
     - 0
     - +0.062
     - 1,737 gcell edges over the adjusted capacity, all with free tracks
     - 0 router, 0 deck, LVS clean
     - die 2,350,880 um2, 51.8%, 20.38 mW
     - ``closing-run``
   * - closing run, top
     - 82f9ca1, clean checkout
     - top
     - make signoff, SIGNOFF OPEN on the pending rows
     - +0.573
     - 0
     - +0.090
     - 1 gcell edge over the adjusted capacity, with free tracks
     - 0 router, 0 deck, LVS clean
     - die 13,364,860 um2, 104.9 mW
     - ``closing-run``
   * - release 1.1 ECO, first route
     - before c9cd5ac, with a two-stage counter never committed
     - ECO top
     - ECO to final stage
     - -1.194
     - -10.827
     - +0.093
     - incremental
     - 0 router
     - 483 cells added
     - ``eco-octets-good``
   * - release 1.1 ECO, registered increment
     - c3c8996
     - ECO top
     - sign-off record run
     - +0.215
     - 0
     - +0.093
     - incremental
     - 0 router
     - 510 cells added, 0 moved, 0 removed, 105.34 mW
     - ``eco-octets-good``
   * - closing run of release 1.1, partition
     - c3c8996, clean checkout
     - partition
     - make signoff, SIGNOFF PASS
     - +0.692
     - 0
     - +0.062
     - as release 1.0
     - 0 router, 0 deck, LVS clean
     - 20.38 mW, DEF equal to the release 1.0 scripts' build
     - ``closing-run-1-1``
   * - closing run of release 1.1, top
     - c3c8996, clean checkout
     - top
     - make signoff, SIGNOFF OPEN on the pending rows
     - +0.573
     - 0
     - +0.090
     - as release 1.0
     - 0 router, 0 deck, LVS clean
     - 104.9 mW, DEF equal to the release 1.0 scripts' build
     - ``closing-run-1-1``
   * - closing run of release 1.1, ECO level
     - c3c8996, clean checkout
     - ECO top
     - make signoff, SIGNOFF FAIL on clock slew
     - +0.215
     - 0
     - +0.093
     - incremental
     - 0 router, 0 deck, LVS clean
     - 510 cells added, 1,189 nets rerouted, 105.34 mW
     - ``closing-run-1-1``
   * - ECO level after the mend
     - fb50e70, clean checkout
     - ECO top
     - whole sign-off and own checks, SIGNOFF OPEN on the pending rows
     - +0.367
     - 0
     - +0.093
     - incremental
     - 0 router, 0 deck, LVS clean
     - 510 cells added, 1,128 nets rerouted, 105.32 mW
     - ``closing-run-1-1``

   * - release 1.2 spares, partition
     - 8e2a689
     - partition with spares
     - whole sign-off run, SIGNOFF FAIL on rebuilt and record (rows recorded after)
     - +0.691
     - 0
     - +0.061
     - incremental
     - 0 router, 0 deck (3,240 s), LVS clean
     - 31 groups, 845 cells added, 451 nets rerouted, 52.3%, 20.38 mW
     - ``spares-1-2``
   * - release 1.2 readiness trial
     - 8e2a689
     - partition and top with spares
     - sign-off of the logic, timing and layout groups, own scan and reset-tree checks
     - as 1.2
     - 0
     - as 1.2
     - incremental, 22 nets a level
     - 0 router
     - 2 flops and 5 gates a level, metal only; frozen, clocks, slack, antenna pass
     - ``spares-1-2``
   * - release 1.2 spares, top
     - 8e2a689
     - top with spares
     - whole sign-off run, SIGNOFF OPEN on the drop-port rows and levels
     - +0.366
     - 0
     - +0.094
     - incremental
     - 0 router, 0 deck (9,837 s), LVS clean
     - 45 groups, 1,215 cells added, 676 nets rerouted, 105.35 mW
     - ``spares-1-2``
   * - closing run of release 1.2, partition with spares
     - 576fdb7, clean checkout
     - partition with spares
     - make signoff, SIGNOFF OPEN on rebuilt
     - +0.691
     - 0
     - +0.061
     - incremental
     - 0 router, 0 deck (3,192 s), LVS clean
     - 845 cells added, 451 nets rerouted, 20.38 mW
     - ``closing-run-1-2``
   * - closing run of release 1.2, top with spares
     - 576fdb7, clean checkout
     - top with spares
     - make signoff, SIGNOFF OPEN on the drop-port rows and levels
     - +0.366
     - 0
     - +0.094
     - incremental
     - 0 router, 0 deck (11,266 s), LVS clean
     - 1,215 cells added, 676 nets rerouted, 105.35 mW; 1.0 and 1.1 DEFs equal their hashes
     - ``closing-run-1-2``
   * - release 1.2 spares, pieces with own tie cells (scratch, unapplied patch)
     - c516d65 and ``spares-1-2-pieces.patch``
     - partition with spares
     - spare stages and views with the coverage stop made a message (219.8 um); ``--only rebuilt,frozen,goals``
     - not judged
     - not judged
     - not judged
     - incremental, 438 tie nets, no released net moved
     - 0 router
     - 31 groups, 1,066 cells added (over the ceiling of 961); views: 0, 0 and 3 entries beyond 1%
     - ``spares-1-2``
   * - release 1.3, partition laid out anew
     - 9eb300c
     - partition
     - routed, views
     - +0.457
     - 0
     - +0.068
     - 0 (1,290 edges over the adjusted capacity, all with free tracks)
     - 0 router
     - 52% utilization
     - ``release-1-3``
   * - release 1.3, top laid out anew
     - 9eb300c
     - top
     - routed
     - -0.024
     - -0.024
     - +0.089
     - 0 (14 edges over the adjusted capacity, all with free tracks)
     - 0 router
     - one late path (read pointer to ``hold_data[7]``); sign-off: one output at 302.7 fF
     - ``release-1-3``
   * - release 1.3, top with the repair on extracted routes
     - 9a784c9
     - top
     - routed, repaired, views
     - +0.521 (sign-off +0.462)
     - 0
     - +0.089
     - 4 nets routed again
     - 0 router
     - 3 cells sized, none moved
     - ``release-1-3``
   * - closing run of release 1.3, partition
     - 134b058, clean checkout
     - partition
     - make signoff, SIGNOFF PASS
     - +0.422
     - 0
     - +0.036
     - 0
     - 0 router, 0 deck (1,351 s), LVS clean
     - 22,926 cells, 51.8%, 20.24 mW
     - ``release-1-3``
   * - closing run of release 1.3, top
     - 134b058, clean checkout
     - top
     - make signoff, SIGNOFF OPEN on the drop-port rows
     - +0.462
     - 0
     - +0.089
     - 0
     - 0 router, 0 deck (5,295 s), LVS clean
     - 25,657 cells, 106.87 mW; every own check passed
     - ``release-1-3``
   * - closing run again, partition
     - 2980053, clean checkout
     - partition
     - make signoff, SIGNOFF PASS
     - +0.422
     - 0
     - +0.036
     - 0
     - 0 router, 0 deck (1,358 s), LVS clean
     - 22,926 cells, 51.8%, 20.24 mW
     - ``hdlc-short-frames``
   * - closing run again, top
     - 2980053, clean checkout
     - top
     - make signoff, SIGNOFF OPEN on the drop-port rows
     - +0.462
     - 0
     - +0.089
     - 0
     - 0 router, 0 deck (4,838 s), LVS clean
     - 25,657 cells, 106.87 mW; every own check passed
     - ``hdlc-short-frames``
   * - function checks after the short-frame test, partition
     - 78d170e, netlists of the 2980053 closing run
     - partition
     - lock, design, bench, gatesim, coverage, mutants: all pass
     - not judged
     - not judged
     - not judged
     -
     -
     - coverage 100%, 99.1%; mutants 26 of 30, 17 of 20
     - ``hdlc-short-frames``
   * - function checks after the short-frame test, top
     - 78d170e, netlists of the 2980053 closing run
     - top
     - lock, design, bench, gatesim, coverage, mutants: all pass
     - not judged
     - not judged
     - not judged
     -
     -
     - coverage 99.5%, 99.0%; mutants 26 of 30, 16 of 20
     - ``hdlc-short-frames``

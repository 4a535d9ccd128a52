Closing run of release 1.2
==========================

Run of commit 576fdb7
---------------------

``make -j4 signoff`` ran once, end to end, on a clean checkout of commit 576fdb7, with ``build``
a fresh link to an empty folder under ``/var/cache``. It started at 09:46 and ended at 14:16 on
2026-12-22, after 270 minutes (4 h 29 min 42 s), and exited 0. The build of all three releases
(synthesis, both layouts of release 1.0, the 1.1 ECO, the 1.2 spare stages, all hand-off views
and the readiness trial) took 10 min 26 s. Both partitions' whole runs then started side by side;
the three tops started when they ended, within 43 s of each other (10:49:38 and 10:50:21).
Commit 576fdb7 changes only documents against acf06d2, and the commit that adds this record
changes only documents and records, so the run stands for it.

Memory: the machine has 47 GB. With the three tops' DRC decks running together, used memory
peaked at 47.9 GB by the one-minute samples, and the available memory fell to 435 MB at
12:25 (515 MB at 11:42). No process was killed, but the margin is thin.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - step
     - verdict
     - time
     - result
   * - ``signoff-line``
     - pass
     - 3,157 s
     - ``SIGNOFF PASS vcatrx_line: 30 passed``. Setup +0.692 ns, hold +0.062 ns, 20.38 mW
   * - ``signoff-line-spares``
     - pass (exit 0)
     - 3,200 s
     - ``SIGNOFF OPEN vcatrx_line_spares (not signed off): 31 passed; open: rebuilt``. DRC 0
       (3,192 s), LVS clean, frozen pass (62 spare flops excepted in the clock tree), goals pass
       (845 cells added of at most 961, 451 nets rerouted of at most 1,558, 0 moved, 0
       removed), setup +0.691 ns, hold +0.061 ns, 20.382 mW. ``rebuilt``: 72, 57 and 32 entries
       of the slow, typical and fast views beyond 1% and 0.5 ps, as recorded in ``spares-1-2``
   * - ``signoff-top``
     - pass (exit 0)
     - 11,402 s
     - ``SIGNOFF OPEN vcatrx (not signed off): 29 passed; open: parasitics, electrical``. DRC 0
       (11,389 s), mutants pass, setup +0.573 ns, hold +0.090 ns, 104.9 mW. Better than the
       release 1.0 closing run, which was also open on ``mutants``
   * - ``signoff-eco``
     - pass (exit 0)
     - 11,520 s
     - ``SIGNOFF OPEN vcatrx_octets_good (not signed off): 29 passed; open: equiv, parasitics,
       electrical``. DRC 0 (11,507 s), setup +0.367 ns, hold +0.093 ns, 105.32 mW: the
       recorded verdict of release 1.1
   * - ``signoff-top-spares``
     - pass (exit 0)
     - 11,278 s
     - ``SIGNOFF OPEN vcatrx_spares (not signed off): 29 passed; open: parasitics, electrical,
       levels``. DRC 0 (11,266 s), frozen and goals pass (1,215 cells added, 676 nets
       rerouted, 0 moved, 0 removed), setup +0.366 ns, hold +0.094 ns, 105.35 mW, 35,181 cells
   * - ``release-defs``
     - pass
     - 2 s
     - the routed DEF files of the 1.0 partition, the 1.0 top and the 1.1 top equal their
       recorded SHA-256 hashes; the changed copy fails as it must
   * - every own script of release 1.0
     - pass
     -
     - rate check (912 s), flat timing +0.569 / +0.087 ns and port skew (289 s), IR sum 1.039 mV
       and current density 0.098 (1,709 s), scan flush, four-state reset check, sky130
       comparison (773 s, 170 packets, 59,938 bytes), kits, drop buffers, reset trees, floorplan
   * - every own script of the ECO level
     - pass
     -
     - ``eq-eco`` (256 s), scan flush, reset check, flat timing, IR (1,058 s), kits, reset trees,
       drop buffers, floorplan, sky130 comparison (437 s)
   * - every own script of release 1.2
     - pass
     -
     - scan flush (10 chains, 338 idle spares aside), reset check, flat timing +0.424 / +0.086 ns
       (142 s), IR (1,178 s), reset trees (62 and 90 spare flops exempted), drop buffers,
       floorplan (178 s), layout kits, sky130 comparison (672 s), spare distance 188.3 um
       (95th percentile 152.5 um) in the partition and 196.0 um (164.8 um) in the top, free-load
       lists
   * - ``spares-trial``
     - pass
     - 1,583 s
     - readiness trial: sign-off of the logic, timing and layout groups, scan flush and reset trees
   * - ``spares-bad-inputs``
     - pass
     -
     - the trace, chain cover, reset-tree, flat-timing and distance checks each fail on their bad
       copy

Against the conditions of release 1.2: the 1.0 and 1.1 DEF files equal their hashes; 1.0 and
1.1 give their recorded verdicts, the 1.0 top better (its ``mutants`` now pass); the frozen
checks and goals of both new levels pass; every own script passes on both new levels, the spare
distance within 200 um; the readiness trial passed. ``vcatrx_line_spares`` is **not** PASS: it
stays open on ``rebuilt``, for the reason in the record of the spare ECO, section "Why the
partition's timing views move". ``vcatrx_spares`` is open on the two drop-port ``tool:`` rows and
on ``levels``, which follows from the partition's open row.

An earlier run of commit acf06d2 (same build inputs) was ended by the machine's shutdown while
the 1.2 top's run was going; its logs were lost with the machine, and it is not counted.

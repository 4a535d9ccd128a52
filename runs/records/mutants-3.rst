Mutants of the partition, third round
=====================================

The partition's own mutants check caught 24 of 30 mutants over all modules, against 85%. The
partition is tested through the top's testbench, and every mutant acts in all four instances
(``u_line0`` to ``u_line3``). Each survivor was traced in the mutated netlist that the check
simulates to the members it touches, and the testbench gained checks where the VCATRX interface
defines the behaviour the mutant changes. The RTL and the draw were left as they were, and the
draw did not move with the new bench.

Mutant 17 keeps the mismatch count from ever dropping multiframe lock in lane 1 of the MFI
tracker, that is in members 1, 5, 9 and 13 of each partition. The bench already gave one member a
preset 5 frames ahead in ``caught_up``, but that member (62) sits in lane 2, so its loss of
multiframe still came. Mutant 22 sets the lock flag of member 10 of each partition at every
update of that member, so after a loss of lock it stays in LOCK and reads locked again from its
next H4. No run checked member 10 after a loss of lock.

``caught_up`` now also presets members 8 to 11 of one partition 5 frames ahead, one member in
each lane of the tracker (partition 0 in this run). Each of the five members mismatches at the H4
of its preset frame and at the next two, and must then leave LOCK with its LOM sticky bit set.
The check waits until ``LINE_ALARM`` of every partition holds exactly these bits, and reads
``MEMBER_ALARM`` of each member and ``ALARM[0]``. Each member is then read once between its first
and its third H4 in HUNT, where ``MEMBER_STATUS[0]`` must be 0 (VCATRX interface, Multiframe
lock). Two H4s in HUNT cannot carry both the MFI1 pairs 0, 1 and 14, 15 that reacquisition
needs, so the window holds whether or not the H4 that drops the lock is counted. A read that
falls past the window fails the run. The members are preset right afterwards with the other
relocking members, so the run is 2 us longer (790 us of simulated time instead of 788 us).

.. code-block:: text

   17   BENCH FAIL 564350000 ns: LINE_ALARM short of the LOM bits 4000 0000 0000 0f00 400 us after wrong presets
        BENCH FAIL 587990000 ns: MEMBER_STATUS of member 9 reads 000c4e61 after it lost its lock on mismatches, expected unlocked
   22   BENCH FAIL 588290000 ns: MEMBER_STATUS of member 10 reads 00054e61 after it lost its lock on mismatches, expected unlocked
   PASS  bench        11 of 11 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 66 s
   FAIL  mutants      2 of 3 items passed, 345 s
           fail pending/all: nothing fails under the pending row vcatrx_line:mutants:all: remove the row

The two mutant lines come from a copy of the check's mutated bench built with the new testbench
and run on ``caught_up``. The check itself was run as
``signoff run signoff/vcatrx_line.toml --only bench,coverage,mutants`` (run ``mut-1``). Its only
failure is the pending row of the partition's mutants, which no longer has a miss to cover.

The new checks were also shown to fail on a bad input made outside the repository. A copy of the
testbench that waits 400 us before the reads in HUNT failed on the correct RTL with
``BENCH FAIL 866250000 ns: member 62 was checked after the second h4 of its hunt``, and likewise
for members 8 to 11, with 5 errors. The selection of the four members fails the run with
``no partition is free for four wrong presets`` when every partition holds a member that the run
needs for another case. That case was not provoked.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - ``caught_up``, simulated time
     - 788 us
     - 790 us
   * - bench runs, wall time in the check
     - 34.0 s
     - 36.4 s, with the machine loaded (9.8 s for ``caught_up``)
   * - coverage, lines and branches
     - 99.6% and 99.1%, on an earlier RTL
     - 100% and 99.1%

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - mutant
     - change
     - after
     - port behaviour
   * - 17
     - mismatch count compare stuck at 0 in the lane-1 loss of lock
     - caught, ``caught_up``
     - no LOM after three mismatching H4s
   * - 22
     - lane-2 lock term stuck at 1 in the lock update of member 10
     - caught, ``caught_up``
     - member reads locked after a loss of lock
   * - 1
     - clock gate test enable stuck at 0 at one SCE pin
     - survives
     - none in functional mode
   * - 2
     - bit 0 of the commit-word step of member 0 stuck at 1
     - survives
     - none within the status window
   * - 10
     - the capture register at the drop pins loses its reset
     - survives
     - none
   * - 28
     - ``active[13]`` stuck at 1 in the high-SQ term
     - survives
     - masked by the SQ map check

The remaining survivors change no port behaviour that a test against the specification can see.
Mutant 1 acts only when ``scan_mode`` is high, and the testbench ties ``scan_mode`` and
``scan_en`` low as functional mode requires (VCATRX interface, Clocks, resets and scan). The
check sets aside such a mutant only for an input that an ``[[inserted]]`` entry holds at 0, and
the partition's entry holds ``scan_en`` alone. Mutant 10 lets the capture register keep loading
the drop pins during a line reset. Every entry of the line FIFO is written only while
``line_ready`` is high, and its synchronizer shares the reset, so the first write comes at least
two line cycles after the release, when the register already holds bytes taken after it.

Mutant 2 lowers ``stat_ref_word`` by one word whenever member 0 has an odd number of words
pending. The scheduler uses it only as the column of ALIGN step A, and step B adds the relative
status values back to it, so the start word stays the same. The two differ only when a member's
start word lies 1,023 words or more past the commit word of member 0, where the saturated
``stat_start_max`` moves the start word by one. Such a group fails LEAD_LIMIT long before it
commits, and shows the same delay alarm either way. Mutant 28 counts member 13 of each partition
in ``stat_sq_fault`` while it is not reported as locked. ``ALARM[1]`` is only set while every
partition reports ``stat_locked``, which needs member 13 to be reported as locked, and while
member 13 is left out, its SQ is missing from the union of the four maps, so ``STATUS[5]`` is 0
with or without the mutant. Only when member 13 rejoins with a new SQ can the extra fault stage
keep ``STATUS[5]`` low for a cycle or two longer, which no register read can be placed on.

The same checks of the top, run once with the new testbench (run ``top-1``), still catch 25 of 30
mutants over all modules and 14 of 20 in control logic, with 99.0% of lines and 98.4% of branches
covered, so its pending row stands as it is. The partition's check of all modules now passes with
26 of 30, and the pending row ``vcatrx_line:mutants:all`` must go. The caught_up row of the
verification table in the specification still names one wrong preset.

VCATRX design review
====================

Before design work began, the plan was reviewed by engineers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it, in ordinary operation, at limits and mode changes, and against the
budgets, and reported only faults they could show. Every finding was fixed in
the plan or settled in the VCATRX specification, and each is covered by a
testbench run (``+test=NAME``, listed under Verification in the VCATRX
specification), a model run or a timing run.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The read side runs 3.85% faster than the line and catches up with the
       slowest member. A refill then reads a word that is written only about
       21 cycles later, gets the bytes of the previous pass and fails FCS.
     - serious
     - A word counts only once its SRAM write is done. Column *c* is read only
       when every member has committed word *c* / 4 + ``STAGE_DEPTH``.
     - caught_up, and the workload at ``STAGE_DEPTH`` 1, 2 and 3 in the rate
       check
   * - R2
     - At alignment no word has been used up, so no refill starts, and the
       first requests find empty staging.
     - serious
     - The group starts on a word boundary, loads ``STAGE_DEPTH`` words of
       every member in LOAD, runs only when every partition is ready, and
       clears staging at every stop.
     - first packet after each alignment, checked in every run
   * - R3
     - A line or core reset alone moves one Gray pointer of the line FIFO by
       several bits at once. The other side reads stale entries, and stale J1
       and C1 flags reach locked members.
     - serious
     - Each side of the FIFO is cleared synchronously by the other domain's
       synchronized reset, and the members restart in HUNT.
     - caught_up (line reset), core_reset
   * - R4
     - A reg reset during a partition read lets the old acknowledge complete
       the next write, which is lost. A core reset with the acknowledge high
       performs an access twice.
     - serious
     - Both sides of the handshake clear on the other's synchronized reset,
       no request is raised until the core side is out of reset and idle, and
       an access interrupted by a core reset is repeated once after it.
     - caught_up (reg reset), core_reset
   * - R5
     - With 48 us of delay and a 10 us stall, or with 56 us of delay, the
       fastest member overwrites unread bytes and wrong data follow with no
       alarm.
     - serious
     - Each partition reports a member whose lead reaches ``LEAD_LIMIT``. Before
       RUN the group stays stopped with the delay alarm, and in RUN it stops
       with the overrun alarm and closes the open frame with an error.
     - delay, caught_up (stall)
   * - R6
     - Back-to-back frames of 17 data bytes need 1.05 output beats per cycle,
       and a buffer overruns. Frames of 1 to 6 and 18 bytes fail the same way.
     - minor
     - The plan's fix, a programmable minimum length, discarded valid packets
       and was withdrawn (case S5). Beats are queued, the credit pauses the
       scheduler, and a sustained burst ends in an overrun stop with an error.
     - hdlc
   * - R7
     - Loss of multiframe in the middle of a packet leaves the output frame
       open and joins its start to later data.
     - minor
     - A stop closes the open frame with ``tlast`` and ``tuser`` and clears
       the destuffer and packer state.
     - lom_sq
   * - R8
     - At ``STAGE_DEPTH`` 3 each SRAM data pin drives 12 staging inputs
       against the fanout limit of 8.
     - minor
     - Staging is a shift chain per member, and A_DOUT loads only its last
       slot, so each data bit drives 4 staging inputs at every depth. The
       ended head word stays until its refill arrives, so every depth keeps
       the direct path of depth 1.
     - synthesis at depths 1 to 3, placed timing
   * - R9
     - At the fast corner the SRAM inputs need up to 0.36 ns of hold plus
       50 ps, against 0.13 to 0.17 ns of clock-to-output.
     - minor
     - About 0.25 ns of delay on each timed SRAM input. A_BM is constant, so
       45 inputs per macro need it, fewer than the plan's estimate.
     - fast-corner hold at sign-off
   * - R10
     - The byte select spans up to 1.9 mm each way between the north edge and
       the macros, about 5.3 ns at the slow corner.
     - minor
     - None needed, because it fits the period. The request is decoded at the
       north edge and the per-macro selects sit at the macros.
     - placed timing

Findings on the corrected plan
------------------------------

The corrected plan was reviewed in the same way, and five more cases followed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15

   * - Id
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - S1
     - A reset of one domain clears live logic of another domain
       asynchronously, because a reset synchronizer times only the release.
     - serious
     - Only a domain's own reset clears its flops asynchronously. Another
       domain's reset arrives through a two-flop synchronizer and acts as a
       synchronous clear, on both sides of the line FIFO and of the register
       handshake.
     - caught_up (line and reg reset), core_reset
   * - S2
     - With positions modulo 16,384, a member seven frames (16,380 bytes) late
       seems to lead by 4 bytes and is read from the wrong pass.
     - serious
     - Positions are full 24-bit values modulo 9,584,640 (4,096 frames). A
       member outside the window of +-4,096 bytes raises the delay alarm, and
       the group stays stopped.
     - delay
   * - S3
     - The first load after a stop can read words of the previous pass and
       replay old packets that still carry a good FCS.
     - serious
     - The scheduler enters LOAD only when every member has committed the
       loaded words in the current pass (``stat_commit_min`` >=
       ``STAGE_DEPTH`` relative to the start word).
     - caught_up (stall)
   * - S4
     - The group starts at data that a fast member, locked after the others,
       never stored.
     - serious
     - Each member records its start word, the first word boundary after its
       lock. The group starts at the latest start word or at the slowest
       member's next word, whichever is later.
     - workload (presets of a fast member)
   * - S5
     - The minimum-length rule of R6 silently discards valid short POS
       packets.
     - serious
     - No length discard for a frame with at least one data byte and an FCS.
       Runts are frames of 1 to 4 bytes. Sustained back-to-back frames of 1 to
       6 or 17 to 18 data bytes end in an overrun stop with an error, never in
       a silent loss.
     - hdlc

Findings of the protocol models
-------------------------------

The protocol models of alignment and of the request pipeline, run at the
smallest size at which requests collide, gave three more cases and one open
point. Each counterexample is kept as a model run that must still find it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15

   * - Id
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - M1
     - A lead just under ``LEAD_LIMIT`` passes ALIGN step B. The read column
       stands still through the commit wait and LOAD while the fastest member
       writes on, so the group enters RUN at the limit, stops with an overrun
       and repeats this at every realignment, counting a stop each time. At
       depth 2 this needs 980 to 995 bytes of delay, above the 899 bytes of
       48 us.
     - minor
     - The scheduler also judges ``stat_over`` in the commit wait and in
       LOAD, sets the delay alarm, counts no stop and returns to step A.
       While ``req_cmd`` is ALIGN or LOAD a partition raises ``stat_over``
       4 bytes below ``LEAD_LIMIT``.
     - delay (a lead 6 bytes under the limit), alignment and
       alignment-over-at-run
   * - M2
     - A preset member is in LOCK but has no write position until its next
       H4. Counted as locked, it is left out of step B, takes a start word
       after *W*\ :sub:`0` at that H4, and LOAD reads words it never wrote
       in this lock. A preset in RUN fails the same way.
     - serious
     - A preset member is reported as not locked, without setting its LOM
       sticky bit, until its first H4 after the preset. The group stops or
       stays in IDLE, and realigns once the member has a position.
     - workload (presets in RUN and in the ALIGN wait), alignment-preset and
       alignment-preset-locked
   * - M3
     - At ``STAGE_DEPTH`` 1 the direct refill path has zero cycles of margin.
       With one register between A_DOUT and staging, the fourth member of a
       macro whose four members end their words in one request is read before
       its refill arrives.
     - serious
     - A_DOUT goes straight into the last staging slot at every depth, and a
       refill leaves in the decode cycle when no other refill of its macro
       waits.
     - workload (four members of one macro on consecutive SQs), pipeline and
       pipeline-read-register
   * - M4
     - On entry to LOAD each macro reads 4 x ``STAGE_DEPTH`` words, more
       than the 4 pending refills at depths 2 and 3, and the specification
       did not say how these reads reach the SRAM. The models do not cover
       LOAD timing.
     - minor
     - LOAD reads do not pass the refill set. A sequencer of their own
       reads one word per macro and cycle, all four macros in step, for
       4 x ``STAGE_DEPTH`` cycles ahead of every write, and no request is
       served during LOAD.
     - first packet after each alignment, checked in every run

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15

   * - Id
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - I1
     - A member that leaves LOCK or changes its SQ in RUN drops its lanes at
       once, while the requests issued before the scheduler sees the change
       are still in flight. Those lanes then have no owner, or two.
     - serious
     - From LOAD until the group stops, each partition keeps the members it
       serves and their SQs. The stop that follows closes the open frame
       with an error.
     - lom_sq
   * - I2
     - The duplicate check from the 64 registered SQ bits to
       ``stat_sq_fault`` missed setup by 0.30 ns at the slow corner in the
       routed partition.
     - minor
     - The map count has a register stage of its own, so the fault follows
       the map two cycles later, and ``stat_locked`` rises only after both
       have settled.
     - placed timing of the partition, lom_sq
   * - I3
     - The status units take 6 cycles to follow a new ``req_column``. With
       the scheduler's own two register stages an 8-cycle wait had no
       margin.
     - minor
     - The scheduler waits 10 cycles after each change of ``req_column``.
     - every alignment, delay
   * - I4
     - A frame closed by a group stop or an abort can hold bytes of its FCS
       window, and which bytes a stop catches depends on the pipeline depth.
     - minor
     - Such a frame delivers every byte it holds, a prefix of its destuffed
       bytes, with ``tuser`` = 1. The testbench accepts any such prefix for
       the frame open at a stop.
     - hdlc, caught_up (stall), lom_sq

Findings on the release 1.1 plan
--------------------------------

Release 1.1 adds ``OCTETS_GOOD`` by a functional ECO on the routed top of
release 1.0. The plan of that change was reviewed against the released
interface, the register hub and the output stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15

   * - Id
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - E1
     - The released top places filler before routing, so filler holds nearly
       every free site of the strip. The first new flop finds no free site,
       and removing filler would count as a removed cell.
     - serious
     - The ECO removes filler only near the places that the new cells want,
       places them with every released cell locked, and fills the gaps again
       before routing. Sign-off's frozen placement item leaves filler out of
       its comparison.
     - frozen check of the ECO level (placement unchanged, cells_moved 0,
       cells_removed 0)
   * - E2
     - With released nets only gaining loads, a read of 0x0038 still returns
       0, since the released decode gives 0 for index 14 at the D pins of the
       hub's read-data register, and the chain's ``scan_out`` buffer still
       reads the old last flop, so the new flops are on no chain.
     - serious
     - Exactly two kinds of released connection change: the 32 D pins of
       ``u_reg_hub.access_rdata`` take the read data through the new terms,
       and the input of the ``scan_out[8]`` buffer moves to the last new flop.
       The new logic meets released register pins found by register name.
     - testbench on the ECO netlist (gate simulation), scan flush of the ECO
       level, equivalence with the patched synthesis
   * - E3
     - New flops on the output's gated beat-register clock get no edge once
       the queue empties, so the last packet's bytes are never added while
       the output stays idle.
     - minor
     - New clock leaves hang only on core_clk tree nets reached from the port
       through buffers and inverters alone, never behind a clock gate, with
       at most 8 loads a net and at the depth of the leaves beside them.
     - testbench reads after the output goes idle (RTL and netlists), port
       skew of the ECO level
   * - E4
     - On a 1.0 part 0x0038 reads 0, and a driver would report zero octets
       after good frames instead of "not supported".
     - minor
     - ``ID`` reads 0x5643_0002 in release 1.1.
     - testbench reads of ``ID`` in every run


Findings on the release 1.2 plan
--------------------------------

Release 1.2 adds groups of spare cells to both levels by ECO on the routed
partition of release 1.0 and the routed top of release 1.1. The plan was
reviewed against the 1.1 ECO record, its sign-off configuration and the
project's scan, floorplan and reset-tree scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15

   * - Id
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - S1
     - Spare scan flops stay off the chains, so the chain trace reports some
       60 scan flops on no chain and the floorplan check's chain cover fails
       at both levels.
     - serious
     - The chain trace, the chain cover, the reset-tree check and the flat
       timing check leave out a ``spare_*`` flop only while its clock, data,
       scan and reset pins are on tie cells of a spare group and its outputs
       are open, and print how many they left out. A spare flop in use is
       judged like any other flop.
     - ``make spares-checks`` on both levels (62 and 90 flops left out),
       ``make spare-bad-checks`` and ``make spares-flat-bad``, where one
       spare flop's clock or data is on a live net and every check fails
   * - S2
     - Sign-off counts an added flop in the clock-tree item of the frozen
       check even with its clock tied, so ``frozen`` fails at the partition,
       and the top then fails ``levels``.
     - serious
     - ``spare_*`` is excepted in both levels' frozen tables, with the
       reason.
     - frozen check of both levels, which notes the 62 and 90 allowed
       changes
   * - S3
     - Nearly every reset leaf and branch net is full, the nearest free
       scan-enable load lay 728 um away in 1.1, and a change near an SRAM
       input needs hold padding. A group with one buffer and no delay cell
       or diode cannot hook up two flops, and a metal-only change cannot add
       a diode.
     - serious
     - Each group holds two leaf buffers, one branch buffer, a scan-enable
       inverter, two delay cells (four near an SRAM pin edge) and two
       antenna diodes. ``make spare-hookup`` lists the nearest clock, reset
       and scan-enable tree nets with a free load for every group.
     - readiness trial on both levels (``make spares-trial-checks``)
   * - S4
     - With the member alarm clear sweep moved into the main testbench, the
       1.1 testbench patch no longer applies or declares the task twice, and
       the partition's seven runs are close to their 40 s limit.
     - serious
     - The 1.1 patch is made again without the sweep in the same change, and
       both levels of release 1.0 are signed off again with the new
       testbench.
     - ``make eco-sources`` and the bench of every level on a clean checkout
   * - S5
     - Against the patched synthesis of release 1.1, four registers of the
       FCS check stay undecided at every patience, so ``equiv`` fails for a
       change that adds only idle cells.
     - serious
     - The top's equivalence runs against the routed netlist of release 1.1,
       whose function release 1.2 keeps, and the RTL check against the
       patched RTL. The size check holds with that netlist.
     - ``equiv``, ``rtl`` and ``size`` of the 1.2 top's whole run

Mutants of the top, third round
===============================

The mutants check of the top caught 25 of 30 mutants over all modules and 14 of 20 in control
logic, against 85% and 70%. Two control survivors sat in the served-member hold of the
partition's byte select. Mutant 94 lets member 6 of ``u_line3`` take a new SQ into its lanes in
LOAD and RUN, and mutant 102 drops the hold in LOAD in every member of ``u_line1``. No run changed
an SQ or a lock by the H4 while the group was in LOAD or RUN. The testbench gained such cases from
the rule on served members (VCATRX interface, Request and byte return). The RTL and the draw were
left as they were.

A single SQ change does not show the hold at the output. In the simulator the scheduler stops 4
to 6 core cycles after the member takes its new SQ, and a request reaches the packer 8 cycles
after it is issued, so the flush drops every request issued after the change. The hold shows at
the output only when the group does not stop. Two members of one partition that see their H4 in
the same drop word and swap their SQs leave the SQ map as it was, and the interface keeps their
lanes from the first cycle of LOAD until the group leaves RUN. The group must then go on
delivering the stream in the old order, with neither an alarm nor a stop.

The end of ``lom_sq`` now works on the VC-4 of its last presets, whose MFI1 is made 15. The
stimulus can move a member's H4 down by whole rows with an extra J1 on a path overhead byte,
which leaves the payload in place, and can set the H4 byte of a single VC-4. The four members of
phase 1 of partition 1 swap their SQs in pairs while the group loads, and those of partition 3
while it runs. Member 32 then takes SQ 195 in RUN, which must stop the group with ``ALARM[1]``
and ``ALARM[4]``, leave it in IDLE with ``STATUS[5]`` low, and cut at most one frame. After its
preset, member 28 mismatches for the third time while the group loads, which must stop the group
with the LOM bits set and nothing delivered. The scoreboard also holds every packet cut by a stop
to the rule that a delivered packet is a prefix of its frame. Such a packet was accepted whenever
its first four bytes named no frame, and it must now be a prefix of the destuffed bytes after
some flag of the stream. The run takes 609 us of simulated time instead of 493 us.

The swap in LOAD comes 6 cycles into the 13 cycles of LOAD (cycle 49353, LOAD from 49347 to
49359), and the third mismatch 7 cycles into the next LOAD (62314, from 62307 to 62318). Both
placements were read off with a probe in a copy of the bench outside the repository, because the
ports do not show LOAD. A swap before LOAD fails the run, since the served members follow the new
SQs outside LOAD and RUN. A third mismatch before LOAD gives the same outcome at the ports as one
in LOAD, so the run cannot check that placement itself.

.. code-block:: text

   94   BENCH FAIL 487233929 ns: frame 580 (1196 bytes 00000245e6b1f390, tuser 1) does not match the GOOD frame sent
        (1196 bytes 00000245e6b1f390, line bytes  at 694627): byte 790 (group byte 695423, SQ 63) 00 not 3b; ...
   102  BENCH FAIL 477713327 ns: frame not in the sent stream (1196 bytes 000002fa39b813f1)
   PASS  bench        12 of 12 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 172 s
   OPEN  mutants      1 of 2 items passed, 2010 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The mutant lines come from a copy of the check's mutated bench built with the new testbench and
run on ``lom_sq``, where the unmutated netlist passes. The check itself was run as
``signoff run signoff/vcatrx.toml -j 3 --only bench,coverage,mutants`` (run ``run1``), and it
caught both mutants with ``lom_sq``.

The new checks were also shown to fail on bad inputs made outside the repository, with the
correct RTL. Copies of the testbench with each expectation altered printed, among others:

.. code-block:: text

   BENCH FAIL 486950000 ns: MEMBER_STATUS of member 20 after an SQ swap in LOAD reads 001f49f1, expected 00380001 under mask 00ff0001
   BENCH FAIL 489590000 ns: MEMBER_STATUS of member 54 after an SQ swap in RUN reads 000049f1, expected 003f0001 under mask 00ff0001
   BENCH FAIL 490130000 ns: STATUS after SQ swaps in LOAD and RUN reads 00000233, expected 00000010 under mask 00000033
   BENCH FAIL 500450000 ns: ALARM after SQ swaps in LOAD and RUN reads 00000000, expected 00000002 under mask 0000001f
   BENCH FAIL 500710000 ns: GROUP_STOPS after SQ swaps in LOAD and RUN reads 00000002, expected 00000003 under mask ffffffff
   BENCH FAIL 503470000 ns: ALARM after an SQ out of range in RUN reads 00000012, expected 00000001 under mask 0000000d
   BENCH FAIL 503730000 ns: STATUS after an SQ out of range in RUN reads 00000210, expected 00000033 under mask 00000033
   BENCH FAIL 504030000 ns: MEMBER_STATUS with an SQ out of range reads 00c349f1, expected 00030001 under mask 00ff0001
   BENCH FAIL 504290000 ns: GROUP_STOPS after an SQ out of range in RUN reads 00000003, expected 00000002 under mask ffffffff
   BENCH FAIL 504410000 ns: reg_irq is 1, expected 0, with an SQ out of range
   BENCH FAIL 504410000 ns: 1 frames cut short by one stop
   BENCH FAIL 601690000 ns: ALARM after a third mismatch in LOAD reads 00000011, expected 00000002 under mask 0000000e
   BENCH FAIL 601950000 ns: STATUS after a third mismatch in LOAD reads 00000200, expected 00000013 under mask 00000013
   BENCH FAIL 602230000 ns: LINE_ALARM after a third mismatch in LOAD reads 00001000, expected 00000000 under mask 0000ffff
   BENCH FAIL 602510000 ns: MEMBER_ALARM after a third mismatch in LOAD reads 00000001, expected 00000000 under mask 00000001
   BENCH FAIL 602790000 ns: MEMBER_STATUS after a third mismatch in LOAD reads 00114a00, expected 00000001 under mask 00000001
   BENCH FAIL 603050000 ns: GROUP_STOPS after a third mismatch in LOAD reads 00000004, expected 00000003 under mask ffffffff
   BENCH FAIL 603050000 ns: 0 frames delivered after the SQ out of range

Copies with a bad stimulus printed these lines:

.. code-block:: text

   last presets planned one vc-4 late
   BENCH FAIL 388670000 ns: the last presets fell in vc-4 4, not in vc-4 5
   neither the SQ out of range nor the third mismatch sent
   BENCH FAIL 561410000 ns: ALARM 00000000 without bits 00000012, 60 us after an SQ out of range in RUN
   BENCH FAIL 764930000 ns: ALARM 00000000 without bits 00000011, 200 us after a third mismatch in LOAD
   BENCH FAIL 766550000 ns: 164 frames delivered after the SQ out of range
   swap in LOAD six slots early, in ALIGN (LOAD_LEAD 252)
   BENCH FAIL 477713327 ns: frame not in the sent stream (1196 bytes 000002fa39b813f1)
   third mismatch six slots late, in RUN (LOAD_LEAD 240)
   BENCH FAIL 605350000 ns: 1 frames delivered after the SQ out of range
   first byte of every packet with tuser inverted in bit 0
   BENCH FAIL 164459477 ns: frame not in the sent stream (1224 bytes 010000e4104468bf)
   BENCH FAIL 502860449 ns: frame not in the sent stream (1097 bytes 0100025483a16f7f)

With the old scoreboard the last copy passed ``lom_sq``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
   * - mutants caught, control logic
     - 14 of 20 (70%)
     - 16 of 20 (80%)
   * - bench runs, simulated time
     - 7, 2,468 us
     - 7, 2,584 us (``lom_sq`` 609 us)
   * - bench runs, wall time in the check
     - 33.0 s
     - 36.2 s with the machine loaded (``lom_sq`` 9.6 s)
   * - coverage, lines and branches
     - 99.0% and 98.4%
     - 99.0% and 98.4%

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 44

   * - mutant
     - change
     - after
     - port behaviour, and how it was judged
   * - 94
     - hold condition inverted for the SQ of member 6 (``u_line3``)
     - caught, ``lom_sq``
     - an SQ swap in RUN moves the member's byte to the new lane
   * - 102
     - LOAD term of the hold stuck at 0 (``u_line1``)
     - caught, ``lom_sq``
     - an SQ swap in LOAD moves the members' bytes to the new lanes
   * - 0
     - one XOR bit of the CRC advance matrix stuck at 0
     - survives
     - none, shown by a model of the matrix column over every byte count
   * - 10
     - write assembler ignores the clear of a line reset (``u_line2``)
     - survives
     - none, argued
   * - 12
     - register hub wait flag inverted after its acknowledge branch
     - survives
     - none with the partitions as built, argued
   * - 17
     - register port issues the access from BUSY instead of IDLE
     - survives
     - not visible within the register port's timing, argued
   * - 21
     - line FIFO write pointer Gray bit 2 stuck at 1 (``u_line2``)
     - survives
     - none at the specified clocks, shown by a model of the FIFO (``mutants-2``)

Mutant 0 changes a cell whose only inputs other than constants are the word's byte count. Only
for counts of 6 and more does the count select that cell's column of state bit 10, and there the
column after five zero-byte steps is 0x8F629757. At the fifth shift of the sixth step that value
has bit 7 clear, so every CRC is the same for all byte counts and all states. The check's proof
did not finish on the width of the matrix. Mutants 10, 12 and 17 rest on the arguments of
``mutants-2``. No test against the interface can place an event between the repeated accesses of
mutant 17, because a write may act at any moment before ``reg_ack`` rises. The control survivors
92, 99, 103 and 107 stand as in ``mutants-2``.

The check of all modules stays at 25 of 30, so the pending row of the top's mutants stands as it
is. The ``lom_sq`` row of the verification table in the specification does not yet name the new
cases.

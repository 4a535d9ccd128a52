Mutants of the top, second round
================================

The mutants check of the top caught 23 of 30 mutants over all modules and 13 of 20 in control
logic, against 85% and 70%. Each survivor was traced to the port behaviour it changes, from the
netlist the check simulates, and the testbench gained what the specification lets it see. The
RTL and the draw were left as they were. The draw did not move with the new bench, and it was
the same on the working tree, which now sets ``VCATRX_STAGE_DEPTH`` to 2.

Two survivors sat on the rule that drop bytes are ignored after a reset until the line FIFO runs
and the first ``drop_c1`` arrives (VCATRX interface, Drop bus). Mutant 22 releases the line
reset synchronizer of ``u_line1`` one line cycle early, so the bytes of the third cycle after
the release are taken. Mutant 15 keeps the read pointer of the line FIFO of ``u_line2`` through
a line reset, so the core side reads the unread entries of the old pass again. The new run
``reset_edges`` starts a line reset two line cycles after the ``drop_c1`` of partition 2, when
its FIFO entry is written but unread, and releases it two line cycles before the ``drop_c1`` of
partition 1, which then falls in the third cycle after the release. The 32 members of both
partitions are preset once the FIFO runs, and each must still read unlocked after the h4 of its
next VC-4, because neither ``drop_c1`` may start the frame. The run takes 99 us of simulated time.
With the release one cycle earlier, so that the ``drop_c1`` falls in the fourth cycle, the
correct RTL locks the members of partition 1, so the check sits on the boundary that the
specification draws.

Mutant 104 blocks the H4 updates of the phase-3 members of ``u_line1``, which then stay locked
at the preset value and never count their expected MFI on. The ``core_reset`` run now reads
``MEMBER_STATUS`` of all 64 members once the restarted group delivers frames, and checks the
lock bit, the SQ and the expected MFI against the drop bus.

.. code-block:: text

   15   BENCH FAIL 93950000 ns: member 32 locked before the frame start after the line reset
   22   BENCH FAIL 89350000 ns: member 16 locked before the frame start after the line reset
   104  BENCH FAIL 228930000 ns: MEMBER_STATUS of member 30 reads 001f39e1, expected locked, SQ 31, MFI 927
   PASS  bench        12 of 12 items passed
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
                      control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The new checks were also shown to fail on bad inputs made outside the repository. On the mutated
netlists above they print the lines shown. A copy of the testbench that releases the line reset
one cycle earlier failed on the correct RTL with ``BENCH FAIL 89350000 ns: member 16 locked
before the frame start after the line reset`` and 16 errors. A misspelled run name
(``+test=reset_edge``) printed ``BENCH FAIL 0 ns: unknown run reset_edge``. The run also fails
when its check could not mean anything. With the margin before the next frame start raised past
the frame in a copy, it printed ``BENCH FAIL 89061930 ns: the members' h4 comes too close to the
next frame start, at drop cycle 6925``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 23 of 30 (76.7%)
     - 25 of 30 (83.3%)
   * - mutants caught, control logic
     - 13 of 20 (65%)
     - 14 of 20 (70%)
   * - bench runs, simulation time
     - 6, 34.2 s
     - 7, 34.0 s
   * - coverage, lines and branches
     - 98.9% and 98.2%
     - 99.0% and 98.4%

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - mutant
     - change
     - after
     - port behaviour
   * - 15
     - line FIFO read pointer kept through a line reset (``u_line2``)
     - caught, ``reset_edges``
     - a ``drop_c1`` from before the reset starts the frame
   * - 22
     - line reset synchronizer stage 0 stuck at 1 (``u_line1``)
     - caught, ``reset_edges``
     - the ``drop_c1`` in the third cycle after the release starts the frame
   * - 104
     - ``~clear`` inverted in ``selected`` of the MFI tracker (``u_line1``)
     - caught, ``core_reset``
     - expected MFI stuck at the preset value
   * - 0
     - one XOR bit of the CRC advance matrix stuck at 0
     - survives
     - none, see below
   * - 10
     - write assembler ignores the clear of a line reset (``u_line2``)
     - survives
     - none, see below
   * - 12
     - register hub wait flag inverted after its acknowledge branch
     - survives
     - none with the partitions as built
   * - 17
     - register port issues the access from BUSY instead of IDLE
     - survives
     - not visible within the register port's timing
   * - 21
     - line FIFO write pointer Gray bit 2 stuck at 1 (``u_line2``)
     - survives
     - none at the specified clocks
   * - 92, 103
     - lost reset of ``advance_destuffer`` and of the POH tracker's ``out_valid``
     - survive
     - none
   * - 94, 102
     - served-member hold broken in LOAD and RUN
     - survive
     - not shown at the port
   * - 99, 107
     - write queue count term stuck at 1, tuser of the third descriptor stuck at 1
     - survive
     - none

The remaining survivors change no port behaviour that a test against the specification can
see. Mutant 0 sits in the column of state bit 10 after five zero-byte steps (0x8F629757). Its
value at the fifth shift of the sixth step has bit 7 clear, and that step is only used for word
byte counts above 5, so every CRC is unchanged. The proof does not finish on the width of the
matrix. Mutant 10 lets the one cycle of the clear push the member's current word into its write
queue. The word and its address are right, and the member, now unlocked, rewrites that slot from
its new start word before any read. Mutant 12 makes the hub's wait flag toggle while idle, and a
partition's ``cfg_ack`` comes exactly 2 cycles after ``cfg_valid``, which always meets the flag
high. The proof leaves ``cfg_ack`` free because it cuts the partition instances.

Mutant 21 shows the writer up to five entries ahead for one line cycle at a time. A model of the
FIFO with its two-flop synchronizer never reads an unwritten entry at the specified periods, at
any phase and within 2% of either period, and first does with ``line_clk`` near 16.7 ns. Mutant
17 performs a top write twice and a partition write three times, all before ``reg_ack`` rises.
Every register write is idempotent unless an event (an h4, a loss of lock, a counter increment)
lands in those few cycles, a race whose outcome the interface leaves open (VCATRX interface,
Handshake). Mutants 92 and 103 are registers recomputed every cycle from reset registers, and
the reset synchronizer holds at least two ``core_clk`` edges. With mutant 99 a valid head entry
already implies a non-zero count. With mutant 107 a third segment ending in one 12-byte word is
always an abort or an oversize, whose tuser is 1 anyway. Mutants 94 and 102 act only when a
member's lock or SQ changes in LOAD or RUN. No run changes an SQ by the h4 while the group runs,
and whether a lane of the requests issued before the stop can reach the port was not worked out.

The check of all modules stays below 85% with 25 of 30, and the pending row of the top's mutants
must follow the new figures. The control check passes, so its pending row must go. The
partition's bench gained the same run and passes there (11 of 11 items, 27.5 s), but its
coverage and mutants checks were not run again.

Short frames that share a destuffer word
=========================================

A destuffer word of 12 bytes can hold up to three frames wholly inside it, and the output stage
gives each its own beat, taken from the word at that frame's start (``desc_start`` of its slot in
the output record). This one-line fault in ``axis_output`` passed every run of the testbench at
commit 2980053:

.. code-block:: text

   rtl/top/axis_output.sv, line 170
     old: desc_offset = current.desc_start[1];
     new: desc_offset = current.desc_start[0];

It takes the second whole frame's beat from the first frame's start. No run sent two whole
frames in one word: a whole frame that ends with a flag needs its flag, at least five bytes (one
data byte and the FCS) and the next flag, so a second slot is only used when a frame in the word
is aborted (an abort closes a frame of one byte in four line bytes) or the word ends in an
oversize tail, and the bench's aborted frames had at least 8 data bytes.

Test
----

Commit 7ad44c1 adds a stream setting, ``tiny_permille``, that sends a group of five frames of one
or two data bytes, the middle three aborted: in line bytes a good frame of one byte with its FCS,
three frames of one or two bytes each ended by ``7D 7E``, and a good frame of one byte. The ``hdlc`` run sends such groups as 30% of its frames for 10 us, among good frames of 100
and 150 bytes, which keeps the output below one beat per cycle on average. Every frame is checked
by the scoreboard against the reference model: a good one byte for byte, an aborted one as a
prefix of its destuffed bytes (the interface lets an aborted frame deliver every byte the
receiver holds). After the output drains, at least 60 aborted frames must have been delivered.
The setting is 0 in every other run and phase and draws no random value there, so their streams
are unchanged. The run's simulated time grows from 183.5 us to 193.4 us.

On the RTL (commit 7ad44c1, ``make bench BENCH_RUNS=hdlc``):

.. code-block:: text

   120 aborted frames of one or two bytes delivered
   run hdlc: 3171 frames checked, 0 closed early, 6768 beats, 193.4 us
   BENCH PASS

With the fault applied to a copy of the RTL (``sed -i '170s/desc_start\[1\]/desc_start[0]/'``
on ``rtl/top/axis_output.sv``), the same run fails:

.. code-block:: text

   BENCH FAIL 150202689 ns: frame 3919 (1 bytes 4f, tuser 1) does not match the ABORT frame sent (1 bytes 50, line bytes 7e507d7e at 307811): byte 0 (group byte 307812, SQ 36) 4f not 50;
   BENCH FAIL 150858617 ns: frame 3931 (1 bytes 5b, tuser 1) does not match the ABORT frame sent (1 bytes 5c, line bytes 7e5c7d7e at 308601): byte 0 (group byte 308602, SQ 58) 5b not 5c;

The testbench of commit 2980053 passes with the same fault (183.5 us, ``BENCH PASS``). The same
run also fails the like fault of the third slot (line 173, ``desc_start[2]`` read as
``desc_start[1]``) with four mismatches, the first ``frame 3949 (2 bytes 6d6e, tuser 1) does not
match the ABORT frame sent (2 bytes 6e0f ...)``; the bench before did not send three whole frames in
a word either.

The count of aborted frames fails on its own when the phase sends no groups (``tiny_permille``
set to 0 in a copy of the testbench, the RTL unchanged):

.. code-block:: text

   BENCH FAIL 160022317 ns: only 0 aborted frames of one or two bytes delivered

Limits: the bench does not see the word boundaries, so it cannot count how many words held two or
three whole frames; that the case occurs is shown by the fault runs above, not by a check of the
run. The run sends no oversize tail behind a whole frame in one word, which needs ``MAX_FRAME``
of 3 or less. The scoreboard takes any prefix of an aborted frame, as a frame cut by a stop may
deliver fewer bytes; a design that dropped the second byte of a two-byte aborted frame lying
wholly in one word, where the receiver holds every byte, would pass.

Function checks
---------------

The function checks of both levels (``--only lock,design,bench,gatesim,coverage,mutants``) ran
on commit 78d170e, reading the synthesized and routed netlists of the ``make -j4 signoff`` run on
a clean checkout of commit 2980053 (the same RTL), and all passed:

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - level
     - coverage, lines and branches
     - mutants, all and control
     - survivors
   * - partition
     - 100%, 99.1%
     - 26 of 30, 17 of 20
     - 1, 2, 10, 28; 92, 96, 107
   * - top
     - 99.5%, 99.0% (99.1%, 98.5% before)
     - 26 of 30, 16 of 20
     - 0, 10, 12, 22; 92, 99, 104, 108

The survivors are those of the draws on commit 8e1ac40: the draw does not hold the fault above.
The top's survivor 108 holds ``desc_user[2]`` of the output record at 1, the error flag of the
third whole frame of a word. As ``mutants-2`` states, that frame is always aborted or oversize,
so its ``tuser`` is 1 anyway: two aborted frames of one byte and a good frame of five bytes take
13 line bytes with their four flags. No output shows that fault. The bench ran 22.8 s of simulation for the seven runs at the top, and
25.9 s at the partition.

Closing run on commit 2980053
-----------------------------

``make -j4 signoff`` ran on a clean checkout of commit 2980053 in a folder beside the project's,
so that ``lock`` had the locked copy to compare: exit 0 after 6,503 s (108 minutes). The build
rebuilt the top's routed DEF of the run on commit 134b058 (SHA-256 ``170ce2fc...``), and every
figure of the partition and the top, and of the own checks, came out as in that run; only the
DRC times differ. The function checks above read its netlists.

.. code-block:: text

   signoff-line: pass in 1362 s
   signoff-top: pass in 4845 s
   SIGNOFF PASS vcatrx_line: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN vcatrx (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 4838 s
   OPEN  parasitics   0 of 3 items passed, 143 s
           fail slow_1p08V_125C: 164 of 37982 loaded nets have no or partial parasitics (unrouted or open?): drop0_c1, ...
   OPEN  electrical   18 of 19 items passed, 146 s
           fail port_buffers: 164 ports meet logic with no buffer or pad between: drop0_c1, ...

The two open checks are the drop-port ``tool:`` rows of ``signoff/pending``, tried again with
signoff 1.6d: the same 164 nets and ports miss. Top: setup +0.462 ns, hold +0.089 ns, 25,657
cells, 106.87 mW. Partition: setup +0.422 ns, hold +0.036 ns, DRC 0 in 1,358 s, 20.24 mW. Every
own step passed (rate check, flat timing with setup +0.457 ns and hold +0.009 ns in shift at the
fast corner, port skew, IR sum 0.823 and 0.906 mV, current density, scan flush, reset check,
sky130 comparison, kits, drop buffers, reset trees, floorplan).

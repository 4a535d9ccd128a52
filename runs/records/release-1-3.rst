Release 1.3: two mends at the ports, laid out anew
==================================================

Release 1.3 mends two defects that releases 1.0 to 1.2 carry, one in the partition and one in the
top. Both change the RTL of routed levels. They were laid out once, together, by a new run of the
flow of both levels rather than by ECO: the octet count of release 1.1 was folded into the RTL
and the testbench from its patches (commit f06d3d2), so that a fresh build carries the function
of the released top, and release 1.3 has no spare cells. The functional ECO, the spare stages and
the readiness trial left the build and CI, and run at commit 9313522.

MFI2 compare in LOCK
--------------------

A member in LOCK compares the received MFI2 at the H4 with MFI1 = 1. ``mfi_tracker`` took the
high nibble of that MFI2 only from an H4 whose received MFI1 was 0:

.. code-block:: systemverilog

   lane_mfi2_high[lane] = (h4 & (mfi1 == 4'd0)) ? nibble : mfi2_high[member];

After an H4 with the right H4[7:4] and a wrong MFI1 at MFI1 0, the compare at MFI1 1 used an
older nibble (zero after a preset, the previous multiframe's in steady lock), so the good H4
counted as a second mismatch and a third wrong H4 ended the lock. The interface states that a
member keeps H4[7:4] of its last H4, so the mend (commit 9eb300c) keeps the nibble of every H4.
The SQ nibble is taken only at MFI1 = 14 and used only when the next H4 follows with MFI1 = 15,
so it always is the previous H4's and needed no change. The HUNT take of MFI2 also needs the
previous MFI1 to be 0, so only the LOCK compare was wrong.

The reference model of the testbench compared MFI1 alone in LOCK. It now keeps H4[7:4] of every
H4 and also mismatches on a wrong MFI2, and ``make bench-model`` checks the rule on a model
member (commit 149517a). The ``caught_up`` run now moves the line MFI so that two frames after
the hunting members' first one the H4 with MFI1 = 0 carries MFI2 0x50, whose low nibble is 0.
There every member locked since the line reset, and two members preset in that frame with MFI
0x500, get a wrong MFI1 under the right H4[7:4], the right H4 after it and a wrong MFI1 again.
None may then show a LOM bit in ``LINE_ALARM``, and the preset members must read locked with
their SQ and MFI (commits 604e0f8 and 8e1ac40, the second widening the check from four members
to all of them after the first mutant draw of the partition left two faults of the stored
nibble, mutants 90 and 102, uncaught). The check adds no simulated time. On the RTL before the
mend:

.. code-block:: text

   BENCH FAIL 713390000 ns: member 16 lost its lock after a wrong MFI1, an H4 whose MFI2 matched and another wrong MFI1
   BENCH FAIL 713670000 ns: MEMBER_STATUS of member 16 reads 00045020, expected locked, SQ 4, MFI 1282
   BENCH FAIL 1015670000 ns: group state 0, not 3, 300 us after acquisition from h4
   BENCH FAIL 17 errors

and after the widening, ``LINE_ALARM of partition 0 holds LOM bits f0f7 of members with a wrong
MFI1, an H4 whose MFI2 matched and another wrong MFI1``, and the same for the other partitions.

Register port and a core reset
------------------------------

``core_rdata`` was cleared by ``core_rst_n``. The reg_clk side sees the acknowledge level and the
core's reset through the same two-flop synchronizer, so for about two reg_clk cycles after a core
reset began it still saw an acknowledge and a live core, took the cleared word into
``reg_rdata`` and raised ``reg_ack`` without repeating the access. The mirror case: the access
words ``write_in``, ``address_in`` and ``wdata_in`` were cleared by ``reg_rst_n`` while the core
side could still launch ``access_valid`` for two core cycles, and in silicon the reset tree's
skew could show the hub a partly cleared address with ``write`` still 1.

The mend (commit 9eb300c) takes the reset off all four words. ``core_rdata`` loads only when an
access completes. The access words load only when the reg_clk side launches a request, from the
pins that the master holds while ``reg_req`` is up, and hold until the next launch, so neither
reset changes a word that the other side may still use. A core reset in the last two or three
reg_clk cycles before ``reg_ack`` cannot be seen through the synchronizer, so such an access is
performed before the reset: a read returns the value from before it, and the reset clears what a
write wrote. The interface states that window.

The ``core_reset`` run now ends with a sweep (commit 134b058): the core reset starts every 2 ns
from before ``reg_req`` to after ``reg_ack`` over reads of ``ID``, reads of ``MAX_FRAME`` after a
write of 777, and writes of 777 to ``MAX_FRAME``. Each access must be acknowledged once, act after
the reset, or before it only when the reset came in the last three cycles before ``reg_ack`` or
after it, and never return a value the register did not hold. The register monitor also checks
that the bench holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` while ``reg_req`` is up. On the
RTL before the mend:

.. code-block:: text

   BENCH FAIL 395290000 ns: MAX_FRAME reads 0, a value it never held, read of MAX_FRAME with a core reset 101.0 ns after reg_req for 53.0 ns, reg_ack 140.0 ns after reg_req
   BENCH FAIL 395550000 ns: ID reads 00000000, read of ID with a core reset 103.0 ns after reg_req for 53.0 ns, reg_ack 140.0 ns after reg_req
   BENCH FAIL 14 errors

After the mend every case passes. Resets starting 1 to 39 ns before the edge after which
``reg_ack`` rose failed before the mend. The sweep adds 44 us of simulated time to ``core_reset``; the
seven runs together took 18.1 s of simulation in a bench check of the partition.

The crossing waiver of the four words ("held while the synchronized request or acknowledge level
that qualifies them is up") stays true and unchanged, and ``crossings`` passes at the top.

Layout
------

The partition and the top were laid out from the mended RTL with the committed flow. The
partition met timing directly (setup +0.422 ns, hold +0.036 ns at sign-off; release 1.0 had
+0.692 and +0.062 ns). The top missed setup by 0.024 ns at one endpoint after detailed routing,
where global routing had given +0.778 ns:

.. code-block:: text

   Startpoint: u_axis_output.read_pointer[0]$_DFFE_PP0P_
   Endpoint: u_axis_output.hold_data[7]$_DFF_PP0_
     1.16    7.67 v _32413_/Y (sg13g2_nand2_1)
     2.40   10.07 ^ _32414_/Y (sg13g2_a21oi_1)
     1.57   11.64 v _32415_/Y (sg13g2_nand4_1)
            -0.02   slack (VIOLATED)

The read pointer of the output queue fans out to every entry, and the mux of bit 7 runs from
x = 2,954 um to the register at x = 1,697 um, near its pin, on cells of the smallest size. This is
the path for which the top's repair already keeps 1.5 ns in hand on global routes; on the new
netlist that repair reached only +0.778 ns. Sign-off also found one output at 302.7 fF against
its limit of 300 fF (``rebuffer8527/Y``).

A new stage, ``flow/top/routed_repair.tcl``, runs between detailed routing and the final stage.
It extracts the routes, mends load and slew limits with 5% in hand, then repairs setup by sizing
and buffering only (no cell moves, no change to the clock tree), legalizes the changed cells in
the freed filler sites with every other cell locked, fills again and routes the nets of the
changed cells again. It sized three cells (``_32414_`` a21oi_1 to a21oi_2, ``rebuffer3739``
buf_1 to buf_2, ``rebuffer8527`` inv_1 to inv_2), moved no routed cell and routed 4 nets again
with no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - top, slow corner
     - before the stage
     - after
   * - setup WNS (flow's report)
     - -0.024 ns
     - +0.521 ns
   * - setup WNS (sign-off)
     - not run
     - +0.462 ns
   * - worst load (sign-off)
     - 302.7 fF (limit 300)
     - within the limit
   * - hold WNS, fast (flow's report)
     - +0.089 ns
     - +0.089 ns

Weaknesses of the tests
-----------------------

- A write performed before a core reset and then cleared by it looks the same at the ports as a
  write never performed, so only the two read kinds fail on the RTL before the mend.
- ``reg_ack`` rose 140 ns after ``reg_req`` in every trial, so each kind of access sweeps one
  phase of the two clocks, in 6 ns steps.
- The group is still waiting for its members to lock again while the three H4s of the MFI2 check
  pass, so that a running group keeps running is checked only by the group reaching RUN
  afterwards with no further stop counted.
- No H4 with MFI1 = 0 comes before the check in the run, so the RTL before the mend compared
  against the nibble's reset value, not the previous multiframe's. A mismatch count of exactly
  one cannot be seen at the ports.
- The sweep bounds ``reg_ack`` at 17 reg_clk cycles after the later of ``reg_req`` and the end of
  the reset: the interface's 16 cycles from the core side leaving reset, plus one for the reset
  synchronizer, which is a reading of the interface.
- The reference model's MFI2 compare is checked by ``make bench-model`` only, outside sign-off.
  The old model compared MFI1 alone and so agreed with the new check by accident.

Sign-off
--------

``make -j4 signoff`` ran once, end to end, on a clean checkout of commit 134b058, with ``build``
a link to an empty folder under ``/var/cache``. It started at 02:46 and ended at 04:48 on
2026-12-23, after 7,278 s, and exited 0. The build took 10 min 18 s, the partition's whole run
1,355 s and the top's 5,305 s, of which DRC 5,295 s. Available memory stayed above 14 GB.

.. code-block:: text

   signoff-line     pass
   signoff-top      pass
   rate-check       pass
   flat-timing      pass
   ir               pass
   scan-flush       pass
   reset-check      pass
   sky130-compare   pass
   kits             pass
   drop-buffers     pass
   reset-tree       pass
   floorplan        pass
   SIGNOFF PASS vcatrx_line: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN vcatrx (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, rebuilt, faults

The top's two open checks are the drop-port rows of ``signoff/pending``:

.. code-block:: text

   fail port_buffers: 164 ports meet logic with no buffer or pad between: drop0_c1, drop0_data[0], ...
   fail slow_1p08V_125C: 164 of 37982 loaded nets have no or partial parasitics (unrouted or open?): drop0_c1, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (82f9ca1)
     - release 1.3 (134b058)
   * - partition setup, hold
     - +0.692, +0.062 ns
     - +0.422, +0.036 ns
   * - top setup, hold
     - +0.573, +0.090 ns
     - +0.462, +0.089 ns
   * - flat setup, hold
     - +0.569, +0.087 ns
     - +0.457, +0.009 ns
   * - cells, partition and top
     - 22,922 and 24,924
     - 22,926 and 25,657
   * - power, top with four partitions
     - 104.9 mW
     - 106.87 mW
   * - DRC time, top
     - 10,329 s
     - 5,295 s
   * - scan flops on the ten chains
     - 28,122
     - 28,193

The clean checkout lies outside the project's folder, where ``lock`` finds no locked copy, so it
was not applicable there. ``signoff lock`` in the project, and the whole runs of both levels made
there on the same build before (commits cf25e99 and 74e421a), compared the locked limits and
passed. Those runs also recorded the new figures in ``runs/signoff.csv``: the partition's figure
run, then the top's ``--only power --record`` once the partition's whole run had passed, since
the top's power counts each partition with its own run (106.87 mW, against 25.90 mW without it).

Commit 8e1ac40 widened the MFI2 check after the first mutant draw of the partition. The function
checks of both levels (``lock``, ``design``, ``bench``, ``gatesim``, ``coverage``, ``mutants``) ran
again on it with the same build, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - coverage, lines and branches
     - mutants, all and control
   * - partition
     - 100%, 99.1%
     - 26 of 30, 17 of 20 (15 of 20 on 134b058)
   * - top
     - 99.1%, 98.5%
     - 26 of 30, 16 of 20

The top's survivors are those of the earlier draws, numbered one higher from the control part
on: 0, 10 and 12 (all), 22 (formerly 21) and 92, 99, 104 and 108 (formerly 92, 99, 103 and 107),
each argued in ``mutants-2`` and ``mutants-4``. None lies in the register port or the MFI2
compare. The partition's survivors 1, 2, 10 and 28 (all) and 92, 96 and 107 (control) were not
analysed again.

CI, with the partition's coverage and mutants added, took 24 min 34 s on a clean checkout of
134b058 with its steps in sequence, beside the sign-off runs. With the two levels' function
checks and the layout steps side by side (``make -j3``), it took 11 min 3 s on 8e1a81b, beside
the top's two sign-off runs, and 9 min 18 s on 6173f62 with nothing else running.

Not run or not checked: the earlier releases' levels (1.0 to 1.2) were not signed off again on
these commits; they keep their recorded verdicts at commit 9313522.

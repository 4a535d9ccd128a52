sky130 reference packets
========================

``make sky130-compare`` runs the testbench's sustained workload (``+test=workload``) on the RTL,
on the synthesized IHP netlists of both levels and on the sky130 reference netlists, and compares
the packets that each run delivers. A bound capture module (``scripts/sky130_compare/``) writes
every accepted AXI4-Stream beat at the DUT as one line, with the kept bytes in order, tlast and
tuser. ``compare_dumps.py`` fails on any difference between two dumps, on an empty or unparsed
dump, on a run that exits non-zero or does not end with ``BENCH PASS``, and on runs that report
different STAGE_DEPTH values. A missing netlist, model or tool fails the run before it is built.
The bench has no plusarg for a shorter workload, and the full run (266 us of simulated time) takes
under a minute at gate level, so the full length was run.

The first gate-level runs used the kits' Verilog cell models in Verilator and failed the bench.
Register reads returned the data of the previous access, and on the sky130 netlist 34 of 120
packets were closed with an error:

.. code-block:: text

   STAGE_DEPTH 0
   BENCH FAIL 690000 ns: STATUS reports STAGE_DEPTH 0
   BENCH FAIL 890000 ns: MAX_FRAME after reset reads 00000100, expected 00000640 under mask 0000ffff
   BENCH FAIL 128306269 ns: frame not in the sent stream (219 bytes db86adfde6b67af8)
   run workload: 120 frames checked, 34 closed early, 5974 beats, 280.0 us

A chain of three flops of the sky130 kit, one behind the kit's clock gate, showed the cause. In
Verilator a flop built from the kit's primitive takes the new output of the flop ahead of it at
the same edge, so a shift register collapses. The cell models are now made from the Liberty
functions of each kit (typical corner), in which a flop is an edge-triggered block with a
nonblocking assignment. The two integrated clock gates have no such function and are modelled in
``clock_gates.sv`` (latch open while the clock is low, then an AND). The SRAM models are the
kits' own, the sky130 one with VERBOSE set to 0 in a copy under the build folder.

The C++ of a gate-level model at Verilator's default optimization had not finished after 48
minutes on one thread for the IHP netlists. Without optimization it builds in 3.5 minutes and
runs in 23 to 31 s.

The netlists under ``build/synth/sky130/`` are older than the first commit of the RTL and were
synthesized at STAGE_DEPTH 2, while the IHP netlists under ``build/synth/`` are at STAGE_DEPTH 1.
To compare one design, sky130 netlists of both levels were synthesized at STAGE_DEPTH 1 into a
scratch folder with the project's synthesis script (the depth given as its argument), and the RTL
was run with ``COMPARE_DEFINES=+define+VCATRX_STAGE_DEPTH=1``. The three dumps are identical:

.. code-block:: text

   rtl         3782 beats    170 packets    2 with tuser     59914 bytes
   ihp         3782 beats    170 packets    2 with tuser     59914 bytes
   sky130      3782 beats    170 packets    2 with tuser     59914 bytes
   same     rtl against ihp: 138738 bytes of dump identical
   same     rtl against sky130: 138738 bytes of dump identical
   same     ihp against sky130: 138738 bytes of dump identical
   SKY130 COMPARE PASS

.. list-table::
   :header-rows: 1

   * - run (STAGE_DEPTH 1)
     - cell models
     - bench
     - build
     - run
   * - RTL
     - IHP clock gate from the kit
     - pass
     - 1.2 min, 1 thread
     - 30 s
   * - IHP netlists
     - kit primitives
     - not run (build stopped)
     -
     -
   * - IHP netlists
     - from Liberty
     - pass
     - 3.5 min, 1 thread
     - 23 s
   * - sky130 netlists
     - kit primitives
     - fail, 101 errors
     - 3.5 min, 2 threads
     - 49 s
   * - sky130 netlists
     - from Liberty
     - pass
     - 3.0 min, 2 threads
     - 31 s

The two packets with tuser set are those cut by the bench's presets in RUN and ALIGN.

The check on the netlists as they stand in ``build/synth/`` fails. The RTL (now at STAGE_DEPTH 2),
the IHP netlists (STAGE_DEPTH 1) and the older sky130 netlists (STAGE_DEPTH 2) each pass the
bench, and the dumps agree up to the packets cut by a group stop, whose last byte depends on the
depth and on the RTL version:

.. code-block:: text

   FAIL: the runs report different STAGE_DEPTH values (rtl 2, ihp 1, sky130 2)
   FAIL rtl against ihp: dumps differ first at beat 3261
     rtl      f7fb 1 1
     ihp      f7fbfa668472938e9cb1b631ee1f 1 1
   FAIL rtl against sky130: dumps differ first at beat 3783
     rtl      441494ec2c8e808cfbbf312405450d3d 0 0
     sky130   441494ec2c8e808cfbbf3124 1 1
   SKY130 COMPARE FAIL

It will pass only once both kits' netlists are synthesized again from one RTL (``make synth``
and ``make synth-sky130``).

The check was shown to fail on bad inputs, each made in a scratch folder. With one byte of the
sky130 dump changed (beat 1000, byte 5, 0x0f to 0x0e) it printed
``FAIL rtl against sky130: dumps differ first at beat 1000`` and the same against ihp, then
``SKY130 COMPARE FAIL`` with exit 1. With an empty IHP dump and a sky130 log without its last
line it printed ``FAIL ihp: .../delivered.txt is empty`` and ``FAIL sky130: the bench did not end
with BENCH PASS``. With ``IHP_LINE_NETLIST`` pointing at a missing file, ``make sky130-compare``
printed ``FAIL: ihp: /tmp/sky130_compare/no_such_netlist.v is missing`` before any build and
exited 2.

Not checked: the routed netlists (``build/pnr/*/final.v``), any other bench run, four-state
behaviour (the runs are two-state with random initial values, seed 1), and timing, since every
model here has zero delay.

STAGE_DEPTH 2, closing run
--------------------------

In the closing ``make signoff`` run of commit 82f9ca1 the check compared the synthesized netlists
of that commit at ``STAGE_DEPTH`` 2 and passed in 560 s:

.. code-block:: text

   rtl         3784 beats    170 packets    2 with tuser     59938 bytes
   ihp         3784 beats    170 packets    2 with tuser     59938 bytes
   sky130      3784 beats    170 packets    2 with tuser     59938 bytes
   same     rtl against ihp: 138796 bytes of dump identical
   same     rtl against sky130: 138796 bytes of dump identical
   same     ihp against sky130: 138796 bytes of dump identical
   SKY130 COMPARE PASS

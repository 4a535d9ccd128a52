Closing run of make signoff
===========================

``make -j4 signoff`` ran once, end to end, on a clean checkout of commit 82f9ca1, with ``build``
a fresh link to an empty folder under ``/var/cache``. It started at 05:42 and ended at
09:22, after 219 minutes. The build (synthesis of both levels and of the sky130 reference,
both layouts to GDS and the hand-off views) took 7 minutes. The steps then ran side by side,
each into its own log, and the top's whole sign-off run started when the partition's ended.

Both routed layouts came out identical to those of the runs ``line-route-5`` and ``top-s3`` at
commit 7e8a3d8 (the same SHA-256 of both final DEF files), so the layout with reset trees
repeats exactly from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - step
     - verdict
     - time
     - result
   * - ``signoff-line``
     - pass
     - 2,390 s
     - ``SIGNOFF PASS vcatrx_line: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
       Setup +0.692 ns (slow), hold +0.062 ns (fast), DRC 0 (2,382 s), LVS clean, 20.38 mW,
       coverage 100% and 99.1%, mutants 26 of 30 and control 15 of 20, record within 2%
   * - ``signoff-top``
     - pass (exit 0)
     - 10,346 s
     - ``SIGNOFF OPEN vcatrx (not signed off): 28 passed; open: mutants, parasitics, electrical``. Setup +0.573 ns (slow), hold +0.090 ns (fast), DRC 0 (10,329 s), LVS clean, levels pass, 104.9 mW with the four partitions, coverage 99.0% and 98.4%, mutants 25 of 30 and control 16 of 20, record within 2%
   * - ``rate-check``
     - pass
     - 570 s
     - 12.000000 bytes a cycle at ``STAGE_DEPTH`` 1, 2 and 3
   * - ``flat-timing``
     - pass
     - 197 s
     - flat setup +0.569 ns (func, slow) and hold +0.087 ns (fast); port skew at most 0.202 ns
       from the mean (shift, against 1.2 ns) and 0.195 ns (func, against 0.5 ns)
   * - ``ir``
     - pass
     - 1,124 s
     - IR drop of both levels added: 1.039 mV (VDD) and 0.892 mV (VSS) against 36 mV; current
       density at most 0.098 of the LEF limit (Metal1 of the partition's VSS)
   * - ``scan-flush``
     - pass
     - 32 s
     - ten chains shift their length and return every bit
   * - ``reset-check``
     - pass
     - 7 s
     - no control output unknown after reset, RTL and routed netlists of both levels
   * - ``sky130-compare``
     - pass
     - 560 s
     - 170 packets, 59,938 bytes identical in the RTL, the IHP and the sky130 netlists
   * - ``kits``
     - pass
     - 7 s
     - no sky130 cell in an IHP netlist, synthesized or routed
   * - ``drop-buffers``
     - pass
     - 20 s
     - 164 top drop ports meet their partition pin alone, 41 partition drop pins drive buffers
   * - ``reset-tree``
     - pass
     - 40 s
     - reset trees with no chain after a branch at both levels, tie cells of at most 8 pins
   * - ``floorplan``
     - pass
     - 99 s
     - placement checks and floorplan checks of both levels, placed and routed

The top's open items are exactly the three rows of ``signoff/pending``, each marked open by the
command (excerpt of the two verdicts and the top's open and slow checks):

.. code-block:: text

   SIGNOFF PASS vcatrx_line: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1643 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   OPEN  parasitics   0 of 3 items passed, 253 s
           fail slow_1p08V_125C: 164 of 35854 loaded nets have no or partial parasitics (unrouted or open?): drop0_c1, ...
   OPEN  electrical   18 of 19 items passed, 256 s
           fail port_buffers: 164 ports meet logic with no buffer or pad between: drop0_c1, drop0_data[0], ...
   PASS  lvs          10 of 10 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 10329 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vcatrx (not signed off): 28 passed; open: mutants, parasitics, electrical; not applicable: frozen, rebuilt, faults

Not run by ``make signoff``: the Murphi models (``make model``), which run outside it, and CI,
which ran on a clean clone of commit 6752d25 in 19 minutes beside this run.

Closing runs of release 1.1
===========================

Run of commit c3c8996
---------------------

``make -j4 signoff`` ran once, end to end, on a clean checkout of commit c3c8996, with ``build``
a fresh link to an empty folder under ``/var/cache``. It started at 15:39 and ended at 19:45,
after 247 minutes (14,806 s). The build of both releases (synthesis of both levels, of the
sky130 reference and of the patched RTL for both kits, both layouts of release 1.0 to GDS and
views, the ECO stages to GDS and views, and both sets of hand-off views) took 12 minutes. The
steps then ran side by side, and the two whole sign-off runs of the top and the ECO level
started when the partition's ended.

The routed DEF files of release 1.0 came out byte for byte equal to those built from the
release 1.0 scripts at the start of the session (SHA-256 ``f03816b7...`` for the partition and
``082a6859...`` for the top). The closing run of release 1.0 recorded no hash of its DEF files,
so its equality with this run rests on the same sign-off figures below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - step
     - verdict
     - time
     - result
   * - ``signoff-line``
     - pass
     - 2,391 s
     - ``SIGNOFF PASS vcatrx_line: 30 passed``. Setup +0.692 ns, hold +0.062 ns, DRC 0 (2,385 s),
       LVS clean, 20.38 mW, coverage 100% and 99.1%, mutants 26 of 30 and 15 of 20: the figures
       of the release 1.0 closing run
   * - ``signoff-top``
     - pass (exit 0)
     - 11,902 s
     - ``SIGNOFF OPEN vcatrx (not signed off): 28 passed; open: mutants, parasitics,
       electrical``. Setup +0.573 ns, hold +0.090 ns, DRC 0 (11,886 s), LVS clean, levels pass,
       104.9 mW, coverage 99.0% and 98.4%, mutants 25 of 30 and 16 of 20: the verdict and
       figures of the release 1.0 closing run
   * - ``signoff-eco``
     - FAIL
     - 11,938 s
     - ``SIGNOFF FAIL vcatrx_octets_good (not signed off): 27 passed; failed: clocks; open:
       mutants, equiv, parasitics, electrical``. Clock slew 154.2 ps at the typical corner
       against 150 ps, on 8 pins of ``u_octet_count.count``. Setup +0.215 ns, hold +0.093 ns,
       DRC 0 (11,921 s), LVS clean, levels, frozen, goals and record pass, 510 cells added,
       0 moved, 0 removed, 1,189 nets rerouted, 105.34 mW, mutants 25 of 30
   * - every own script of release 1.0
     - pass
     -
     - rate check (675 s), flat timing and port skew (287 s), IR and current density
       (1,211 s), scan flush, four-state reset check, sky130 comparison (599 s), kits, drop
       buffers, reset trees, placement and floorplan
   * - every own script of the ECO level
     - pass
     -
     - ``eq-eco`` (216 s), scan flush, four-state reset check, flat timing and port skew, IR and
       current density, kits, reset trees, drop buffers, floorplan, sky130 comparison on the
       patched copy (459 s)

The clock slew miss came from the merge's grouping of the new flops on their clock leaves by
name: one ``sg13g2_buf_2`` leaf, a copy of its neighbour, drove 8 count flops spread over the
ECO. Commit bdc4615 groups the flops by place after legalization and copies the strongest
neighbour, and commit fb50e70 records the ECO level's figures after it.

Run of the ECO level at commit fb50e70
--------------------------------------

On a clean checkout of fb50e70, with ``build`` a link to a copy of the c3c8996 run's build
(without its sign-off folders of the top and the ECO level), ``make -j4 signoff-build`` remade
only what changed by content: the patched copy and the ECO stages, in 88 s. The ECO level's whole
sign-off and every own check of the ECO level then ran side by side (``make signoff-steps`` with
those steps alone, the partition's whole run of c3c8996 standing for ``levels``). Release 1.0's
levels were not run again, since none of their inputs changed. The run took 186 minutes.

``SIGNOFF OPEN vcatrx_octets_good (not signed off): 29 passed; open: equiv, parasitics,
electrical``. DRC 0 (11,084 s), LVS clean, clocks pass, mutants 26 of 30 and control 16 of 20,
coverage 99.1% and 98.5%, frozen and goals pass (510 cells added, 0 moved, 0 removed, 1,128
nets rerouted), record pass, 105.32 mW. Every own check passed: ``eq-eco``, scan flush, reset
check, flat timing (setup +0.424 ns, hold +0.087 ns) and port skew (worst +0.289 ns, func),
IR sum (1.039 mV) and current density (0.098), kits, reset trees, drop buffers, floorplan and the
sky130 comparison (170 packets, 59,938 bytes). ``make eco-bench-probe`` passed on the same
checkout, with 5 clearing writes in the cycle of an increment.

Worst slack of release 1.0's top (c3c8996 run) and of the ECO level (fb50e70 run), by sign-off,
in ns:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode, corner
     - setup, 1.0 / 1.1
     - hold, 1.0 / 1.1
     - worst 1.1 setup path
   * - func, slow
     - +0.573 / +0.367
     - +0.280 / +0.280
     - ``u_line3`` read data to ``u_reg_hub.access_rdata``, through the new read terms
   * - func, typical
     - +2.951 / +2.366
     - +0.171 / +0.168
     -
   * - func, fast
     - +3.510 / +3.245
     - +0.090 / +0.093
     -
   * - shift, slow
     - +18.183 / +18.183
     - +0.280 / +0.280
     -
   * - shift, typical
     - +18.421 / +18.421
     - +0.171 / +0.168
     -
   * - shift, fast
     - +18.563 / +18.563
     - +0.090 / +0.093
     -

Recovery, removal, pulse width and the minimum period move by at most 9 ps at every corner and
mode (removal in shift mode at the slow corner, +1.188 to +1.197 ns), and the outputs' setup and
hold by at most 11 ps (output setup in func mode, +2.959 to +2.950 ns at the slow corner).


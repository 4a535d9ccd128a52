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

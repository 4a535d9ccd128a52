Partition signed off
====================

The partition's whole sign-off was run again at commit ed3f411, on the same layout as
``line-signoff-3`` (that of commit 096a086), after the testbench had gained the wrong presets in
every lane (``mutants-3``) and the stale pending row of the STAGE_DEPTH 1 setup miss was gone.
It took 43 min 41 s and gave the first SIGNOFF PASS of the project:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 621 s
   PASS  lvs          10 of 10 items passed, 947 s
   PASS  drc          3 of 3 items passed, 2613 s
   figures: synth_cells=22922 die_area_um2=2.3509e+06 core_area_um2=2.3414e+06 cell_area_um2=6.6191e+05 power_mw=20.966 setup_slack_ns=0.5361 hold_slack_ns=0.03078
   SIGNOFF PASS vcatrx_line: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - partition
     - ``line-signoff-3`` (096a086)
     - this run (ed3f411)
   * - verdict
     - FAIL: mutants, a stale pending row
     - PASS
   * - mutants, all and control
     - 24 of 30 (80%)
     - 26 of 30 (86.7%), 15 of 20 (75%)
   * - coverage, lines and branches
     - passed
     - 100%, 99.1%
   * - setup / hold WNS (ns)
     - +0.536 / +0.031
     - +0.536 / +0.031

The layout figures are those of ``line-signoff-3``, since the layout did not change. The top's
levels item takes this run as the partition's own judgement of its GDS.

Static IR drop of both levels and DC current density
====================================================

Power and static IR drop were judged for the first time, on the routed layouts of the
``route-final`` run (STAGE_DEPTH 1). The sign-off power and ir checks ran alone at each level,
the partition first (505 s) and then the top (393 s). Power comes from the workload test on the
final netlist at the typical corner, with every pin annotated. Each level is fed at its own supply
pins on its top layer, which the analysis holds at 1.2 V.

A run limited to power and ir leaves the GDS out of its inputs, so the top found no run of the
partition to take its power from and would have counted each ``vcatrx_line`` at zero. The top
was therefore run from a configuration written by ``make ir-runs`` under ``build/ir/``, which
includes ``signoff/vcatrx.toml`` and sets ``power.macro_mw.vcatrx_line`` to the partition's own
20.39 mW. A whole run of the partition on the same GDS would make this unnecessary.

.. code-block:: text

   PASS  power        4 of 4 items passed, 323 s
   PASS  ir           2 of 2 items passed, 503 s
         note: static, with ideal supplies: VDD over its 48 pin shapes on TopMetal1; VSS over its 48 pin shapes on TopMetal1
   figures: power_mw=20.391
   PASS  ir           2 of 2 items passed, 390 s
         note: static, with ideal supplies: VDD over its 102 pin shapes on TopMetal2; VSS over its 102 pin shapes on TopMetal2
   figures: power_mw=106.12

Both runs were then made again through make, from an empty output folder and with the bench as
it now stands (``make ir-sum current-density IR_DIR=build/ir/rerun``, 920 s for both runs and both
scripts). The partition gave 20.392 mW and every drop and current figure below came out the same.
A first attempt at this stopped after five minutes, when the sign-off process was terminated from
outside, and make failed as it should. The results of the second attempt now stand in
``build/ir``.

``make ir-sum`` takes the worst drop of each rail at each level from the voltage files and adds
the levels, because the partition's pins sit at the top's voltage. It reads every row, fill cells
included, so its figure can only lie above the one the run states, and it fails if it lies below
(a wrong supply voltage). ``make current-density`` reads the current of every segment and via of
both grids, finds the wire or via array of the DEF under it and divides by the width or by the cut
count. Segments that end inside a standard cell's own supply pin are counted but not judged, since
that metal belongs to the cell. Both scripts fail when the DEF is not the one the run analysed.

.. code-block:: text

   vcatrx_line   VDD              0.457  pass        _29558_ (601.438, 1436.82)
   vcatrx        VSS              0.650  pass        FILLER_109_5539 (2660.64, 2264.22)
   both levels   VSS              1.118              budget 36 mV
   PASS ir_sum: VSS drops at most 1.118 mV over the levels (budget 36 mV)
   vcatrx_line VDD  Metal1         0.09748       1  mA/um   0.0975  563.08,1353.24 to 563.34,1353.24, 0.44 um wide (wire)
   vcatrx      VSS  Via1          0.004464     0.4  mA/cut  0.0112  via1_2_3500_440_1_8_410_410 at 2117.57,2279.34, 0.03571 mA over 8 cuts
   PASS current_density: worst Metal1 of vcatrx_line VDD at 0.0975 of its limit

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop (mV)
     - VSS drop (mV)
     - own share (mV)
     - worst current, ratio to limit
   * - ``vcatrx_line``
     - 20.39
     - 0.457
     - 0.468
     - 24
     - 0.098 (Metal1 rail)
   * - ``vcatrx`` (four partitions at 20.39 mW each)
     - 106.12
     - 0.569
     - 0.650
     - 12
     - 0.087 (Metal1 rail); TopVia2 0.008
   * - both levels
     -
     - 1.026
     - 1.118
     - 36
     -

Each script was shown to fail on bad inputs made in ``/tmp``. Every run exited 1 (make 2) with
the line shown.

.. list-table::
   :header-rows: 1

   * - input
     - what was printed
   * - partition voltage file with one VDD node set to 1.150 V
     - ``FAIL ir_sum: VDD drops 50.000 mV over the levels, above 36 mV``
   * - partition run without ``VSS.voltage.csv``
     - ``FAIL ir_sum: /tmp/ir/bad/missing_file/ir/VSS.voltage.csv is missing``
   * - a voltage of ``n/a`` on line 500
     - ``FAIL ir_sum: ... VSS.voltage.csv line 500: cannot read {...}``
   * - a DEF that differs from the analysed one in one line
     - ``FAIL ir_sum: /tmp/ir/bad/other.def is not the layout that ... analysed``
   * - ``--supply-mv 1100``
     - ``FAIL ir_sum: ... the worst drop of -99.543 mV lies below the 0.457 mV that the run states``
   * - current of the worst Metal1 segment multiplied by 100
     - ``FAIL current_density: vcatrx_line VDD Metal1 at 9.75 times its limit``
   * - a current row cut to five columns
     - ``FAIL current_density: ... VSS.current.csv line 700: cannot read [...]``
   * - a segment moved to y = 1900 um, off the die
     - ``FAIL current_density: ... 1 of 274424 segments lie on no wire, pin or via of VDD``
   * - ``make current-density IR_TECH_LEF=/tmp/ir/bad/none.lef``
     - ``FAIL current_density: technology LEF /tmp/ir/bad/none.lef is missing``
   * - ``make ir-sum IR_LINE_LAYOUT=/tmp/ir/bad/nolayout``
     - ``FAIL ir: /tmp/ir/bad/nolayout/final.def is missing``

Not judged here. The drops hold the supply ideal at every pin shape of a level, as the sign-off
check does when no feed points are given, so the package and the chip's own grid above the top
are left out. The partition's TopMetal1 carries no current in its own analysis because its pins
are the feed, and the top judges those shapes instead. The limits of the cut layers are read per
cut and every cut of an array is taken to carry an equal share. Read per square micron of cut,
the worst via would still be at 0.31 of its limit. The RTL now in the tree is at STAGE_DEPTH 2,
so these figures stand for the ``route-final`` layout only. ``make ir-sum`` and
``make current-density`` run both checks again whenever the layout, the constraints, the design
files or the bench change.

STAGE_DEPTH 2 layout
--------------------

On the layout of commit 096a086, run at ed3f411 from a checkout whose ``build`` held that layout,
both checks passed:

.. code-block:: text

   vcatrx_line   VDD              0.391  pass        _25165_ (427.678, 354.9)
   vcatrx_line   VSS              0.366  pass        FILLER_270_596 (286.56, 1024.38)
   vcatrx        VDD              0.496  pass        FILLER_149_5174 (2483.76, 2449.44)
   vcatrx        VSS              0.521  pass        _26473_ (2467.68, 2452.93)
   PASS ir_sum: VDD drops at most 0.887 mV over the levels (budget 36 mV)
   PASS current_density: worst Metal1 of vcatrx_line VSS at 0.0886 of its limit

The top's power came to 107.7 mW with the four partitions at 20.97 mW each. A first attempt gave
the layouts as absolute paths outside the checkout (``IR_LINE_LAYOUT=/var/cache/...``). The
sign-off runs then recorded no DEF among their inputs, and ``ir_sum.py`` refused them as a run of
another layout. The checks therefore need the layouts under the checkout's ``build``, as
``make signoff`` gives them.

Layouts outside the checkout
----------------------------

A run states the DEF it read only when the DEF's path lies in the checkout. ``make ir-runs``
now gives a layout from elsewhere to the sign-off runs through a link under ``build/ir/layouts``.
Run on the layouts with reset trees, given as ``IR_LINE_LAYOUT=/var/cache/vcatrx/s3/pnr/vcatrx_line``
and ``IR_TOP_LAYOUT=/var/cache/vcatrx/s3/pnr/vcatrx`` (run ``ir-outside``, commit 7e8a3d8), both
runs recorded the DEF and the sum passed:

.. code-block:: text

   vcatrx_line   VDD              0.482  pass        _20060_ (298.061, 1020.18)
   vcatrx_line   VSS              0.256  pass        clkbuf_leaf_230_core_clk (658.924, 441.883)
   vcatrx        VDD              0.557  pass        FILLER_144_5387 (2586.72, 2426.76)
   vcatrx        VSS              0.636  pass        FILLER_144_5387 (2586.72, 2430.54)
   PASS ir_sum: VDD drops at most 1.039 mV over the levels (budget 36 mV)

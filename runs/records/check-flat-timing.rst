Flat timing and port skew across the levels
===========================================

Sign-off times the top with the partition's Liberty views, so it cannot see paths inside the
partitions nor the clock arrival at their registers. ``make flat-timing`` and ``make port-skew``
cover this. One session for each mode (func, shift) and corner (slow_1p08V_125C,
fast_1p32V_m40C) reads the routed netlists of both levels, links the top with its four partitions
as logic, reads the top's parasitics and the partition's for each of ``u_line0`` to ``u_line3``,
and applies the top's constraints of the mode with propagated clocks and 5% early and late
derates on cells and nets. It reports setup and hold, check_setup and the annotation of every
loaded net, then the clock arrival at each register on a port path, through the partitions too.
The four sessions took 2 min 34 s on 2 threads. Results go to ``build/flat_timing/MODE_CORNER/``.

Flat timing
-----------

Two faults remain, both in the routed layout as it now stands:

.. code-block:: text

   func   slow_1p08V_125C     -0.258     -3.243      28     0.033      0.000       0      0      0      0  FAIL
   func   fast_1p32V_m40C      3.675      0.000       0    -0.077     -1.395      37      0      0      0  FAIL
   shift  slow_1p08V_125C     15.052      0.000       0     0.033      0.000       0      0      0      0  pass
   shift  fast_1p32V_m40C     17.896      0.000       0    -0.077     -1.395      37      0      0      0  FAIL
   FAIL flat timing func slow_1p08V_125C: setup 28 endpoints
   FAIL flat timing func fast_1p32V_m40C: hold 37 endpoints
   FAIL flat timing shift fast_1p32V_m40C: hold 37 endpoints

The setup misses lie inside each partition. Four end at ``A_ADDR[4]`` of macro 2 (-0.258 ns)
and 24 at ``u_select.rd_data`` (-0.190 ns and better), all from ``u_select.first_sq[0]``. The
last 2.2 ns of the address path are three delay cells of hold repair ahead of the SRAM pin. The
partition timed alone in the same way from the same files gives the same -0.258 ns and
-0.190 ns, so the flat read adds nothing to these paths. The -0.131 ns in the open items was
measured by sign-off on its own extraction.

The hold misses are the drop bus of ``u_line3`` at the fast corner, in both modes. The port
delay counts from a ``u_line0`` register near the mean line_clk arrival (1.163 ns), the capture
registers in ``u_line3`` are clocked at up to 1.370 ns, and the data runs from the pin to the
register in 0.09 ns. At the top's own sign-off the same ports fail by 1.247 ns, because the top
has no line_clk register of its own and its port delays then count from the ideal edge. The
real miss is 77 ps, on one partition.

The top's functional constraints carry no bound for the line FIFO crossing between line_clk and
core_clk, which lies inside the partitions. Timed flat, it became a synchronous path and failed
at ``u_fifo.entry``. The session now applies the partition's bound of 9.6 ns (set_max_delay with
``-ignore_clock_latency`` and no hold check) when the constraints leave the crossing unbounded,
and says so in its summary. The resets have no input delay but a set_max_delay, which sign-off
accepts, so check_setup no longer counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - crossing bounded, resets accepted
   * - setup endpoints failing, func slow
     - 32
     - 28
   * - setup WNS, func fast (ns)
     - +1.762
     - +3.675
   * - check_setup findings, func
     - 4
     - 0
   * - hold WNS, fast (ns)
     - -0.077
     - -0.077

Port skew
---------

Each register that captures an input port or launches an output port is compared with the mean
arrival of every register of its clock, taken midway between the early and the late arrival.
The design holds macros (the SRAMs, and the partitions in the top's layout), so the bar is the
larger of 3% of the period and 0.5 ns: 0.5 ns for core_clk and line_clk, 0.6 ns for reg_clk, and
1.2 ns for every clock in shift. Every clock passes at both corners:

.. code-block:: text

   mode   corner           clock    sinks  ports    mean  early   late  spread  p.mean  worst    bar over
   func   slow_1p08V_125C  core_clk 24464    294   2.961   3.123   3.514   0.058   3.324  +0.385  0.500    0
   func   slow_1p08V_125C  line_clk  1516    164   2.946   2.701   3.187   0.192   2.966  -0.103  0.500    0
   func   slow_1p08V_125C  reg_clk     94     84   0.672   0.635   0.709   0.006   0.672  -0.004  0.600    0
   func   fast_1p32V_m40C  core_clk 24464    294   1.270   1.344   1.510   0.024   1.431  +0.168  0.500    0
   func   fast_1p32V_m40C  line_clk  1516    164   1.224   1.127   1.370   0.118   1.230  +0.080  0.500    0
   port skew: pass

The AXI4-Stream registers sit 0.385 ns after the core_clk mean at the slow corner, the closest
any clock comes to its bar. In shift the reset inputs reach nearly every register through its
recovery check, so 20,061 core_clk registers count as port registers there, with the worst at
+0.437 ns against 1.2 ns. Each register's early and late arrival is listed in
``port_registers.rpt``.

Failure on bad inputs
---------------------

Each check was run once on inputs made bad on purpose, in ``/tmp``:

.. list-table::
   :header-rows: 1

   * - bad input
     - what was printed
     - exit
   * - shift constraints copied with every period at 5 ns
     - ``FAIL flat timing shift slow_1p08V_125C: setup 38530 endpoints``
     - 2
   * - partition SPEF missing
     - ``FAIL flat timing: FLAT_LINE_SPEF .../final_slow_1p08V_125C.spef is missing or empty``
     - 2
   * - partition SPEF with three nets removed
     - ``FAIL flat timing func slow_1p08V_125C: setup 28 endpoints, 12 unannotated drivers``
     - 2
   * - session time limit of 10 s
     - ``FAIL flat session func slow_1p08V_125C: timed out after 10 s``
     - 2
   * - the router's command missing from the search path
     - a FAIL line that names the missing command
     - 2
   * - func constraints copied with a late and early derate of 4 on the leaf drivers of the stream
       output registers
     - ``FAIL port skew func slow_1p08V_125C core_clk: 266 of 294 port registers beyond 0.500 ns
       of the mean``
     - 2

Not checked
-----------

The sessions read the router's parasitics of each corner, not a fresh sign-off extraction, and
link from Liberty alone. The typical corner was not timed. The crossing bound applied by the
session stands in for one that the top's functional constraints should carry, and goes away once
they do.

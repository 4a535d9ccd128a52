Destuffer rate figure
=====================

The workload run printed ``FIGURE destuffer_bytes_per_cycle 12.00`` from a measured 11.9993 bytes
per cycle, against a sign-off goal of at least 12.0. The missing 0.0007 bytes per cycle lie in the
measurement. The destuffer took a word of 12 bytes in every cycle of the window.

Cause
-----

A copy of the testbench outside the repository sampled the destuffer's input handshake on every
falling edge of ``core_clk`` in the 3,000 cycles of the window (``pop``, ``queue_count``,
``advance`` and the scheduler's ``issue``, ``credit_ok`` and ``commit_ok``). The queue held two
words in every cycle, ``advance`` never fell and the scheduler issued a request in every cycle, so
the destuffer was backlogged throughout and took 36,000 bytes in 3,000 cycles at each depth.

.. code-block:: text

   PROBE cyc=14618 q=2 in_valid=1 advance=1 pop=1 issue=1 credit_ok=1 commit_ok=1 in_flight=5 state=5 tvalid=1 tready=1 tlast=0
   PROBE cyc=14619 q=2 in_valid=1 advance=1 pop=1 issue=1 credit_ok=1 commit_ok=1 in_flight=5 state=5 tvalid=1 tready=1 tlast=1
   PROBE cyc=14620 q=2 in_valid=1 advance=1 pop=1 issue=1 credit_ok=1 commit_ok=1 in_flight=5 state=5 tvalid=0 tready=1 tlast=1
   PROBE total: 3000 cycles, 3000 pops (36000 bytes, 12.000000 per cycle), 3000 cycles with the queue non-empty, 0 with it empty, 0 without advance

The old figure was the slope of a least-squares line through the 95 frame ends of the window
(core cycle against the group index of the closing flag). A frame end leaves the port a fixed
number of cycles after the destuffer takes the word that holds its closing flag. The cycle of
every end in the window is ``(index - 4) / 12 - 5885`` (integer division), so the index minus 12
times the cycle follows the flag's lane in the word, from 0 to 11 bytes. The lanes of these 95
frames happen to drift slightly downwards over the window, which tilts the line to 11.9993.

.. code-block:: text

   cycle   index   lane  cycle - (index - 4) / 12
   14619  246058      6  -5885
   14624  246123     11  -5885
   14630  246189      5  -5885
   17482  280408      0  -5885
   17531  281006     10  -5885

The old check rounded the slope to two decimals before it compared it with 12, so a rate of 11.995
would also have printed 12.00 and passed.

Fix
---

``measure_rate`` now counts exactly. Two frame ends whose closing flags lie in the same lane (index
difference a multiple of 12) leave the port equally long after their words are taken. Their index
difference is therefore the number of group bytes that the destuffer took between the two words,
and their cycle difference is the number of cycles that it took them in. Every such pair at least
half the window apart is formed, and the slowest one gives the figure. Taking the slowest pair
keeps a beat held at the output, which delays one frame end, from raising the figure. The test
fails when the bytes are fewer than 12 times the cycles, in integers, and when no pair is found.
Both the rate line and the figure line print six decimals.

A count at the handshake itself would need a reference into the design, which the bench must not
make because the netlist runs of sign-off lack those names. The probe above stays outside the
repository. ``scripts/rate_check.sh`` reads the longer figure unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make bench``, workload, ``STAGE_DEPTH`` 2
     - 11.9993, ``FIGURE ... 12.00``
     - 19,596 bytes in 1,633 cycles, ``FIGURE ... 12.000000``
   * - ``rate_check.sh``, ``STAGE_DEPTH`` 1
     - 11.9993, 12.00, pass
     - 12.000000, pass
   * - ``rate_check.sh``, ``STAGE_DEPTH`` 2
     - 11.9993, 12.00, pass
     - 12.000000, pass
   * - ``rate_check.sh``, ``STAGE_DEPTH`` 3
     - 11.9992, 12.00, pass
     - 12.000000, pass

The probe gave 12.000000 bytes per cycle at all three depths. Every run of ``make bench`` passes
with the change.

Rates below 12
--------------

The RTL has no slower setting, so the destuffer was slowed for real in a testbench copy by dropping
``m_axis_tready`` at random during the window only. The record queue then fills and ``advance``
falls. The new measurement failed in each case.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tready`` in the window
     - Probe (bytes per cycle)
     - Figure
     - Verdict
   * - 4 cycles in 5
     - 11.908000 (2,977 words, 23 cycles without ``advance``)
     - 11.876289
     - BENCH FAIL
   * - 3 cycles in 4
     - 11.676000 (2,919 words, 81 cycles without ``advance``)
     - 11.601721
     - BENCH FAIL
   * - 9 cycles in 10
     - 12.000000
     - 11.984762
     - BENCH FAIL

.. code-block:: text

   destuffer took 20736 group bytes in 1746 cycles between the frame ends at cycles 15133 and 16879, 11.876289 bytes per cycle
   FIGURE destuffer_bytes_per_cycle 11.876289
   BENCH FAIL 169263185 ns: destuffer took 11.876289 bytes per cycle, below 12

The last row shows the limit of a count taken at the output. There the destuffer kept its full rate
while held beats delayed some frame ends, and the figure reads low. The error is on the safe side,
and ``m_axis_tready`` stays high throughout the workload's window.

Not checked
-----------

The sign-off bench item was not run, so the figure ``bench_destuffer_bytes_per_cycle`` was seen
only in the bench logs. The table of ``STAGE_DEPTH`` values in the specification still gives the
rate as 12.00. Only the workload's seed was measured.

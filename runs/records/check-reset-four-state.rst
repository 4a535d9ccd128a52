Four-state reset check
======================

``make reset-check`` simulates both levels in four states from power-up, once from the RTL and
once from the routed netlists, and fails when a control output is X or Z after reset. Every
register, latch and SRAM word starts at X, because no start value is set. The benches in
``scripts/reset_check/`` drive core_clk at 103.68 MHz, line_clk at 77.76 MHz and reg_clk at
50 MHz, and hold every other input idle (scan controls and scan inputs 0, ``reg_req`` 0,
``m_axis_tready`` 1, drop buses, request and configuration buses 0). Every reset is asserted from
time 0 and released between edges of its own clock, after 5 reg_clk cycles at the top and
8 line_clk cycles in the partition. The outputs are judged twice, near the end of the reset and
40 cycles of the slowest clock after the release. The netlist runs use the routed netlists of both levels,
the SRAM's functional model and the kit's cell models without specify blocks, so they run with
zero delay.

The judged outputs are listed below. A data word is judged only while its qualifier is high, and
none of them was high in these runs. At the top the four partitions are also judged through
their instance names, so that an X inside a partition is seen even where the top masks it.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs, always judged
     - data words, judged with their qualifier
   * - ``vcatrx``
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tkeep``, ``reg_ack``,
       ``reg_irq``
     - ``m_axis_tdata`` (``m_axis_tvalid``), ``reg_rdata`` (``reg_ack``), ``scan_out``
       (``scan_en``)
   * - ``vcatrx_line``
     - ``rd_valid``, ``rd_mask``, every ``stat_*`` output, ``cfg_ack``
     - ``rd_data`` (``rd_valid``), ``cfg_rdata`` (``cfg_ack``), ``scan_out`` (``scan_en``)

``scan_out`` is not a control output. In functional mode it shows the last register of each
chain, and at the routed top chain 8 ends on ``u_frame_packer.record_bytes[65]``, a data register
that loads from the destuffer's queue entries, which have no reset. That bit was X after the
release in the netlist run, and the RTL run gives the same X on that register, so the netlist
follows the RTL. The tester shifts the chains before it compares ``scan_out``, so its value in
functional mode has no meaning. ``rd_mask`` and ``m_axis_tkeep`` are judged as control outputs
because they qualify lanes, and the status words (``stat_ref_word``, ``stat_commit_min``,
``stat_start_max``) because the scheduler reads them in every cycle.

All four runs passed at commit 018bb50, on the routed netlists of the run ``route-final``:

.. code-block:: text

   release  stat_ref_word             22  248fff                            ok
   release  stat_commit_min           11  7ff                               ok
   checked 24 control outputs and 0 data words, 0 unknown
   reset-check line-netlist  pass    0.66 s
   release  scan_out                  10  X00                               not judged, scan_en low
   checked 108 control outputs and 0 data words, 0 unknown
   reset-check top-netlist   pass    2.26 s

.. list-table::
   :header-rows: 1

   * - run
     - control outputs judged
     - unknown
     - time (s)
   * - partition RTL
     - 24
     - 0
     - 0.34
   * - partition netlist
     - 24
     - 0
     - 0.66
   * - top RTL with four partitions
     - 108
     - 0
     - 0.45
   * - top and partition netlists
     - 108
     - 0
     - 2.26

The check was shown to fail on bad inputs made in ``/tmp``. A copy of ``line_regs.sv`` whose reset
clears ``lom[15:1]`` only, and a copy of the routed partition netlist with ``RESET_B`` of
``u_regs.lom[0]`` tied to 1, were given through ``RESET_LINE_RTL`` and ``RESET_LINE_NETLIST``. The
sticky bit holds its X, so ``stat_alarm`` is X after the release, while ``reg_irq`` at the top
stays 0 because ``IRQ_ENABLE`` is reset. Every run failed and make exited with 2:

.. code-block:: text

   release  stat_alarm                 1  X                                 FAIL unknown
   checked 24 control outputs and 0 data words, 1 unknown
   RESET CHECK FAIL
   FAIL reset-check line-netlist: exit 1, last line 'RESET CHECK FAIL' (/tmp/reset_check/bad/out/line-netlist.log)
   release  u_line3.stat_alarm         1  X                                 FAIL unknown
   checked 108 control outputs and 0 data words, 4 unknown
   FAIL reset-check top-netlist: exit 1, last line 'RESET CHECK FAIL' (/tmp/reset_check/bad/out/top-netlist.log)

A missing simulator, an unset ``PDK_ROOT``, a missing netlist, a time-out and a netlist cut short
each failed with a FAIL line of its own (for example ``FAIL reset-check top-netlist: missing
input /tmp/reset_check/bad/missing.v`` and ``FAIL reset-check top-netlist: timed out after
0.5 s``), the last one on the simulator's parse error. The partition netlist run with both resets
held high from time 0 left eight ``stat_*`` outputs at X, which shows that the registers do start
at X.

Not checked: shift mode and the scan chains, the release of a reset under real delays (the
netlists run with zero delay, and the release is judged by the sign-off timing), a reset applied
while traffic runs, and the sky130 reference netlists.

Drop-port buffers and the kit of the routed netlists
====================================================

Sign-off times ``vcatrx_line`` at the top by its timing view, so its port-buffer item sees each
of the 164 drop ports of the top meet a partition pin with no buffer between, and fails them.
The partitions abut the south edge, so no row of the top lies between a drop port and its pin,
and the partition's own input buffer is the port's buffer. ``make drop-buffers``
(``scripts/check_drop_buffers.tcl``) stands in for that item. On the top's routed DEF it holds
each drop port to one load, its own partition's pin. On the partition's routed DEF it holds each
drop pin to loads that are buffers, inverters or delay cells, never logic or a register.

The first version asked for exactly one buffer behind each partition pin. On the STAGE_DEPTH 2
layout, whose drop inputs carry hold padding for the top's line_clk tree, it failed 30 pins:
hold repair had put a delay cell first, and on one pin beside the input buffer. Both are buffers
in function, and the partition's own sign-off passes them, so delay cells and more than one
buffer are now accepted.

.. code-block:: text

   FAIL drop_data[28]                2 loads (input6412/A hold9215/A), expected a buffer alone
   FAIL drop_data[29]                load hold9306/A is a sg13g2_dlygate4sd3_1, expected a buffer or inverter

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - routed partition and top of ``route-final`` (STAGE_DEPTH 1)
     - pass, 41 and 164 ports
   * - routed partition and top at STAGE_DEPTH 2 (run B of ``line-route-4``)
     - pass, 41 and 164 ports
   * - the partition's floorplan DEF, before port buffering (bad input)
     - ``DROP BUFFERS FAIL (41)``, every pin on a capture register

``make layout-kits`` (``scripts/check_kits.sh``) holds the routed netlists of both levels to IHP
cells alone, as ``make synth-kits`` does for the synthesized ones. It passed on both routed
netlists, and failed on a copy of the routed top with one ``sg13g2_buf_2`` renamed to
``sky130_fd_sc_hd__buf_2`` (``holds sky130 cells (1 lines)``) and on a missing file.

Reset trees of both levels
==========================

The route-final record found the partition's core reset distributed through chains of repair
buffers. The signed-off layout of 096a086 (run ``line-signoff-4``) still had them. A new check,
``make reset-tree`` (``scripts/check_reset_tree.tcl``), follows every ``RESET_B`` pin of a
routed level back through buffers and delay cells to the cell that drives the reset. Buffers of
one load ahead of the first branch are a delay that every pin shares, while a buffer of one load
after a branch is a chain. It fails on a chain behind any root of more than 8 pins, on a net
with more than 8 loads and on a tie cell with more than 8 pins. On the old layouts it printed:

.. code-block:: text

   FAIL tree _21894_ (sg13g2_mux2_2) 4207 pins, 5 to 28 buffers, 3 to 3 ahead of the first branch, at most 10 in a chain after it
   FAIL tree _25217_ (sg13g2_mux2_1) 49 pins, 4 to 12 buffers, 4 to 4 ahead of the first branch, at most 1 in a chain after it
   FAIL tree _20457_ (sg13g2_mux2_1) 3222 pins, 2 to 17 buffers, 0 to 0 ahead of the first branch, at most 5 in a chain after it
   FAIL tie cells                    2357 pins on 2 tie cells

The first two lines are the partition's core and line resets, the last two the top's core reset
and the tie cells of its flops without a reset. Synthesis already delivered the resets as chains
of buffer and inverter pairs, 3 to 17 deep after placement, and each round of fanout and slew
repair added more. The flops without a reset had their ``RESET_B`` pins on one tie cell behind
a chain of its own, up to 20 buffers deep.

``flow/line/reset_tree.tcl`` now rebuilds each reset before the first repair of detailed
placement, at both levels. It removes the buffers and inverters behind the synchronizer's
output, groups the pins by recursive bisection into clusters of at most 8 and of nearly equal
size, and places one buffer at the centre of each cluster (``sg13g2_buf_4`` at the leaves,
``sg13g2_buf_8`` above), level by level up to a single root buffer. The tree's buffers and nets
are marked dont-touch, because a first attempt without that came back from repair with slew
buffers strung into the tree again (depth 10 to 28). A tree ending in two buffers left the
spare one of a cluster of 9 as a chain of one, which the balanced clusters removed. Each tie
net is split into one tie cell for every 8 pins. Repair may still add delay on the net from the
synchronizer's multiplexer to the root buffer, which every pin shares.

Timing comes from the sign-off command's own extraction. The partition is run ``line-s3`` (the
layout of commit 7e8a3d8), the top run ``top-s3`` on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before (096a086)
     - after
   * - partition core reset, 4,207 pins
     - 5 to 28 buffers, chains of up to 10
     - 8 buffers on every path, 5 levels of fanout 8 and 3 ahead of the root
   * - partition line reset, 49 pins
     - 4 to 12 buffers
     - 6 buffers on every path
   * - top core reset, 3,222 pins
     - 2 to 17 buffers, chains of up to 5
     - 6 buffers on every path
   * - tie cells for flops without a reset (partition, top)
     - 1 and 2, behind buffer chains
     - 171 and 297, at most 8 pins each
   * - partition recovery, func, slow and fast
     - +2.187 ns and +6.536 ns
     - +5.525 ns and +7.869 ns
   * - partition removal, func, slow and fast
     - +1.530 ns and +0.558 ns
     - +1.812 ns and +0.686 ns
   * - partition removal, shift, slow and fast
     - +2.583 ns and +1.040 ns
     - +1.326 ns and +0.486 ns
   * - top recovery, func, slow and fast
     - +3.812 ns and +7.255 ns
     - +5.929 ns and +8.124 ns
   * - top removal, func, slow and fast
     - +0.782 ns and +0.277 ns
     - +1.687 ns and +0.667 ns
   * - partition setup and hold, flow's report after routing
     - +0.549 ns and +0.079 ns
     - +0.704 ns and +0.087 ns
   * - partition design area, flow's report
     - 1,222,642 um2
     - 1,212,265 um2

The worst recovery path of the partition was the core reset at its deepest chain, and is now the
same register behind the tree. Removal is set by the line reset into the line FIFO's write
pointer, a path the tree leaves as it was. The shift-mode removal from ``core_rst_n`` into the
synchronizer itself fell by 1.26 ns at slow, because the port net to the synchronizer now
carries 10 buffers where it carried 22. It passes at every corner.

Not changed: the port nets of ``core_rst_n`` and ``line_rst_n`` to their synchronizers, which
feed two flops and the bypass multiplexer each, keep the buffers that repair gives them (10 and
11 in the partition). They are not trees, and the check passes them as roots of fewer than 9
pins.

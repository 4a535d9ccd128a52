STAGE_DEPTH 2 and the drop bus's earliest arrival
=================================================

The routed partition of ``route-final`` (STAGE_DEPTH 1) missed setup at the slow corner on the
refill address into the SRAMs, and the routed top missed hold at every drop pin of the four
partitions:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1307 ns, u_select.first_sq[0] to u_bank.g_macro[2].u_sram.u_macro/A_ADDR[4]
   fail hold/func/fast_1p32V_m40C: -1.247 ns (at least 0), drop3_data[29] to u_line3/drop_data[29]; 164 of 11762 endpoints miss
   fail hold/func/slow_1p08V_125C: -2.7718 ns (at least 0), drop3_data[29] to u_line3/drop_data[29]; 164 of 11762 endpoints miss

Refill address
--------------

The failing path carried 7.6 ns of decode and then four hold cells before the address pin, 2.3 ns
at the slow corner. The first of them had been a repair buffer that hold repair on global routes
turned into ``sg13g2_dlygate4sd3_1``. At the fast corner the pin kept 0.61 ns of hold slack, so
the padding was far more than the pin needed, but it lay on the part of the path that the long
and the short branch share.

Two changes were routed side by side from the same floorplan, each with 4 threads. Run A kept
STAGE_DEPTH 1 and let hold repair keep 0.3 ns (clock tree) and 0.6 ns (global routes) of setup
slack in hand. Run B took STAGE_DEPTH 2 with the stock repair. In A the refill address passed,
but the byte select into the return register (``u_select.rd_data``) then missed by 0.220 ns. B
met setup everywhere:

.. list-table::
   :header-rows: 1

   * - partition, flow report after routing
     - ``route-final`` (depth 1)
     - A: depth 1, hold repair keeps setup
     - B: depth 2
   * - cells after synthesis
     - 22,337
     - 22,337
     - 22,926
   * - setup WNS, slow (ns)
     - -0.131 (sign-off)
     - -0.220, 3 ends
     - +0.698
   * - hold WNS, fast (ns)
     - +0.047 (sign-off)
     - +0.066
     - +0.035
   * - area, utilization
     - 52.4%
     - 1,186,713 um2, 51%
     - 1,220,051 um2, 52%
   * - layout to GDS and views
     -
     - 7 min 53 s
     - 7 min 4 s

Depth 2 costs 589 cells and no rate (12.00 bytes a cycle at every depth), and it had passed
sign-off slack twice before on an older netlist. The design now uses STAGE_DEPTH 2, and the
repair settings stay as they were.

Drop bus hold
-------------

The top has no line_clk register, so its drop budget counts from the edge at the top's
``line_clk`` pin, and drop data may change as soon as that edge is there. The top's tree reached
``u_line3/line_clk`` 0.735 ns (fast) and 1.636 ns (slow) later, and the partition's view asked
for 0.498 ns and 1.191 ns of hold at its drop pins behind that. The partition had padded its drop
inputs only against its own registers' mean clock arrival.

The partition's earliest drop arrival now counts from its own clock pin, 0.9 ns before the edge,
in both modes. Its hold repair then pads each drop input by its own tree's insertion delay plus
0.9 ns at the fast corner, and the slow corner follows with more, since delay cells and the top's
tree slow down alike. The routed top's hold at the drop pins with the new views is in the top's
sign-off record.

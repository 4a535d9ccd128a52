VCATRX port record
==================

VCATRX was first built on sky130 and is implemented on IHP SG13G2. Both kits
compile the same RTL and package. Two modules differ between them, the SRAM
wrapper ``vcatrx_sram_1024x32`` and the clock gate wrapper
``vcatrx_clock_gate``, and each kit has a copy of both (``rtl/sky130``
and ``rtl/ihp``). The sky130 build is kept as a reference that is synthesized
but not laid out, so scan, antenna diodes and fill exist in the IHP build
alone, and the timing budgets were set for IHP. The figures below are those of
the frozen RTL at ``STAGE_DEPTH`` 2.

Memories
--------

Macros
~~~~~~

A partition needs 16 KiB of delay buffer, 1,024 bytes for each of its 16
members. The wrapper ``vcatrx_sram_1024x32`` presents one port of 1,024 words
of 32 bits to the RTL in both kits, and a partition holds four wrappers, one
for each lane slice.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Property
     - sky130
     - IHP SG13G2
     - Reason
   * - Macro
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - A wrapper holds the 256 words of each of four members.
   * - Ports
     - 1RW and 1R, the 1R port deselected
     - 1RW
     - The sky130 macros are used through their read-write port only, so
       both kits see the same access order.
   * - Words x bits
     - 512 x 32
     - 1,024 x 32
     - The wrapper needs 1,024 words of 32 bits.
   * - Macros per wrapper and per partition
     - 2 and 8
     - 1 and 4
     - Two sky130 macros, selected by address bit 9, make one wrapper.
   * - Outline (um)
     - 683.1 x 416.54
     - 416.64 x 336.46
     - From each kit's LEF.
   * - SRAM area per partition (um2)
     - 2,276,308
     - 560,731
     - The IHP figure enters the partition's outline.
   * - Read data
     - after the falling edge of the clock, before the next rising edge
     - before the next rising edge (one-cycle access)
     - The read latency at the wrapper is the same in both kits, one edge
       after the edge that takes the address.
   * - Timing views
     - typical only (TT, 1.8 V, 25 C)
     - slow, typical and fast
     - The sky130 build is synthesized only and is not timed.
   * - Access pins
     - ``csb0`` of each macro from ``enable`` and address bit 9, ``web0``
       from ``write``
     - ``A_MEN`` from ``enable``, ``A_WEN`` and ``A_REN`` from ``enable``
       with ``write`` and its inverse
     - A cycle without ``enable`` selects no macro and starts no access.
   * - Constant pins
     - ``wmask0`` all ones, ``csb1`` high, ``addr1`` zero
     - ``A_BM`` all ones, ``A_DLY`` at 1, the BIST inputs at 0
     - Members write whole words only. The IHP datasheet requires ``A_DLY``
       tied to 1, and neither kit's BIST or 1R port is used.

Address mapping
~~~~~~~~~~~~~~~

Byte *P* of member *m* (0 to 15) lies at buffer byte *P* mod 1,024. Its word
has the wrapper address {*m*\ [3:2], *P*\ [9:2]} in wrapper *m*\ [1:0], so
wrapper *j* holds the members *j*, *j* + 4, *j* + 8 and *j* + 12 of lane *j*.
Aligned bytes of all members share one address, and the read side needs one
common read column.

On IHP the wrapper address goes straight to ``A_ADDR``. On sky130, bit 9 of
the address (*m*\ [3]) selects one of the two macros and bits 8 to 0 address
it. A flop in the wrapper holds bit 9 of the last read and selects the read
data of that macro until the next read.

.. list-table::
   :header-rows: 1
   :widths: 14 24 31 31

   * - Members of wrapper *j*
     - Wrapper address
     - IHP macro and address
     - sky130 macro and address
   * - *j*, *j* + 4
     - {*m*\ [3:2], *P*\ [9:2]}, *m*\ [3] = 0
     - ``u_bank.g_macro[j].u_sram.u_macro``, ``A_ADDR`` = {*m*\ [3:2],
       *P*\ [9:2]}
     - ``u_bank.g_macro[j].u_sram.u_low``, ``addr0`` = {*m*\ [2], *P*\ [9:2]}
   * - *j* + 8, *j* + 12
     - {*m*\ [3:2], *P*\ [9:2]}, *m*\ [3] = 1
     - ``u_bank.g_macro[j].u_sram.u_macro``, ``A_ADDR`` = {*m*\ [3:2],
       *P*\ [9:2]}
     - ``u_bank.g_macro[j].u_sram.u_high``, ``addr0`` = {*m*\ [2],
       *P*\ [9:2]}

Port sharing
~~~~~~~~~~~~

Reads and writes of a wrapper share one port in both kits. At the full rate a
macro takes one write every 5.54 core cycles and serves one read every 5.33,
so the port is busy about 37% of the time. The arbiter gives the port to a
read whenever one is presented and to the write queue otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Order
     - Access
     - Rule
   * - 1
     - load read
     - In LOAD each macro reads the words column / 4 + *s* of its four
       members, for *s* from 0 to ``STAGE_DEPTH`` - 1, one word per cycle.
       This takes 4 x ``STAGE_DEPTH`` cycles (8 at depth 2), and no request is
       served in LOAD.
   * - 2
     - waiting refill
     - Refills that could not leave at once wait in a set of one entry per
       member, and the lowest member goes first. Each leaves within 4 cycles.
   * - 3
     - new refill
     - A refill leaves in the decode cycle of its request when no refill of
       its macro waits.
   * - 4
     - write
     - The head of the macro's write queue of 4 words takes the port in a
       cycle without a read.

A word counts as held only once its write has taken the port. The commit word
of a member is the last such word, and the scheduler reads column *c* only when
every member has committed word *c* / 4 + ``STAGE_DEPTH``. Refills and loads
therefore read words of the current pass, even when the read
side, which runs 3.85% faster than the line, has caught up with the slowest
member (finding R1 of the VCATRX design review).

A write waits behind at most 4 refill reads, or 4 x ``STAGE_DEPTH`` load
reads. A macro receives at most one byte per line cycle, so at most 3 further
words complete in that time and the write queue of 4 words does not overflow.

Read staging
~~~~~~~~~~~~

The read side takes up to 12 bytes per core cycle from staging registers, and
the SRAMs only refill them. The port sharing and the SRAM's access time are
therefore seen only in the refill timing below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Value at ``STAGE_DEPTH`` 2
     - Reason
   * - Staging words
     - 2 per member, a shift chain whose first slot is the head word
     - A request reads byte column\ :sub:`k`\ [1:0] of the head, and reading
       byte 3 ends the word.
   * - Refill address
     - {*m*\ [3:2], (column\ :sub:`k`\ [9:2] + 2) mod 256}
     - The word column / 4 + ``STAGE_DEPTH`` is covered by the commit rule.
   * - Refill landing
     - the last slot, moving the others on by one
     - The ended head stays in place until its refill lands, so the time
       limit is the same at every depth.
   * - Refill timing
     - Request *r* is in the partition request register in cycle 1. The
       refills of one macro reach the SRAM in cycles 1 to 4, and the fourth
       word enters staging at the end of cycle 5.
     - A member is read again in request *r* + 5 at the earliest, which reads
       staging in cycle 6. The margin is zero cycles.
   * - Read data path
     - ``A_DOUT`` straight into the last slot of the four members of its
       macro, 4 loads per data bit
     - At the slow corner 9.645 - 0.29 - 1.05 x 7.32 = 1.67 ns remain for
       setup and skew. The sky130 wrapper adds a multiplexer on this path,
       which is not timed.
   * - Depth chosen
     - 2 (the package constant ``VCATRX_STAGE_DEPTH``)
     - Routed at depth 1, the partition missed setup by 0.131 ns on the
       refill address. Depth 2 met setup with 0.698 ns in hand for 589 more
       cells, and all three depths carry 12.00 bytes per core cycle.

The order of refills and loads is the same in both kits, because the sky130
wrapper presents the same one-cycle read. The test that the delivered packets
are unchanged by the second kit is the sky130 comparison below.

Cells
-----

The clock gate is the only standard cell that the RTL instantiates by name.
The other cells below are either mapped by synthesis from common RTL or added
by the IHP layout flow, which the sky130 reference does not run.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Function
     - sky130
     - IHP SG13G2
     - Reason
   * - Clock gate (``vcatrx_clock_gate``)
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - The IHP flops have no enable, so banks that load now and then sit
       behind a gate (142 in a partition, 16 in the top, in both kits).
       ``scan_mode`` drives the test enable (``SCE``) so that every gated flop
       shifts in scan. The plain gates without test enable (``sg13g2_lgcp_1``,
       ``sky130_fd_sc_hd__dlclkp_*``) are barred in synthesis. The IHP
       Liberty marks ``sg13g2_slgcp_1`` as dont_use, and the wrapper
       instantiates it by name.
   * - Register
     - ``sky130_fd_sc_hd__dfrtp_*``, and ``dfxtp_1`` where the RTL has no
       reset
     - ``sg13g2_dfrbpq_1`` and ``_2``
     - The IHP library has no flop without a reset, so registers that the RTL
       does not reset get ``RESET_B`` from a tie-high cell. Registers store
       the RTL's value and not its complement, because the sign-off
       comparison with the RTL pairs registers by name.
   * - Scan flop
     - none
     - ``sg13g2_sdfrbp_1`` and ``_2``, in place of the ``sg13g2_dfrbpq``
       and ``sg13g2_dfrbp`` flops of the same drive
     - Scan flops are barred in synthesis and swapped in place, with their
       names, at the floorplan. The outline then counts their area, and the
       constraints still find the registers.
   * - Lockup latch
     - none
     - ``sg13g2_dllrq_1`` with ``RESET_B`` on an ``sg13g2_tiehi``
     - A latch open while the launching clock is low sits where a chain
       passes from one clock tree to the next (line_clk to core_clk in each
       partition, reg_clk to core_clk in the top). The IHP latches that are
       open while the gate is low all have a reset, so the reset is held
       inactive. The latches are listed under ``[[allow]]`` in both sign-off
       configurations.
   * - Scan output buffer
     - none
     - ``sg13g2_buf_1``
     - The last flop of a chain may drive a functional port, so the scan
       output gets a separate buffer and net.
   * - Synchronizer (``vcatrx_sync``)
     - two ``sky130_fd_sc_hd__dfrtp_1``
     - two ``sg13g2_dfrbpq_1``, ``sg13g2_sdfrbp_1`` after the scan swap
     - Written as two plain flops in common RTL, so each kit uses its
       ordinary reset flop. No chain ends on a first stage, and no lockup
       latch hangs on one, because a first stage must feed its second stage
       alone.
   * - Reset synchronizer (``vcatrx_reset_sync``)
     - two ``sky130_fd_sc_hd__dfrtp_1`` and a multiplexer
     - two ``sg13g2_dfrbpq_1`` and a multiplexer, ``sg13g2_sdfrbp_1`` after
       the scan swap
     - Releases after two flops. ``scan_mode`` selects the reset pin itself,
       so the tester drives the flops' resets directly in shift.
   * - Tie cells
     - ``sky130_fd_sc_hd__conb_1``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - Constant macro pins, and on IHP the reset of registers that the RTL
       does not reset. The scan step adds one ``sg13g2_tiehi`` for each
       lockup latch.
   * - Port driver
     - ``sky130_fd_sc_hd__buf_2`` (constraints only)
     - ``sg13g2_buf_2``
     - The driver of all ports in the constraints. The IHP flow buffers
       each port that switches, and the scan inputs with ``sg13g2_buf_2``.
       On a drop pin the partition's own input buffer is the port's buffer.
   * - Antenna diode
     - none
     - ``sg13g2_antennanp``
     - One at each input pin of the partition, whatever wire the top joins to
       it, and further diodes from antenna repair, which keeps a margin of
       20% on the kit's ratios.
   * - Fill
     - none
     - ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``
     - Plain fill only, because the decap cells break the kit's rule M1.b.

Constraints of the IHP build
----------------------------

The constraints of both levels were derived for IHP SG13G2 from the
requirements' clocks and top-level budgets. No budget of the sky130 build was
carried over. The sky130 build is synthesized only, as a reference, and reads
the IHP constraints with ``sky130_fd_sc_hd__buf_2`` as its port driver. Each
level has a functional mode (func) and a scan shift mode (shift).

Clocks and variation
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Setting
     - Value
     - Reason
   * - core_clk, func
     - 9.645 ns (103.68 MHz), both levels
     - 4/3 of the line clock, so that the destuffer's 12 bytes per cycle give
       3.85% of headroom over the line.
   * - line_clk, func
     - 12.860 ns (77.76 MHz), partitions
     - The drop-bus clock of STM-16, four bytes per cycle.
   * - reg_clk, func
     - 20.000 ns (50 MHz), top
     - The register port of the control processor.
   * - Uncertainty
     - setup 0.290, 0.386 and 0.600 ns in func, 1.2 ns in shift, hold
       0.050 ns
     - Setup takes 3% of each period, and hold a fixed 50 ps, as the VCATRX
       specification sets them under Clocking. The SRAM inputs get more in
       hold repair (see below).
   * - Derate
     - 0.95 early, 1.05 late
     - 5% OCV. Setup is signed off at the slow corner (1.08 V, 125 C), hold
       also at the fast corner.
   * - Port driver and load
     - ``sg13g2_buf_2`` on all inputs, 10 fF on all ports
     - The integrator's driver and load. The partition's timing views leave
       the driver out, so that the top's cells drive them.
   * - SRAM input hold in repair
     - 0.15 ns uncertainty at the partition's SRAM inputs
     - ``A_ADDR`` and ``A_DIN`` need 0.34 and 0.36 ns of hold at the fast
       corner against 0.13 to 0.17 ns of clock to output, so each timed input
       needs about 0.25 ns of delay (finding R9 of the VCATRX design review).
       The value is the clock's 0.05 ns and 0.1 ns of margin.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, with the register
nearest the mean as the reference, except where the table says otherwise.
Minimum delays are 0.0 ns except on the partition's drop inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 12 38

   * - Level
     - Ports
     - Mode
     - Delay (ns)
     - Reason
   * - top
     - ``drop*``, in, line_clk
     - func
     - 5.1
     - From the requirements. It counts from the edge at the top's line_clk
       pin, because the top has no line_clk register.
   * - top
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata``, ``reg_irq`` out, reg_clk
     - func
     - 9.0
     - From the requirements.
   * - top
     - ``m_axis_tready`` in, ``m_axis_t*`` out, core_clk
     - func
     - 4.8
     - From the requirements.
   * - top
     - ``scan_out``, core_clk
     - func
     - 4.8
     - Timed before scan insertion. Once scan flops are in, the path to
       ``scan_out`` is false, because only the tester reads it in shift.
   * - top
     - every port
     - shift
     - 10.0
     - The tester's budget at 25 MHz.
   * - partition
     - ``drop_*``, in, line_clk
     - func
     - 5.5, earliest -0.9 from the clock pin
     - The top's 5.1 ns plus 0.4 ns for the partition's input buffer and its
       wire. The earliest arrival is the drop-bus hold allowance below.
   * - partition
     - ``req_*``, ``cfg_*`` in, ``rd_*``, ``stat_*``, ``cfg_*`` out, core_clk
     - func
     - 4.5
     - The top keeps 4.5 ns for its side of each path between the levels
       (0.5 ns clock to output, 1.0 ns for up to 2 mm of buffered wire, 1.0
       ns for the fan-out to four partitions and the skew between the levels,
       2.0 ns for detours around the keep-out). That leaves the partition
       9.645 - 0.29 - 4.5 = 4.86 ns for a register at its north edge.
   * - partition
     - ``scan_out``, core_clk
     - func
     - 4.5
     - As at the top.
   * - partition
     - every port
     - shift
     - 10.0, drop earliest -0.9
     - The tester's budget. The drop allowance holds in both modes.

Drop-bus hold allowance
~~~~~~~~~~~~~~~~~~~~~~~

The partitions abut the top's south edge, so each drop port of the top meets
the drop pin of its partition with no cell of the top between them. Drop data
may change as soon as the line_clk edge is at the top's pin, but the top's
line_clk tree reaches each partition's clock pin later. The partition
therefore sets its earliest drop arrival to -0.9 ns minus the mean arrival of
its own line_clk tree, which puts it 0.9 ns before the edge at the partition's
clock pin. Hold repair of the partition then pads each drop input by the
insertion delay of its own tree plus 0.9 ns. When several corners are loaded,
the mean arrival is taken at the fast corner, where the padding is decided.

The value comes from runs ``line-route-4`` and ``top-route-3``. With drop
inputs padded only against the partition's own tree, the routed top missed
hold at all 164 drop pins. Its tree reached the clock pin of ``u_line3``
0.735 ns (fast) and 1.636 ns (slow) after its own pin, and the partition's
view asked for 0.498 and 1.191 ns of hold behind that. Extracted, the final
top's tree reaches the partitions' pins at 0.676 ns (fast), inside the
allowance.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold at the top's drop pins (ns)
     - Before (``route-final``)
     - With the allowance (``top-route-3``)
   * - fast corner
     - -1.247
     - +0.370
   * - slow corner
     - -2.772
     - +0.911

Because each drop port lies on its partition's pin, the top's sign-off finds
no wire and no buffer on these 164 nets (run ``top-signoff-1``), and
``make drop-buffers`` checks them instead.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Resets and clock crossings are bounded paths, not false paths. In func each
is constrained with ``set_max_delay 9.6 -ignore_clock_latency``, just under one
core_clk period, and its hold check is removed. The bound keeps the Gray
pointer bits within one capture edge of each other, the qualified words ahead
of the level that qualifies them, and a reset's release within one cycle of
every synchronizer clock. The sign-off limit for these paths is the same
9.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 46

   * - Level
     - Paths bounded to 9.6 ns in func
     - Sign-off scheme
     - Reason
   * - partition
     - ``core_rst_n``, ``line_rst_n``
     - reset (func), other (shift)
     - Each is released through a two-flop reset synchronizer in every domain
       that uses it. In shift ``scan_mode`` bypasses the synchronizers.
   * - partition
     - line_clk to core_clk, core_clk to line_clk
     - synchroniser, qualified
     - The line FIFO's Gray write pointer and the start handshake levels
       enter two-flop synchronizers, and the FIFO words are read only once
       the synchronized pointer shows them.
   * - top
     - ``core_rst_n``, ``line_rst_n``, ``reg_rst_n``
     - reset (func), other (shift and partition pins)
     - As in the partition. ``core_rst_n`` and ``line_rst_n`` pass on to the
       partitions, each of which synchronizes them itself.
   * - top
     - reg_clk to core_clk, core_clk to reg_clk
     - synchroniser, qualified
     - The register handshake's request and acknowledge levels and the
       interrupt level enter two-flop synchronizers. Address and data words
       are held while the level that qualifies them is up.

Scan mode
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Setting
     - func
     - shift
     - Reason
   * - ``scan_mode``, ``scan_en``
     - case analysis 0
     - case analysis 1
     - Each mode is timed with the scan controls as the tester holds them.
   * - ``scan_in*``
     - case analysis 0
     - 10.0 ns input delay
     - The scan flops' setup arcs from their scan data pin carry no condition
       on the enable, so a free ``scan_in`` would be timed in func.
   * - Clocks
     - three asynchronous clocks
     - all at 40.0 ns (25 MHz), 1.2 ns setup uncertainty
     - The tester drives every clock port with the same clock in phase, so
       the clocks are timed as one group.
   * - Resets
     - through the synchronizers
     - straight to the flops
     - ``scan_mode`` bypasses the reset synchronizers.

sky130 comparison
-----------------

The sky130 reference must deliver the same packets, byte for byte, as the IHP
netlist. ``make sky130-compare`` runs one testbench run on three designs and
compares what each delivers. A missing netlist, model or tool fails the check
before any run is built.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Setting
   * - Testbench run
     - the sustained workload (``+test=workload``), full length, seed 1
   * - RTL
     - the RTL with the IHP wrappers and the kit's SRAM model
   * - IHP netlists
     - synthesized netlists of both levels, before scan insertion
   * - sky130 netlists
     - the synthesized sky130 reference of both levels, with the kit's SRAM
       model
   * - Cell models
     - built from each kit's typical Liberty functions, in which a flop is an
       edge-triggered block with a nonblocking assignment. The kits' own
       Verilog flops let a flop see the new output of the flop ahead of it at
       the same edge in Verilator, which collapsed shift registers and failed
       the bench. Both clock gates are modelled as a latch open while the clock
       is low followed by an AND.
   * - Simulation
     - Verilator, two-state with random initial values, zero delay
   * - Compared
     - every accepted AXI4-Stream beat at the design's ports, as the kept
       bytes in order with ``tlast`` and ``tuser``, sampled at the falling
       edge
   * - Pass rule
     - the three captures identical, each run exits with 0 and ends with
       BENCH PASS, and all runs report the same ``STAGE_DEPTH``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Packets, RTL, IHP and sky130 netlists, ``STAGE_DEPTH`` 2
     - 170 packets (2 closed with ``tuser``), 3,784 beats and 59,938 bytes
       identical, 138,796 bytes of capture each (closing ``make signoff`` run
       of commit 82f9ca1)
   * - sky130 cells in IHP netlists
     - none, synthesized and routed (``make synth-kits``, ``make layout-kits``)

The comparison does not cover the following:

- Timing of the sky130 build. The models have zero delay, and the sky130
  netlists are synthesized against the IHP constraints with the SRAM's typical
  views and are not timed. The read multiplexer of the sky130 wrapper is not
  checked against the one-cycle read.
- Layout. The sky130 build is not placed or routed, and the IHP netlists
  compared are the synthesized ones. The routed IHP netlists are covered by
  the equivalence check and the sign-off's gate-level runs.
- The 1R port of the sky130 macros, which is deselected and never read.
- Scan. The sky130 build has no scan, and the runs hold ``scan_mode`` and
  ``scan_en`` at 0. Shift through the ten chains of the routed IHP netlists is
  checked by ``make scan-flush``.
- Four-state behaviour and the testbench runs other than the workload.

VCATRX integration notes
========================

VCATRX is delivered as one hard top level, ``vcatrx``, that contains four
copies of the hardened partition ``vcatrx_line``. Chip integration places the
top as a macro, feeds its supplies from TopMetal2 and connects its pins as the
VCATRX interface describes. This page lists what the integrator needs beyond
the interface.

Hand-off views
--------------

``make handoff`` builds every view from the repository and the installed
tools, after the layouts of both levels, and copies them to
``build/handoff/vcatrx_line/`` and ``build/handoff/vcatrx/`` with a list of
their SHA-256 sums (``build/handoff/MANIFEST.sha256``). ``make signoff``
builds them too. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - View
     - File (in each level's folder)
     - Made from
   * - Layout
     - ``LEVEL.gds``
     - The routed database, streamed with the kit's cell and SRAM GDS. The
       top's GDS holds the partition's GDS merged into its four instances.
   * - Abstract
     - ``LEVEL.lef``
     - The routed database of the level, with the occupied layers bloated
       into blockages. The top's abstract is the view for chip integration.
   * - Timing views
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
     - The routed database and its extracted parasitics of the same corner,
       with the functional constraints read without their driving cells. Each
       corner is written in a session of its own, so that the fast view does
       not take the slow corner's delays. The top's views are timed with the
       partition's views of the same corner.
   * - Netlist
     - ``LEVEL.v``
     - The routed database, with scan, clock tree, repair buffers and
       physical cells. At the top the partitions are instances of the macro
       ``vcatrx_line``.
   * - Parasitics
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``,
       ``LEVEL_fast_1p32V_m40C.spef``
     - Extraction of the routed database with the kit's rules, maximum RC at
       the slow corner, minimum at the fast one, nominal at the typical one.
       The top's SPEF holds its own nets only.
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode (``constraints/``) read on the routed
       level at the slow corner and written out resolved, so that the port
       delays hold the clock arrivals they were closed against and the files
       need none of the sources they read.

Earlier releases
~~~~~~~~~~~~~~~~

The views above are those of release 1.3, laid out anew from the RTL, which
holds the octet counter of release 1.1. Its floorplan scripts are those of
the earlier releases, so ports, pin sides, the outline and the partition row
are kept. Release 1.3 has no spare cells. The views of release 1.1 (the
octet counter by ECO on the routed top of release 1.0) and of release 1.2
(spare cells by ECO on both levels) are built by ``make eco-handoff`` and
``make spares-handoff`` at commit 9313522, the last one whose build holds
them.

Figures that rest on the SRAM's Liberty views are estimates in the sense of
the macro's datasheet. This covers every timing figure of a path into or out
of an SRAM and the partition's power. The SRAM has slow, typical and fast
views (the fast view is characterized at -55 C, the cells at -40 C).

Clocks and resets
-----------------

The three clocks are asynchronous to each other and reach the top as plain
ports. ``core_clk`` (103.68 MHz) must come from a source at 4/3 of the line
rate or faster, because the read side's 3.85% headroom over the line depends
on it. ``line_clk`` (77.76 MHz) is the drop-bus clock of all four ports and
must be the clock that the drop buses are launched with. ``reg_clk`` (50 MHz)
only clocks the register port.

Each reset is an asynchronous active-low input that may be asserted at any
time and must be held for at least three cycles of its own clock. The design
synchronizes every reset in each domain that uses it. A reset of one domain
alone is safe: the other domains see it through synchronizers and clear only
their side of each crossing. After a line or register reset the group
realigns without software once every member is locked again. A line reset
returns the members of every partition to hunting. A core reset clears
``CONTROL.enable`` and the presets, so software writes them again.

Budgets at the pins
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Budget
     - Meaning
   * - ``drop*``
     - 5.1 ns
     - input delay after ``line_clk`` at the top's pins
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 9.0 ns
     - input delay after ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - 9.0 ns
     - output delay before ``reg_clk``
   * - ``m_axis_tready``
     - 4.8 ns
     - input delay after ``core_clk``
   * - ``m_axis_t*`` outputs
     - 4.8 ns
     - output delay before ``core_clk``
   * - every pin in ``shift``
     - 10 ns
     - tester budget at 25 MHz

Budgets count from the mean clock arrival at the registers behind the pins.
The drop buses are the exception: their registers lie inside the partitions,
and the top has no line_clk register, so their budget counts from the edge at
the top's ``line_clk`` pin. Drop data may change as soon as that edge arrives.
The design drives and expects a load of 10 fF and a driver no stronger than
``sg13g2_buf_2`` on each pin.

Floorplan and pins
------------------

The drop bus of port n enters on the south edge inside the span of
``u_line``\ n. AXI4-Stream leaves at the centre of the north edge, where
``core_clk`` and ``core_rst_n`` also enter. The register port, ``reg_clk``,
``reg_rst_n`` and the scan pins are on the west edge. ``line_clk`` and
``line_rst_n`` enter on the south edge in the centre channel. Signals use
Metal1 to Metal5 only. The supply grid of the top is on TopMetal1 and
TopMetal2, and TopMetal2 carries the supply pins.

The keep-out for the process monitor stands north of ``u_line2`` against the
partition row. It holds no cells and no routing below TopMetal1, so the
monitor and its wiring may use Metal1 to Metal5 there.

Test
----

Scan has ten chains, two in each partition and two in the top, each with its
own ``scan_in`` and ``scan_out`` pin. In ``shift`` mode the tester drives all
three clocks at 25 MHz in phase and holds ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` at 1 bypasses the reset synchronizers and enables every clock
gate. In functional use both pins must be tied to 0. A chain passes from one
clock tree to another only through a lockup latch.

The SRAMs' BIST ports are tied inactive, and ``A_DLY`` is tied to 1.

Metal-only changes
------------------

Release 1.3 holds no spare cells, so a later change needs a functional ECO or
a new layout. The spare groups of release 1.2, their hookup lists in
``doc/spares/`` and the practice change that signs them off are built and
described at commit 9313522.

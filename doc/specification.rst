VCATRX specification
====================

VCATRX is the VC-4-64v virtual concatenation receiver of a framer with four
STM-16 line ports. Each port drops 16 VC-4 members, and the 64 members form one
group that carries a POS stream. The receiver compensates up to 48 us of
differential delay between the members, reads them in sequence (SQ) order,
removes the HDLC framing, checks the FCS-32 and delivers the packets on a
128-bit AXI4-Stream.

The design has two levels. The partition ``vcatrx_line`` is hardened once and
placed four times in the top level ``vcatrx`` as ``u_line0`` to ``u_line3``,
one for each line port. A partition tracks the multiframe of its 16 members,
writes their payload into delay buffers and serves read requests from per
member staging. The top holds the read scheduler, the byte crossbar, the HDLC
destuffer, the FCS check, the output and the register port. The ports, the
register map and the protocols between the levels are defined in the VCATRX
interface, and the numbers given there are not repeated here.

The implementation targets IHP SG13G2. The same RTL with the sky130 wrappers is
kept as a synthesized reference (see sky130 reference).

Rates
-----

A VC-4 carries 260 payload columns of 9 rows every 125 us, which is 2,340
payload bytes per frame or 18.72 MB/s per member. The group of 64 members
carries 1,198.08 MB/s (9.585 Gb/s). The core clock runs at 103.68 MHz, 4/3 of
the 77.76 MHz line clock, and the destuffer takes 12 bytes per core cycle,
which is 1,244.16 MB/s. The read side therefore has 3.85% of headroom over the
line, and the group delivers 11.556 bytes per core cycle on average.

A drop bus moves four bytes per line cycle, 311.04 MB/s, which is the full
STM-16. An STM-16 frame of 38,880 bytes takes 9,720 line cycles, and each of
its 16 members owns 2,430 byte slots of it.

Differential delay of 48 us is 48 us x 18.72 MB/s = 899 bytes of one member,
so every member gets a delay buffer of 1,024 bytes. The 16 members of a
partition need 16 KiB, which is four 1024x32 macros.

Each macro holds four members. Their writes come to 4 x 18.72 MB/s / 4 bytes =
18.72 M words/s, one every 5.54 core cycles. At the full read rate the read
side takes 12/64 of a byte of every member per cycle, so a macro serves
0.1875 read words per cycle, one every 5.33 cycles. A single port therefore is
busy about 37% of the time, and the write queue absorbs the bursts of reads.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 55

   * - Unit
     - Clock
     - Function
   * - ``line_capture``
     - line_clk
     - input registers at the drop pins, write side of the line FIFO
   * - ``line_fifo``
     - both
     - 8 entries of 41 bits (data 32, spe 4, j1 4, c1 1), Gray pointers
   * - ``poh_tracker``
     - core_clk
     - frame phase, and per member the VC-4 byte count from J1, the payload
       index and H4
   * - ``mfi_tracker``
     - core_clk
     - per member, HUNT and LOCK, MFI and SQ, LOM, preset
   * - ``write_assembler``
     - core_clk
     - per member, packs payload bytes into words at the stream position,
       write queue of 4 words per macro, start and commit words
   * - ``buffer_bank``
     - core_clk
     - four ``vcatrx_sram_1024x32`` and one port arbiter for each
   * - ``read_stage``
     - core_clk
     - ``STAGE_DEPTH`` words per member, refill queues, load
   * - ``byte_select``
     - core_clk
     - decodes a request into 12 lanes and a lane mask
   * - ``line_regs``
     - core_clk
     - member registers, configuration bus, status outputs

Lane slice *j* (0 to 3) owns the members *j*, *j* + 4, *j* + 8 and *j* + 12,
which are the members carried in lane *j* of the drop bus, and macro *j* holds
exactly those four. Every drop word therefore writes each macro at most once,
and the writes spread evenly over the macros.

Memories and addressing
~~~~~~~~~~~~~~~~~~~~~~~

Each macro is one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um)
behind the wrapper ``vcatrx_sram_1024x32``. The wrapper ties A_BM to all ones
and A_DLY to 1, and holds the BIST inputs at 0. Byte *P* of member *m* lies at
buffer byte *P* mod 1,024, so its word is at SRAM address
{*m*\ [3:2], *P*\ [9:2]} in macro *m*\ [1:0]. Aligned bytes of all members share
one buffer address, and the read side needs one common read column.

The SRAM presents read data before the edge after the one that takes the
address. At the slow corner the read access is about 7.3 ns. With 5% of
derate and the setup uncertainty of 0.29 ns, 9.645 - 0.29 - 1.05 x 7.32 =
1.67 ns remain for the capture register's setup and its clock skew to the
macro, so the read data pins feed registers placed at the macro edge with no
logic between them.

Stream position
~~~~~~~~~~~~~~~

A member's stream position is MFI x 2,340 + the payload index, as a full 24-bit
value modulo 9,584,640 (4,096 frames). The modulus is 9,360 x 1,024, so the
buffer byte *P* mod 1,024 continues without a break where the MFI wraps. A
shorter modulus would alias: modulo 16,384, a member seven frames (16,380
bytes) late would seem to lead by 4 bytes and would be read from the wrong
pass. With the full position two members can only alias at 4,096 frames
(512 ms) apart, far outside the multiframe's range.

Write side and the commit rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write assembler of a member collects payload bytes from its write position
into a word and queues the word when byte 3 arrives. Each macro has a write
queue of 4 words, served when the port has no read to do. A member writes only
whole words, starting at its start word, the first word boundary after its
lock.

A word counts as held only once its SRAM write is done. The commit word of a
member is the last such word, and each partition reports the smallest commit
word of its members relative to the read column (``stat_commit_min``). The
scheduler reads column *c* only when every member has committed word
*c* / 4 + ``STAGE_DEPTH``, so every refill and every load reads a word of the
current pass. Without the rule the read side, which runs 3.85% faster than the
line, catches up with the slowest member and refills from its previous pass
through the buffer (R1).

A macro receives at most one byte per line cycle, so a word completes at most
every 4 line cycles (5.33 core cycles). A write waits behind at most 4 refill
reads, or 4 x ``STAGE_DEPTH`` load reads, and at most 3 further words complete
in that time, so the write queue of 4 words never overflows.

Staging and refill
~~~~~~~~~~~~~~~~~~

Each member has ``STAGE_DEPTH`` staging words in a ring, whose head is the word
that holds the member's next column. A request reads a member at most once,
and takes byte column\ :sub:`k`\ [1:0] of the head word. Reading byte 3 ends
the word, and its slot is refilled with word column\ :sub:`k` / 4 +
``STAGE_DEPTH``, from address {*m*\ [3:2], (column\ :sub:`k`\ [9:2] +
``STAGE_DEPTH``) mod 256}. Refill reads of a macro wait in a queue of at most 4,
served oldest first, and the port arbiter gives a read priority over a write.

``STAGE_DEPTH`` sets the size of the partition: planned 2, accepted 1 to 3. It
is the package constant ``VCATRX_STAGE_DEPTH`` and is chosen after the first
synthesis to bring the partition nearest 17,000 cells. Every value must
hold 12 bytes per core cycle.

Depth 1 has no slack, and the timing argument is as follows. A member's bytes
recur every 64 group bytes, which is 5.33 requests, so a member read in request
*r* is read again in request *r* + 5 at the earliest. One request can end the
words of all four members of one macro. Request *r* is in the partition request
register in cycle 1. The decode presents the first refill address to the SRAM
in that same cycle, and the queue presents the other three in cycles 2, 3 and
4. The fourth word enters staging at the end of cycle 5. Request *r* + 5
reaches the partition request register in cycle 6 at the earliest and reads
staging then, so the word arrives just in time. At depth 1 the refill must
therefore leave in the decode cycle when the queue is empty, A_DOUT must go
straight into the staging register, and no write may take the port while a
refill waits.

At depths 2 and 3, the next column of a member lies in the next staging word,
which is already loaded, and the refilled word is needed only four columns
(21 requests) later. The read data may then pass one register or a buffer. At
depth 3 each A_DOUT bit loads 4 members x 3 words, 12 inputs, against the
fanout limit of 8 of the IHP cells, so it is buffered (R8). Depth 2 loads
exactly 8.

A member ends a word only at a column whose byte index is 3, once in every 256
group bytes. The four members of a macro therefore need at most 4 refills in
any 256 group bytes, all within the same 64 bytes, so the refill queue never
holds more than 4 reads.

In IDLE all slots are empty and the refill queues are cleared. On entry to
LOAD every member reads its ``STAGE_DEPTH`` words from the start column, 4 x
``STAGE_DEPTH`` reads for each macro, ahead of any write.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 55

   * - Unit
     - Clock
     - Function
   * - ``reg_port``
     - reg_clk
     - register port handshake, request into core_clk, interrupt output
   * - ``reg_hub``
     - core_clk
     - address decode, top registers, configuration bus to the partitions,
       alarms
   * - ``scheduler``
     - core_clk
     - group state, SQ map check, alignment, read column, credit, requests
   * - ``byte_crossbar``
     - core_clk
     - selects each of the 12 destuffer lanes from the 48 partition bytes by
       mask
   * - ``hdlc_destuffer``
     - core_clk
     - flag, escape and abort on 12 bytes per cycle, compaction
   * - ``frame_packer``
     - core_clk
     - 16-byte beats, holds back the FCS
   * - ``fcs32_check``
     - core_clk
     - CRC-32 of each frame
   * - ``axis_output``
     - core_clk
     - output queue, skid buffer, tkeep, tlast, tuser

Group control
~~~~~~~~~~~~~

The scheduler moves the group through the states IDLE, ALIGN, LOAD and RUN,
and broadcasts the state as ``req_cmd``.

1. IDLE. The scheduler waits for ``CONTROL.enable``, ``stat_locked`` from every
   partition, and an SQ map that is ok (``STATUS[5]``).
2. ALIGN, step A. It takes *R* = ``stat_ref_word`` of partition 0, broadcasts
   ``req_column`` = 4 *R* and waits 8 cycles, the status latency and its own
   registers. The reference brings every member of a legal group inside the
   window of the relative status values.
3. ALIGN, step B. It computes the start word
   *W*\ :sub:`0` = *R* + max(max\ :sub:`p` ``stat_start_max``,
   min\ :sub:`p` ``stat_commit_min`` + 1), broadcasts ``req_column`` =
   4 *W*\ :sub:`0` and waits 8 cycles. If any partition reports ``stat_over``,
   it sets ``ALARM[2]`` and returns to step A. The group stays stopped and no
   stop is counted, until ``stat_over`` clears or the conditions of IDLE fail.
4. It waits until min\ :sub:`p` ``stat_commit_min`` >= ``STAGE_DEPTH``, then
   enters LOAD and waits for ``stat_ready`` from every partition.
5. RUN. The read column starts at 4 *W*\ :sub:`0` with SQ 0. A request is
   issued in a cycle when min\ :sub:`p` ``stat_commit_min`` >= ``STAGE_DEPTH``
   + 1 and the destuffer has credit. After each request ``req_sq`` rises by 12
   modulo 64, with the carry into ``req_column``.

The extra word of step 5 covers the status latency, during which the column
advances by at most one word. *W*\ :sub:`0` is the later of two word
boundaries. The first is the latest start word of any member, because a member
that locked recently, even a fast one, stored nothing before its start word.
The second is the next word of the slowest member. Step 4 waits until every
member has committed the loaded words of the current pass, so the first load
cannot replay old packets that still carry a good FCS.

The group stops on any of these causes: a partition not ``stat_locked``, an SQ
map that is not ok, ``stat_over`` in RUN (an overrun), and ``CONTROL.enable``
cleared. A stop discards the requests in flight, closes the open output frame
with ``tlast`` and ``tuser``, clears the destuffer, the packer and (through
IDLE) the staging, increments ``GROUP_STOPS`` and sets the ``ALARM`` bit of
each cause. The scheduler then starts again from IDLE.

Delay window and lead limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Relative values are taken in a window of +-4,096 bytes (+-1,024 words, the
range of the 11-bit status values). A legal group spans 899 bytes, so every
member of it lies well inside the window around the reference. A member outside
it, such as one seven frames late, sets ``stat_over``, and the group stays
stopped with the delay alarm.

A member's write overtakes the read side when word *W* overwrites word
*W* - 256 before that word has been loaded into staging, which happens at a
lead of about 1,024 + 4 x ``STAGE_DEPTH`` bytes. The lead limit keeps a margin
of 4 x (2 x ``STAGE_DEPTH`` + 5) bytes below that point (36 bytes at depth 2):

  ``LEAD_LIMIT`` = 1,024 - 4 x (``STAGE_DEPTH`` + ``WRITE_QUEUE_DEPTH`` + 1)

A member gains one byte every 5.5 core cycles, so the margin covers the status
latency many times over. In steady state the read side trails the slowest
member by ``STAGE_DEPTH`` + 1 committed words plus the word being assembled and
the write queue, at most 4 x (``STAGE_DEPTH`` + 6) = 32 bytes at depth 2. A
member 899 bytes ahead of the slowest then leads by at most 931 bytes against
the limit of 996. The margin at 48 us is therefore 65 bytes at depth 2, and 73
and 57 bytes at depths 1 and 3. A delay of 56 us (1,048 bytes) passes the limit
and raises the delay alarm (R5).

Request pipeline
~~~~~~~~~~~~~~~~

A request takes these steps, counted in core cycles from the scheduler's
request register.

.. list-table::
   :header-rows: 1
   :widths: 8 45 30

   * - Cycle
     - Register holding the request
     - Place
   * - 0
     - scheduler request register
     - top centre
   * - 1
     - partition request register
     - partition, north edge
   * - 2
     - partition output register, after decode and byte select
     - partition, north edge
   * - 3
     - crossbar input register
     - top centre
   * - 4
     - crossbar output register
     - top centre
   * - 5
     - destuffer input queue
     - top centre

The request reaches the destuffer queue 5 cycles after the scheduler issues
it, one cycle inside the limit of 6, which leaves room for one added wire stage
if placed timing needs it. An assertion in ``vcatrx`` checks the limit. The
longest path inside the partition is the select feeding the output register:
from the request register at the north edge to the staging registers at the
macros and back, up to 1.9 mm of wire each way (R10).

Credit
~~~~~~

The destuffer queue holds 8 words of 12 bytes. The scheduler counts the
requests in flight and issues only while the requests in flight plus the
queue's entries are fewer than 8, so a request never finds the queue full and
backpressure never drops a byte. The destuffer takes one word every cycle
unless the output queue is full.

HDLC and FCS
~~~~~~~~~~~~

The destuffer works on 12 bytes per cycle. For each lane it decides whether the
byte is a flag, an escape, an escaped byte or an abort, and it compacts the
remaining bytes. The escape state depends on the run of 0x7D bytes before a
lane, so it is a prefix over the 12 lanes. The state carried to the next word
(escape pending, in frame, and the packer's fill count) is computed in the same
cycle, so the destuffer never waits on its own state. The escape state carries
across member boundaries without any special case, because the stream is the
group's byte order.

The packer builds 16-byte beats and holds back the last four bytes of the open
frame until a flag shows whether they are the FCS. One word can complete up to
three beats (a full beat and the last beat of a long frame, and a whole frame of
five bytes), and the output queue accepts every beat completed in a cycle.
The FCS check updates the CRC of each frame with that frame's destuffed bytes of
the word, one word per cycle, and compares the residue at the closing flag. Frame outcomes,
counters and output rules are defined under Frames in the VCATRX interface.

An oversize frame is cut at a beat boundary once its length passes
``MAX_FRAME`` + 4, which is why it ends between ``MAX_FRAME`` and
``MAX_FRAME`` + 16 bytes.

The design has no minimum length besides the runt rule. This replaces the
minimum-length discard first proposed for R6, which silently dropped valid
short packets (S5 of the design review). The cost is that back-to-back short frames can need more than
one beat per cycle. A frame of *n* data bytes with its FCS and one flag takes
*n* + 5 line bytes and ceil(*n* / 16) beats, so at 11.556 line bytes per cycle
it needs 11.556 x ceil(*n* / 16) / (*n* + 5) beats per cycle:

.. list-table::
   :header-rows: 1

   * - Data bytes *n*
     - 1
     - 5
     - 6
     - 7
     - 16
     - 17
     - 18
     - 19
   * - Beats per cycle
     - 1.93
     - 1.16
     - 1.05
     - 0.96
     - 0.55
     - 1.05
     - 1.005
     - 0.96

Frames of 1 to 6 and of 17 or 18 data bytes exceed one beat per cycle when they
follow each other without gaps. Escapes and idle flags lower the rate. Runts
(1 to 4 bytes) produce no beat and cost nothing. The output queue absorbs short
bursts, and the credit pauses the scheduler. A sustained burst makes the
members' lead grow until the group stops with an overrun and closes the open
frame with an error, so no byte is lost without a count.

Clocks and resets
-----------------

Clock domains
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 20

   * - Clock
     - Period
     - Source
     - Reaches
   * - core_clk
     - 9.645 ns (103.68 MHz)
     - its own synthesizer
     - both levels
   * - line_clk
     - 12.860 ns (77.76 MHz)
     - line side
     - partitions
   * - reg_clk
     - 20.000 ns (50 MHz)
     - control processor
     - top

The three clocks are asynchronous to each other. Signals cross only through the
two-flop synchronizer ``vcatrx_sync`` and Gray-coded pointers:

.. list-table::
   :header-rows: 1
   :widths: 25 18 45

   * - Crossing
     - Direction
     - Method
   * - line FIFO
     - line to core
     - 8 entries, Gray pointers synchronized both ways, data read only once the
       write pointer shows it
   * - register handshake
     - reg to core and back
     - request and acknowledge levels synchronized, address and data held
       stable while qualified
   * - interrupt
     - core to reg
     - ``ALARM & IRQ_ENABLE`` level synchronized
   * - resets
     - each to the others
     - reset level synchronized, acting as a synchronous clear

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously. Each level
synchronizes every reset it uses in ``vcatrx_reset_sync``, which releases after
two flops. Only a domain's own reset clears its flops asynchronously. Where a
domain must follow another domain's reset (both sides of the line FIFO and
both sides of the register handshake), that reset arrives through a two-flop
synchronizer and clears the logic synchronously, for as long as it is asserted
and two cycles after. An asynchronous clear from a foreign reset would hit live
logic at an arbitrary point of its own clock, which a synchronizer cannot make
safe because it times only the release.

.. list-table::
   :header-rows: 1
   :widths: 14 70

   * - Reset alone
     - Effect
   * - line_rst_n
     - The capture registers and the FIFO write side reset at once. The FIFO
       read side clears synchronously, and all 16 members of every partition go
       to HUNT with their positions invalid. Members that were in LOCK set
       their LOM sticky bits. The partitions report not locked, so a running
       group stops and closes its open frame. Registers and counters keep their
       values. After the release, bytes count from the first ``drop_c1``, and
       the members reacquire lock (at least three H4s, and up to 19 frames
       until MFI2 and SQ are complete).
   * - core_rst_n
     - Every core_clk flop of both levels resets: registers and counters, the
       group (IDLE), staging, the destuffer, the output (``m_axis_tvalid`` low)
       and the members (HUNT, sticky bits clear). The FIFO write side clears
       synchronously in line_clk, and the core side of the register handshake
       drops its access, which ``reg_port`` repeats after the reset.
   * - reg_rst_n
     - ``reg_port`` resets at once (``reg_ack`` and ``reg_irq`` low). The core
       side of the handshake drops its access synchronously. The core_clk
       registers keep their values, and the group keeps running.

A core reset also clears the FIFO's read side and the write side follows it,
so the two pointers never disagree. This is the fix of R3, and the handshake
rule is the fix of R4.

Scan
~~~~

The design has two modes, func and shift. In shift the tester drives all three
clock ports at 25 MHz in phase, ``scan_en`` and ``scan_mode`` are held at 1,
and the clocks are timed as one synchronous group. ``scan_mode`` bypasses the
reset synchronizers, so the reset pins reach the flops directly, and it enables
every clock gate through the test enable of ``vcatrx_clock_gate``
(``sg13g2_slgcp_1``).

Full scan uses the scan flop ``sg13g2_sdfrbp_1``. There are ten chains: chains
2n and 2n + 1 in partition n, and chains 8 and 9 in the top. The two chains of
a level are of about equal length. Where a chain passes from one clock tree to
another (line_clk to core_clk in a partition, core_clk to reg_clk in the top),
it goes through a lockup latch. The chains are stitched by location after the
first global placement, and no chain ends on the first stage of a
synchronizer.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is the area of the placed standard cells and macros over the core
area, on the final database. The first estimate of the partition is 440,000 um2
of standard cells after scan, clock tree and repair, plus 4 x 416.64 x 336.46 =
560,731 um2 of SRAM. At 52% that needs 1,924,000 um2. A rectangle 1.5 times as
tall as wide then has a width of sqrt(1,924,000 / 1.5) = 1,133 um. On the site
grid (0.48 x 3.78 um) the outline is 1,132.8 x 1,701.0 um (2,360 sites by 450
rows), at 51.9%. The core fills the outline, because the partition has no
power ring. The outline is recomputed from the first placed netlist and fixed
at RTL freeze.

The four macros sit in the corners, flush with the west and east edges. Their
pins are all on one long edge, which faces the central logic band. Each macro
has a halo of 20 um.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 12 12

   * - Macro
     - Lanes
     - Corner
     - Origin (um)
     - Orientation
     - Pins face
   * - 0
     - 0
     - SW
     - (0, 0)
     - MX
     - north
   * - 1
     - 1
     - SE
     - (716.16, 0)
     - MX
     - north
   * - 2
     - 2
     - NW
     - (0, 1,360.8)
     - R0
     - south
   * - 3
     - 3
     - NE
     - (716.16, 1,360.8)
     - R0
     - south

The north macros sit on row 360, 3.7 um below the north edge, to stay on the
row grid. The logic band between the halos runs from 356.5 to 1,340.8 um, 984
um tall. Between the two macros of a pair a corridor of 1,132.8 - 2 x 416.64 =
299.5 um reaches the edge, 259.5 um wide inside the halos. The drop bus enters
through the south corridor, and every other signal leaves through the north
corridor, so no signal crosses a macro. The registers at the ports are placed
in the corridors, and the staging registers sit at the macros' pin edges.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50

   * - Edge
     - Pins
     - Placement
   * - south
     - 41
     - drop bus, in the south corridor, on Metal2 and Metal4
   * - north
     - 342
     - clocks, resets, ``req_*``, ``rd_*``, ``stat_*``, ``cfg_*``, ``scan_*``,
       in the north corridor, alternating Metal2 and Metal4 every second track
       (0.96 um on each layer), 164 um wide

Top
~~~

Four partitions and three channels of 20 um make 4 x 1,132.8 + 3 x 20 =
4,591.2 um. The top is 4,600 x 2,300 um, twice as wide as tall, which leaves a
strip of 599 um above the partitions for the top's own logic. The partitions
abut the south edge, unmirrored (R0), with partition 0 at the west edge:

.. list-table::
   :header-rows: 1
   :widths: 14 25 25

   * - Partition
     - Origin (um)
     - North corridor (um)
   * - 0
     - (0, 0)
     - 436.6 to 696.2
   * - 1
     - (1,152.8, 0)
     - 1,589.4 to 1,849.0
   * - 2
     - (2,305.6, 0)
     - 2,742.2 to 3,001.8
   * - 3
     - (3,458.4, 0)
     - 3,895.0 to 4,154.6

The scheduler, crossbar and destuffer sit at the centre of the strip, near
x = 2,300 um. From there a request runs about 1,730 um across and 300 um down
to the north corridor of partition 0 or 3, about 2.0 mm, and about 0.9 mm to
partitions 1 and 2. The top routes no signal over a partition, because the
partitions use Metal1 to Metal5.

The process monitor keep-out (250 x 250 um) stands against the partition row
over the east half of partition 2, east of its north corridor, from (3,150,
1,701) to (3,400, 1,951). It holds no cells and no routing below TopMetal1. It
leaves 148 um to partition 2's corridor and 38 um to the partition's east edge,
and partition 3's request and return buses pass north of it.

.. list-table::
   :header-rows: 1
   :widths: 10 55

   * - Edge
     - Pins
   * - north
     - AXI4-Stream (148 pins), ``core_clk`` and ``core_rst_n``, centred near
       x = 2,300 um, on Metal2 and Metal4
   * - west
     - register port (84 pins), ``reg_clk``, ``reg_rst_n`` and scan (22
       pins), in the strip (y above 1,701 um), on Metal3 and Metal5
   * - south
     - each drop bus on the pins of its partition, in that partition's south
       corridor, and ``line_clk`` and ``line_rst_n`` in the channel between
       partitions 1 and 2

The partitions buffer every port, so a top-level drop port drives the
partition's input buffer directly.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 50

   * - Level
     - Signals
     - Grid
   * - partition
     - Metal1 to Metal5
     - Metal1 rails on every row, Metal5 straps (horizontal) over the macros,
       TopMetal1 stripes (vertical), which are the partition's supply pins
   * - top
     - Metal1 to Metal5
     - Metal1 rails in the strip, TopMetal1 stripes outside the partitions,
       TopMetal2 stripes (horizontal) over the whole die, joined to the
       partitions' TopMetal1 pins

The SRAMs bring their supplies on vertical Metal4 stripes. VDD! covers only the
38.8 um of each macro next to its pin edge and VDDARRAY! the rest, so the Metal5
straps over a macro must include at least one VDD strap across that band, and
both pins join the one VDD net. In the logic band the Metal1 rails connect to
TopMetal1 through via stacks, and Metal5 stays free for signals.

The static IR drop limit of 36 mV (3% of 1.2 V) is split between the levels
because their drops add: 2.0% (24 mV) in the partition and 1.0% (12 mV) in the
top. The partition gets the larger share because its current flows through
thin Metal5 and Metal1, while the top's thick TopMetal2 feeds the partitions
from supply points over the whole die. Strap widths and pitches are set by the
first static IR analysis with the activity of the workload run.

Clocking
~~~~~~~~

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 30

   * - Clock
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Reaches
   * - core_clk
     - func
     - 9.645
     - 0.29
     - both levels
   * - line_clk
     - func
     - 12.860
     - 0.386
     - partitions
   * - reg_clk
     - func
     - 20.000
     - 0.60
     - top
   * - all three
     - shift
     - 40.000
     - 1.20
     - both levels, one group

Port budgets count from the mean clock arrival at the registers. Every port is
driven by an ``sg13g2_buf_2`` and loaded with 10 fF. The top's budgets are
those of the requirements:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20

   * - Top ports
     - Mode
     - Budget outside (ns)
   * - drop buses, in
     - func
     - 5.1
   * - register port, in and out
     - func
     - 9.0
   * - AXI4-Stream, out, and ``m_axis_tready``, in
     - func
     - 4.8
   * - every port
     - shift
     - 10.0

The partition's budgets follow from them. A drop pin of the partition is the
drop port of the top, so it keeps 5.1 ns. The core_clk pins join registers of
the two levels, and the top's share of the cycle carries the long wires of the
strip (up to 2 mm) while the partition has its port registers at the pins. Of
the 9.645 - 0.29 = 9.355 ns, the partition therefore keeps about 2.5 ns for its
buffer and register, and the top gets the rest as the partition's input and
output delay of 6.8 ns. In shift the top adds up to about 4.3 mm of wire from
the west edge to partition 3 on top of the tester's 10 ns, so the partition's scan
ports get 20 ns of the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 35 10 15 15

   * - Partition ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``drop_*``
     - func
     - 5.1
     -
   * - ``req_*``, ``cfg_*`` in, ``rd_*``, ``stat_*``, ``cfg_*`` out
     - func
     - 6.8
     - 6.8
   * - ``scan_*``
     - shift
     - 20.0
     - 20.0

Resets and crossings are not false paths. Each is bounded by
``set_max_delay -ignore_clock_latency`` with the hold check removed: a crossing
at the shorter of the two periods, so that Gray pointer bits settle within one
cycle of either clock, and a reset input at one period of the clock that
receives it. The top's clock tree is balanced against the partitions' insertion
delay from their timing views, because the partitions' port registers and the
top's registers meet on the paths above.

The SRAM inputs need 0.34 ns (A_ADDR) and 0.36 ns (A_DIN) of hold at the fast
corner, plus 50 ps of uncertainty, against 0.13 to 0.17 ns of clock-to-output,
so each timed input gets about 0.25 ns of delay (R9). The timed inputs are
A_ADDR (10), A_DIN (32), A_MEN, A_WEN and A_REN, 45 per macro and 180 per
partition. A_BM, A_DLY and the BIST inputs are constant and have no path.

sky130 reference
----------------

The sky130 build uses the same RTL and package with the wrappers of
``rtl/sky130``. ``vcatrx_sram_1024x32`` there is built from two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, eight per partition, selected by
address bit 9 and used through their read-write port only, so both kits see
the same access order. The clock gate is ``sky130_fd_sc_hd__sdlclkp_1``. The
sky130 macros give read data after the falling edge of the clock, still before
the next rising edge, so the read latency at the wrapper is the same.

The reference is synthesized only, with the macros' typical views. Its netlist
runs the same testbench and must deliver the same packets, byte for byte, as
the IHP netlist on the sustained workload. No IHP netlist may contain a sky130
cell.

Verification
------------

The testbench drives all four drop buses, checks every delivered packet
against a reference model in SystemVerilog, and checks the counters and alarms
of each run. The protocol models of alignment and of the request pipeline, and
what they leave out, are described in their own chapter. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 15 60

   * - Run
     - Content
   * - workload
     - all 64 members at line rate with 48 us of differential delay and random
       packets. A backlogged window prints ``FIGURE destuffer_bytes_per_cycle``,
       which must be 12, and the run gives the activity for power.
   * - caught_up
     - the read side caught up with the slowest member, with no backlog
   * - line_reset
     - ``line_rst_n`` alone in mid-traffic, then an access in the first cycle
       after the reset ends
   * - core_reset
     - ``core_rst_n`` alone in mid-traffic and during a register access, then
       a write and a read-back in the first cycle after the reset ends
   * - reg_reset
     - ``reg_rst_n`` alone during a register access, then a write and a
       read-back in the first cycle after the reset ends
   * - lom
     - loss of multiframe forced on one member in the middle of a packet
   * - sq_fault
     - two members with the same SQ, and an SQ of 64 or more
   * - delay
     - exactly 48 us (no alarm, every packet), 56 us (delay alarm), and one
       member seven frames late (delay alarm, the group stays stopped)
   * - stall
     - ``m_axis_tready`` low long enough for an overrun stop, then
       realignment with no packet replayed
   * - hdlc
     - escapes across word and member boundaries, aborts, oversize frames and
       FCS errors
   * - short_frames
     - back-to-back frames of 1 to 6, 17 and 18 data bytes, and runts
   * - presets
     - presets, a preset against an H4 in the same cycle, and a fast member
       that locks after the others

Every run checks the first packet after each alignment. The rate is checked at
``STAGE_DEPTH`` 1, 2 and 3 by running the workload and caught_up runs with
``VCATRX_STAGE_DEPTH`` defined to each value.

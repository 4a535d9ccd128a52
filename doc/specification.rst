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
register map, the protocols between the levels and the status timing are
defined in the VCATRX interface, and the numbers given there are not repeated
here.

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
     - ``STAGE_DEPTH`` words per member, refills, load sequencer
   * - ``byte_select``
     - core_clk
     - request register, served members, decodes a request into 12 lanes and
       a lane mask, output register
   * - ``line_status``
     - core_clk
     - status outputs
   * - ``line_regs``
     - core_clk
     - member registers, LOM sticky bits, configuration bus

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

Each member has ``STAGE_DEPTH`` staging words, kept as a shift chain whose
first slot is the head, the word that holds the member's next column. A
request reads a member at most once and takes byte column\ :sub:`k`\ [1:0] of
the head word. Reading byte 3 ends the word, and a refill of word
column\ :sub:`k` / 4 + ``STAGE_DEPTH`` is read from address {*m*\ [3:2],
(column\ :sub:`k`\ [9:2] + ``STAGE_DEPTH``) mod 256}. The word that arrives
enters the last slot and moves the others on by one. The ended head stays in
place until then, so at every depth the refill must arrive before the
member's next read.

At ``STAGE_DEPTH`` 1 the refill timing is as follows. A
member's bytes recur every 64 group bytes, which is 5.33 requests, so a member
read in request *r* is read again in request *r* + 5 at the earliest. One
request can end the words of all four members of one macro. Request *r* is in
the partition request register in cycle 1, and the decode presents the first
refill address to the SRAM in that same cycle. The other three follow in
cycles 2, 3 and 4, and the fourth word enters staging at the end of cycle 5.
Request *r* + 5 reaches the partition request register in cycle 6 at the
earliest and reads staging then, so the word arrives just in time. The margin
is zero cycles, and three rules follow from it. A refill leaves in the decode
cycle when no earlier refill of its macro waits, A_DOUT goes straight into the
staging register with no logic between, and no write takes the port while a
refill waits. The same RTL holds at depths 2 and 3, because the ended head
word stays until its refill arrives. A_DOUT loads only the last slot of the
four members of its macro at every depth, 4 inputs per data bit, well inside
the fanout limit of 8.

Refills of a macro that cannot leave at once wait in a set of one entry per
member, and the lowest member goes first. A member has at most one refill
waiting and is read again only 5 requests later, so no waiting refill is
passed more than three times and each leaves within 4 cycles, the bound that
an oldest-first queue also gives. A member ends a word only at a column whose
byte index is 3, once in every 256 group bytes, so the four members of a macro
never have more than 4 refills pending.

Load
~~~~

In IDLE the refill set is cleared. Staging keeps its old words, which LOAD
overwrites before any request. LOAD does not use the refill set. A sequencer
of its own reads words ``req_column`` / 4 to ``req_column`` / 4 +
``STAGE_DEPTH`` - 1 of every member, one word per macro and cycle, with the
four macros in step, member by member and slot by slot. Each macro is busy
for 4 x ``STAGE_DEPTH`` cycles, ahead of any write, and ``stat_ready`` rises
when the last word has arrived. No request is served in LOAD, so no refill
competes with the load reads.

A write waits behind at most 4 refill reads, or 4 x ``STAGE_DEPTH`` load
reads. A macro receives at most one byte per line cycle, so a word completes
at most every 4 line cycles (5.33 core cycles), and at most 3 further words
complete in that time. The write queue of 4 words therefore never overflows.

Served members
~~~~~~~~~~~~~~

From the first cycle of LOAD until the group leaves LOAD or RUN, the partition
keeps the set of members it serves and their SQs as they were on entry. A
member that leaves LOCK or takes a new SQ in that time keeps its lanes. The
requests issued before the scheduler sees the change then return every lane
from exactly one partition, and the stop that follows closes the open frame
with an error. Outside LOAD and RUN the set follows the members in LOCK whose
SQ is below 64.

Status
~~~~~~

The relative status values are computed by four units, one for each lane
slice, which take the four members of their slice in turn, one per cycle, and
hold each member's result. The SQ map is gathered over the same round of four
cycles, and the duplicate check that gives ``stat_sq_fault`` has a register
stage of its own, because the path from the map to the fault failed setup at
the slow corner in one stage. ``stat_locked`` rises only after the map and the
fault have settled, so the scheduler never sees a group that is locked with a
stale SQ map. The resulting latencies are given under Status in the VCATRX
interface.

``stat_over`` compares each member's lead with ``LEAD_LIMIT`` in RUN and in
IDLE. While ``req_cmd`` is ALIGN or LOAD it compares with ``LEAD_LIMIT`` - 4,
one word lower, so that a lead that grows while the group waits to enter RUN
is caught before reading starts (see Group control).

Size and STAGE_DEPTH
~~~~~~~~~~~~~~~~~~~~

``STAGE_DEPTH`` is the package constant ``VCATRX_STAGE_DEPTH`` (1 to 3). It
was to be chosen as the value whose partition lies nearest the requirements'
estimate of about 17,000 cells, and every value must carry 12 bytes per core
cycle. Synthesis of the present RTL at each depth gives:

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - Cells
     - Registers
     - Destuffer bytes per cycle (workload run)
   * - 1
     - 22,337
     - 5,100
     - 12.000000
   * - 2
     - 22,926
     - 5,612
     - 12.000000
   * - 3
     - 23,364
     - 6,125
     - 12.000000

Depth 1 is nearest the estimate and was the first choice. Routed, it missed
setup at the slow corner by 0.131 ns on the refill address into the SRAMs, and
by 0.220 ns on the byte select into the return register once hold repair was
kept off the refill address. Depth 2 met setup with 0.698 ns in hand on the
same floorplan, for 589 more cells, so the design uses ``STAGE_DEPTH`` 2.
Every depth carries the full rate, which the rate check confirms by running
the workload run at each depth.

The requirements give the size of each level only as an estimate, about
17,000 cells for each partition and about 16,000 cells of the top's own logic.
Flat synthesis of the frozen RTL (commit 096a086, ``make synth``) gives counts
well above these figures. The planned sizes are therefore corrected to the
measured counts, rounded up to the next thousand. No margin is added to them,
and no function was removed to approach the estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Cells
     - Registers
     - Planned size (cells)
   * - ``vcatrx_line``
     - 17,000
     - 22,926
     - 5,612
     - 23,000
   * - ``vcatrx`` (own logic)
     - 16,000
     - 24,928
     - 5,674
     - 25,000

At the top the four partitions are black boxes and count as one cell each.

The share of each unit comes from a second synthesis in which every unit is
kept as a module of its own (``make synth-units``, which writes one table per
level to ``build/synth/units/``). Clock gates, synchronizers and SRAM wrappers
are counted in the unit that holds them. Logic is not optimised across the
unit borders in this run, so the totals lie above the flat counts, by 296
cells (1.3%) in the partition and by 84 cells (0.3%) at the top. The
difference is mostly buffers and inverters at the borders. The registers agree
exactly.

.. list-table:: Partition, units kept
   :header-rows: 1
   :widths: 22 9 10 55

   * - Unit
     - Cells
     - Registers
     - Main content
   * - ``vcatrx_line`` (own)
     - 111
     - 4
     - reset synchronizers, port buffers
   * - ``line_capture``
     - 406
     - 377
     - input register and the 8 FIFO entries of 41 bits
   * - ``line_fifo``
     - 373
     - 63
     - Gray pointers and their synchronizers, entry select
   * - ``poh_tracker``
     - 795
     - 270
     - VC-4 byte count of every member, kept as column and row
   * - ``mfi_tracker``
     - 4,246
     - 879
     - 49 bits of state per member (MFI, SQ, lock, mismatch and silence
       counts), read and written by four lane units through 16-to-4 selects
   * - ``write_assembler``
     - 4,977
     - 1,852
     - position, start word and assembly word per member (1,120 registers),
       write queues of 4 words of 42 bits per macro (672), position
       increment modulo 9,584,640 and start word product per lane
   * - ``buffer_bank``
     - 163
     - 0
     - the four SRAM macros, which take 56% of the partition's cell area, and
       their port arbiters
   * - ``read_stage``
     - 1,967
     - 1,185
     - two staging words of 32 bits per member (1,024), refill and load
       control
   * - ``byte_select``
     - 3,741
     - 254
     - 12 output lanes, each selecting one byte from the head words of all
       16 members by SQ offset and byte index
   * - ``line_status``
     - 4,842
     - 328
     - relative commit, start and lead values modulo the position modulus in
       four units, minimum and maximum over the members, SQ map and duplicate
       check
   * - ``line_regs``
     - 1,601
     - 400
     - preset value of 20 bits per member (320), read-back select of the
       member state, LOM sticky bits
   * - Total
     - 23,222
     - 5,612
     -

.. list-table:: Top, units kept
   :header-rows: 1
   :widths: 22 9 10 55

   * - Unit
     - Cells
     - Registers
     - Main content
   * - ``vcatrx`` (own)
     - 61
     - 6
     - reset and interrupt synchronizers, port buffers, the four partitions
   * - ``reg_port``
     - 306
     - 130
     - input and read data registers on reg_clk, handshake synchronizers
   * - ``reg_hub``
     - 1,731
     - 370
     - six 32-bit counters with their adders, read select over the top and the
       four partitions
   * - ``scheduler``
     - 1,564
     - 460
     - registered status of the four partitions (SQ maps of 64 bits), map
       check, start word, column and credit
   * - ``byte_crossbar``
     - 888
     - 521
     - input register of 48 bytes and 36 mask bits, output word of 12 bytes
   * - ``hdlc_destuffer``
     - 4,199
     - 1,315
     - input queue of 8 words of 12 bytes (768), escape prefix, compaction and
       segment decode over 12 lanes in three stages
   * - ``fcs32_terms`` in ``hdlc_destuffer``
     - 2,207
     - 0
     - CRC share of each of the 12 lanes and the terms of the continued and the
       new frame
   * - ``frame_packer``
     - 4,505
     - 724
     - 32-byte ring, rotation of 32 bytes in five stages, two 16-byte beats per
       record, frame lengths against ``MAX_FRAME``
   * - ``fcs32_check``
     - 3,396
     - 100
     - CRC state advanced by a 32 x 32 matrix that the word's byte count
       selects, residue comparisons
   * - ``fcs32_terms`` in ``fcs32_check``
     - 1,321
     - 0
     - CRC terms of frames that lie wholly inside a word
   * - ``axis_output``
     - 4,834
     - 2,048
     - record queue of 4 entries of 397 bits (1,588), beat register, skid
       buffer and output register
   * - Total
     - 25,012
     - 5,674
     -

The figures above are those of release 1.0. The unit ``octet_count``, added
in release 1.1, is not in them. It holds 71 flops: a first stage of 7 (the
beat's byte count and two end flags), a packet byte accumulator of 16, a
registered increment of 16 and the count of 32, with one adder for the
accumulator and one for the count.

The partition is large because most of its state is kept for each of its 16
members, and each lane unit reaches any of the four members of its slice
through wide selects. The library's flops have no enable, so each bank of
member registers has a clock gate in place of a multiplexer per bit. At the
top the CRC networks for 12 bytes per cycle take 6,924 cells (28%), and the
records between the packer and the output hold two 16-byte beats, the word and
three frame descriptors in each of four entries.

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
     - address decode, top registers, counters, configuration bus to the
       partitions, alarms
   * - ``scheduler``
     - core_clk
     - group state, SQ map check, alignment, read column, credit, requests
   * - ``byte_crossbar``
     - core_clk
     - selects each of the 12 destuffer lanes from the 48 partition bytes by
       mask
   * - ``hdlc_destuffer``
     - core_clk
     - input queue, flag, escape and abort on 12 bytes per cycle, compaction,
       frame segments
   * - ``frame_packer``
     - core_clk
     - 32-byte ring of the open frame, 16-byte beats, holds back the FCS,
       frame counts
   * - ``fcs32_check``
     - core_clk
     - CRC-32 of each frame
   * - ``axis_output``
     - core_clk
     - record queue, beat register, skid buffer and output register
   * - ``octet_count``
     - core_clk
     - bytes of good packets at the output port for ``OCTETS_GOOD``, from
       release 1.1

Group control
~~~~~~~~~~~~~

The scheduler moves the group through the states IDLE, ALIGN, LOAD and RUN,
and broadcasts the state as ``req_cmd``. It registers the partitions' status
once and registers the reductions over the partitions once more, so it acts on
status two cycles after the partition pins. Every wait below on a new
``req_column`` is 10 cycles: 6 for the partitions (see Status in the VCATRX
interface), 2 for these registers, and 2 of margin.

1. IDLE. The scheduler waits for ``CONTROL.enable``, ``stat_locked`` from every
   partition, and an SQ map that is ok (``STATUS[5]``).
2. ALIGN, step A. It takes *R* = ``stat_ref_word`` of partition 0, broadcasts
   ``req_column`` = 4 *R* and waits 10 cycles. The reference brings every
   member of a legal group inside the window of the relative status values.
3. ALIGN, step B. It computes the start word
   *W*\ :sub:`0` = *R* + max(max\ :sub:`p` ``stat_start_max``,
   min\ :sub:`p` ``stat_commit_min`` + 1), broadcasts ``req_column`` =
   4 *W*\ :sub:`0` and waits 10 cycles.
4. Commit wait. It waits until min\ :sub:`p` ``stat_commit_min`` >=
   ``STAGE_DEPTH``, then enters LOAD and waits for ``stat_ready`` from every
   partition.
5. RUN. The read column starts at 4 *W*\ :sub:`0` with SQ 0. A request is
   issued in a cycle when min\ :sub:`p` ``stat_commit_min`` >= ``STAGE_DEPTH``
   + 1 and the destuffer has credit. After each request ``req_sq`` rises by 12
   modulo 64, with the carry into ``req_column``.

``stat_over`` is judged in every state after step A. At the end of step B, in
the commit wait and in LOAD it means a delay. The scheduler then sets
``ALARM[2]``, broadcasts ALIGN again and returns to step A. The group stays
out of RUN and no stop is counted, until ``stat_over`` clears or the
conditions of IDLE fail.
In RUN it means an overrun and stops the group. The check before RUN is needed
because the read column stands still from step B to the end of LOAD while the
fastest member writes on. Its lead can grow by 4 (``STAGE_DEPTH`` + 1) bytes
and its write queue, and a lead that passed step B just under the limit would
otherwise reach it in the first RUN status, stop the group and repeat at every
realignment. The partition's lower threshold in ALIGN and LOAD covers the
growth during the status latency.

The extra word of step 5 covers the status latency, during which the column
advances by at most 2 bytes. *W*\ :sub:`0` is the later of two word
boundaries. The first is the latest start word of any member, because a member
that locked recently, even a fast one, stored nothing before its start word.
The second is the next word of the slowest member. Step 4 waits until every
member has committed the loaded words of the current pass, so the first load
cannot replay old packets that still carry a good FCS.

The group stops on any of these causes: a partition not ``stat_locked``, an SQ
map that is not ok, ``stat_over`` in RUN (an overrun), and ``CONTROL.enable``
cleared. A stop discards the requests in flight, closes the open output frame
with ``tlast`` and ``tuser``, clears the destuffer, the packer and (through
IDLE) the refill set, increments ``GROUP_STOPS`` and sets the ``ALARM`` bit of
each cause. The scheduler holds IDLE for 8 cycles while the pipeline empties
and then starts again. A change of SQs that leaves the SQ map ok is no stop
cause: the members keep the lanes they had at LOAD until the group stops, and
software realigns the group by clearing and setting ``CONTROL.enable``.

Delay window and lead limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Relative values are taken in a window of +-4,096 bytes (+-1,024 words, the
range of the 11-bit status values). A legal group spans 899 bytes, so every
member of it lies well inside the window around the reference. A member outside
it, such as one seven frames late, sets ``stat_over``, and the group stays
stopped with the delay alarm.

A member's write overtakes the read side when word *W* overwrites word
*W* - 256 before that word has been loaded into staging, which happens at a
lead of about 1,024 + 4 x ``STAGE_DEPTH`` bytes. LEAD_LIMIT keeps a margin
of 4 x (2 x ``STAGE_DEPTH`` + 5) bytes below that point:

  ``LEAD_LIMIT`` = 1,024 - 4 x (``STAGE_DEPTH`` + ``WRITE_QUEUE_DEPTH`` + 1)

At depth 2 this is 996 bytes in RUN, and 992 bytes in ALIGN and LOAD. A
member gains one byte every 5.5 core cycles, so the margin covers the status
latency many times over. In steady state the read side trails the slowest
member by ``STAGE_DEPTH`` + 1 committed words plus the word being assembled and
the write queue, at most 4 x (``STAGE_DEPTH`` + 6) = 32 bytes at depth 2. A
member 899 bytes ahead of the slowest then leads by at most 931 bytes, which
leaves 65 bytes to the limit at 48 us. A delay of 56 us (1,048 bytes) passes
the limit and raises the delay alarm (R5).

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
macros and back (R10).

The latency from the destuffer queue to the AXI4-Stream port is not specified.
At present a word passes seven registers: the destuffer's decode, compaction
and word registers, the packer's record, the record queue, the beat register
and the output register. A byte that is ready to leave therefore reaches the
port 12 cycles after its request when nothing waits.

Credit
~~~~~~

The destuffer queue holds 8 words of 12 bytes. The scheduler counts the
requests in flight and issues only while the requests in flight plus the
queue's entries are fewer than 8, so a request never finds the queue full and
backpressure never drops a byte. The destuffer takes one word every cycle
unless the output's record queue is full.

HDLC and FCS
~~~~~~~~~~~~

The destuffer works on 12 bytes per cycle. For each lane it decides whether the
byte is a flag, an escape, an escaped byte or an abort, and it compacts the
remaining bytes. The escape state depends on the run of 0x7D bytes before a
lane, so it is a prefix over the 12 lanes. The escape state carried to the next
word is computed in the same cycle, and so is the packer's fill count, so
neither unit waits on its own state. The escape state carries across member
boundaries without any special case, because the stream is the group's byte
order.

The packer keeps the open frame in a 32-byte ring, builds 16-byte beats and
holds back the last four bytes of the frame until a flag shows whether they
are the FCS. For each word it writes at most one record into a queue of 4. A
record carries up to two beats of the frame that the word continues or closes,
and one beat for each of up to three frames that lie wholly inside the word.
The output stage takes one beat per cycle. When the record queue is full the
destuffer and the packer stop, the destuffer's input queue fills, and the
credit pauses the scheduler. The FCS check updates the CRC of each frame with
that frame's destuffed bytes of the word, one word per cycle, and compares the
residue at the closing flag. Frame outcomes, counters and output rules are
defined under Frames in the VCATRX interface.

The frame limit is checked in two places. Within one word the destuffer
compares each segment with ``MAX_FRAME`` + 4, and the packer compares the open
frame's length with the same bound word by word. An oversize frame ends with
the word in which its length passes ``MAX_FRAME`` + 4, so it delivers between
``MAX_FRAME`` + 5 and ``MAX_FRAME`` + 16 bytes. Both copies of the limit are
registered, so a ``MAX_FRAME`` write takes effect one cycle after it is
performed.

A frame closed by an abort or a group stop delivers every byte that the
packer holds for it, including bytes of its last four, which may be FCS bytes.
What a stop delivers depends on how far the frame had passed through the
pipeline, which is why the interface states only that the bytes are a prefix
of the frame's destuffed bytes.

The design has no minimum length besides the runt rule. This replaces the
minimum-length discard first proposed for R6, which silently dropped valid
short packets (S5 of the design review). The cost is that back-to-back short
frames can need more than one beat per cycle. A frame of *n* data bytes with
its FCS and one flag takes *n* + 5 line bytes and ceil(*n* / 16) beats, so at
11.556 line bytes per cycle it needs 11.556 x ceil(*n* / 16) / (*n* + 5) beats
per cycle:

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
(1 to 4 bytes) produce no beat and cost nothing. The record queue absorbs
short bursts, and the credit pauses the scheduler. A sustained burst makes the
members' lead grow until the group stops with an overrun and closes the open
frame with an error, so no byte is lost without a count.

The frame counts leave the packer as pulses, one word can add several counts
to one counter in one cycle, and ``reg_hub`` registers them once before its
adders because they arrive late in the cycle.

The octet count of release 1.1 is taken from the output port itself and not
from the packer, because a packet's bytes are only final once its last beat
has moved. ``octet_count`` registers each handshake first (the byte count of
the beat, 0 without a transfer, and whether it ended a packet with and
without ``m_axis_tuser``). The second stage adds the beat to a 16-bit packet
accumulator, which a last beat clears, and at a good end registers the
packet's total as a 16-bit increment, which is 0 in every other cycle. The
third stage adds the increment to the count. The increment is registered
before the count's adder, as in the frame counters of ``reg_hub``, so that
the accumulator's adder and the count's adder are not chained in one cycle.
``reg_hub`` reads the count at index 14 and decodes the clearing write, which
``octet_count`` applies like the other counters. The unit is instantiated as
``u_octet_count`` at the top, on ``core_clk`` and the hub's reset.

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
     - 8 entries, Gray write pointer synchronized into core_clk, an entry read
       only once the pointer shows it. The line side writes every cycle with
       no full check, because the core side reads at 4/3 of the line rate.
   * - FIFO start
     - core to line and back
     - a request level synchronized into line_clk and its echo synchronized
       back, which hold both pointers at 0 until both sides run
   * - register handshake
     - reg to core and back
     - request and acknowledge levels synchronized, address and data held
       stable while qualified
   * - interrupt
     - core to reg
     - ``ALARM & IRQ_ENABLE`` level synchronized
   * - resets
     - each to the others
     - through the FIFO start and the handshake levels, acting as a
       synchronous clear

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously. Each level
synchronizes every reset it uses in ``vcatrx_reset_sync``, which releases after
two flops. Only a domain's own reset clears its flops asynchronously. An
asynchronous clear from a foreign reset would hit live logic at an arbitrary
point of its own clock, which a synchronizer cannot make safe because it times
only the release.

The line FIFO follows both resets through its start handshake. After its own
reset the core side holds the request low for 16 cycles, so the line side sees
it fall even after a short reset, and clears its write pointer while the
synchronized request is low. A line reset clears the line side and its echo,
and the core side, seeing the echo fall, clears its read pointer and restarts
frame tracking. Both pointers therefore restart from 0 together, and neither
side reads stale entries (R3). The register handshake follows the same rule
in both directions (R4).

.. list-table::
   :header-rows: 1
   :widths: 14 70

   * - Reset alone
     - Effect
   * - line_rst_n
     - The capture registers and the FIFO write side reset at once. The FIFO
       read side stops, and all 16 members of every partition go to HUNT with
       their positions invalid. Members that were in LOCK set their LOM
       sticky bits. The partitions report not locked, so a running group stops
       and closes its open frame. Registers and counters keep their values,
       and a preset written until the FIFO runs again is stored but not
       applied. After the release the drop bus is ignored for a few line
       cycles and then until the first ``drop_c1`` (see Drop bus in the VCATRX
       interface), and the members reacquire lock (at least three H4s, and up
       to 19 frames until MFI2 and SQ are complete).
   * - core_rst_n
     - Every core_clk flop of both levels resets: registers and counters, the
       group (IDLE), staging control, the destuffer, the output
       (``m_axis_tvalid`` low) and the members (HUNT, sticky bits clear). The
       FIFO write side clears in line_clk through the start handshake, and the
       core side of the register handshake drops its access, which
       ``reg_port`` repeats after the reset.
   * - reg_rst_n
     - ``reg_port`` resets at once (``reg_ack`` and ``reg_irq`` low). The core
       side of the handshake drops its access synchronously. The core_clk
       registers keep their values, and the group keeps running.

Clock gating
~~~~~~~~~~~~

The library's flops have no enable, so register banks that load only now and
then sit behind a clock gate. Every gate is an instance of
``vcatrx_clock_gate`` (``sg13g2_slgcp_1``), and ``scan_mode`` drives its test
enable, so that every gated flop shifts in scan.

.. list-table::
   :header-rows: 1
   :widths: 20 10 50

   * - Level
     - Gates
     - Banks
   * - partition
     - 142
     - FIFO entries (8) and output, per member the H4 counters, multiframe
       fields, position, start and assembly words, staging and preset fields
       (7 x 16), write queue entries (16), status results (5)
   * - top
     - 16
     - destuffer queue entries (8) and stage registers, packer ring and
       record, record queue entries (4) and beat register

Scan
~~~~

The design has two modes, func and shift. In shift the tester drives all three
clock ports at 25 MHz in phase, ``scan_en`` and ``scan_mode`` are held at 1,
and the clocks are timed as one synchronous group. ``scan_mode`` bypasses the
reset synchronizers, so the reset pins reach the flops directly, and it enables
every clock gate.

Full scan replaces each flop with its scan twin (``sg13g2_sdfrbp_1`` or
``_2``) at the floorplan, so the outline counts their area. There are ten
chains: chains 2n and 2n + 1 in partition n, and chains 8 and 9 in the top. The
two chains of a level are of equal length within one flop (2,726 and 2,727 in
the first placed partition). Where a chain passes from one clock tree to
another (line_clk to core_clk in a partition, core_clk to reg_clk in the top),
it goes through a lockup latch (``sg13g2_dllrq_1``). The chains are stitched in
a serpentine order over bands of the die after global placement, and no chain
ends on the first stage of a synchronizer.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is the area of the placed standard cells and macros over the core
area, on the final database. The outline follows the synthesized netlist. The
floorplan adds the exact area of the scan flops to the cell area, allows 20%
more for the clock tree, repair and hold padding, adds the four macros and
divides by 52%. A rectangle 1.5 times as tall as wide then gives the width,
which is rounded up to the site grid (0.48 x 3.78 um) and is never less than
two macros and a corridor of 250 um. The core stops one row short of the
north and south edges, so the rails stay inside the outline.

The first placed netlist has 426,725 um2 of cells and 108,840 um2 of scan
increase. With the allowance and 560,731 um2 of SRAM the core needs
2,314,248 um2, which gives a width of 1,242.1 um. The outline is
1,242.24 x 1,863.54 um (2,588 sites, 491 rows and one row at each edge), and
the core of 1,242.24 x 1,855.98 um is filled to 52.2% with the allowance.
These are the figures of the first placed netlists, which were synthesized
at ``STAGE_DEPTH`` 2. The outline is recomputed from the netlist and fixed at
RTL freeze.

The four macros sit in the corners of the core, flush with the west and east
edges. Their pins are all on one long edge, which faces the central logic band.
Each macro has a halo of 10 um, narrowed to 4 um on its pin edge so that the
read data registers sit right at the pins.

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
     - (0, 3.78)
     - MX
     - north
   * - 1
     - 1
     - SE
     - (825.60, 3.78)
     - MX
     - north
   * - 2
     - 2
     - NW
     - (0, 1,523.30)
     - R0
     - south
   * - 3
     - 3
     - NE
     - (825.60, 1,523.30)
     - R0
     - south

The logic band between the pin-edge halos runs from 344.2 to 1,519.3 um,
1,175 um tall. Between the two macros of a pair a corridor of 1,242.24 - 2 x
416.64 = 408.96 um reaches the edge, 388.96 um wide inside the halos, and a
partial blockage holds the cells in each corridor to 50% density. The drop bus
enters through the south corridor, and every other signal leaves through the
north corridor, so no signal crosses a macro. The registers at the ports are
placed in the corridors.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50

   * - Edge
     - Pins
     - Placement
   * - south
     - 41
     - drop bus, within x = 426.64 to 815.60 um, on Metal2 and Metal4
   * - north
     - 342
     - clocks, resets, ``req_*``, ``rd_*``, ``stat_*``, ``cfg_*``, ``scan_*``,
       within x = 426.64 to 815.60 um, on Metal2 and Metal4, at least two
       tracks apart

Top
~~~

Four partitions and three channels of 20 um make the width, 4 x 1,242.24 +
3 x 20 = 5,028.96 um. The partitions abut the south edge, unmirrored (R0), with
``u_line0`` at the west edge and a pitch of 1,262.24 um. Above them lies the
strip for the top's own logic, and the die is made a whole number of rows tall
at a set ratio of height to width, with one row kept free at the north edge.
At a ratio of 0.5 the first placed netlists gave 5,028.96 x 2,517.48 um and a
strip 654 um tall. The router could not close the east-west wiring through
that strip, so the ratio is now 0.52, which gives 5,028.96 x 2,615.76 um with
the same partition and a strip of 752 um. The top's 464,824 um2 of cells and
113,251 um2 of scan increase fill 15.4% of it. These figures are fixed at RTL
freeze, with those of the partition.

.. list-table::
   :header-rows: 1
   :widths: 14 25 25

   * - Partition
     - Origin (um)
     - North corridor (um)
   * - 0
     - (0, 0)
     - 426.64 to 815.60
   * - 1
     - (1,262.24, 0)
     - 1,688.88 to 2,077.84
   * - 2
     - (2,524.48, 0)
     - 2,951.12 to 3,340.08
   * - 3
     - (3,786.72, 0)
     - 4,213.36 to 4,602.32

The scheduler, crossbar and destuffer sit at the centre of the strip, near
x = 2,500 um. From there a request runs 1.7 to 2.1 mm across to the north
corridor of partition 0 or 3, and under 1 mm to partitions 1 and 2.
The top routes no signal over a partition, because the partitions use Metal1
to Metal5, and the channels hold no rows.

The process monitor keep-out (250 x 250 um) stands against the partition row
at the east edge of ``u_line2``, from (3,516.72, 1,863.54) to
(3,766.72, 2,113.54) um. It holds no cells, no rows and no routing on Metal1
to Metal5. It lies 176.64 um east of partition 2's north corridor, and
partition 3's request and return buses pass north of it.

.. list-table::
   :header-rows: 1
   :widths: 10 55

   * - Edge
     - Pins
   * - north
     - AXI4-Stream (148 pins), ``core_clk`` and ``core_rst_n``, within the
       middle 800 um of the edge, on Metal2 and Metal4
   * - west
     - register port (84 pins), ``reg_clk``, ``reg_rst_n`` and scan (22
       pins), from 20 um above the partitions to 20 um below the north edge
   * - south
     - each drop bus exactly on the pins of its partition, and ``line_clk``
       and ``line_rst_n`` in the channel between partitions 1 and 2

The drop nets are left untouched by repair at the top, and the partition's
own input buffer is their first cell.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5 at both levels. VDD! and VDDARRAY! of the SRAMs
both join VDD.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 10 30

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Use
   * - partition
     - Metal1
     - 0.44
     - row
     -
     - rails on every row
   * - partition
     - Metal5
     - 2.0
     - 20.0
     - 5.0
     - straps over each macro, joining its Metal4 supply pins to TopMetal1
   * - partition
     - TopMetal1
     - 5.0
     - 75.6
     - 20.0
     - stripes over the full height, the partition's supply pins
   * - top
     - Metal1
     - 0.44
     - row
     -
     - rails in the strip
   * - top
     - TopMetal1
     - 3.5
     - 74.25
     - 61.49
     - stripes in the strip and the channels, stopping at the partitions
   * - top
     - TopMetal2
     - 5.0
     - 75.6
     - 20.0
     - stripes over the whole die, the top's supply pins, joined to the
       partitions' TopMetal1 pins

Each VDD and VSS pair of stripes has a spacing of 5.0 um on TopMetal1 of the
partition and TopMetal2, and 2.0 um on TopMetal1 of the top and Metal5. The
top's TopMetal1 pitch divides the partition pitch (1,262.24 / 17), so one pair
runs down every channel, 5.5 um from the partitions on each side. In the logic
band the Metal1 rails connect to TopMetal1 through via stacks, and Metal5 stays
free for signals.

The static IR drop limit of 36 mV (3% of 1.2 V) is split between the levels
because their drops add: 2.0% (24 mV) in the partition and 1.0% (12 mV) in the
top. The partition gets the larger share because its current flows through
thin Metal5 and Metal1, while the top's thick TopMetal2 feeds the partitions
from supply points over the whole die.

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

The partition's budgets follow from them. The partitions abut the south edge,
so each drop port of the top meets the drop pin of its partition directly, and
the partition's own input buffer is the port's buffer. The drop pin gets the
top's 5.1 ns plus 0.4 ns for that buffer and its wire. The top has no line_clk
register, so its drop budget counts from the edge at its line_clk pin, and the
top's tree reaches each partition's line_clk pin up to 0.9 ns later at the fast
corner. The earliest drop input of the partition is therefore set 0.9 ns before
the edge at its own clock pin, and the partition pads its drop inputs by the
insertion delay of its own tree plus that 0.9 ns. The core_clk pins join registers of the
two levels. The top keeps 4.5 ns of each cycle for its side of such a path:
about 0.5 ns from clock to output, 1.0 ns for up to 2 mm of buffered wire at
the slow corner, 1.0 ns for the fan-out to four partitions and the skew between
the levels, and 2.0 ns for detours around the keep-out. That leaves the
partition 9.645 - 0.29 - 4.5 = 4.86 ns for a register at its north edge. In
shift every partition port has the tester's 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 35 10 15 15

   * - Partition ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``drop_*``
     - func
     - 5.5 (earliest -0.9 from the clock pin)
     -
   * - ``req_*``, ``cfg_*`` in, ``rd_*``, ``stat_*``, ``cfg_*`` out
     - func
     - 4.5
     - 4.5
   * - every port
     - shift
     - 10.0
     - 10.0

Resets and crossings are not false paths. Each is bounded by
``set_max_delay -ignore_clock_latency`` to 9.6 ns, just under one core_clk
period, with the hold check removed. That keeps the Gray pointer bits within
one capture edge of each other and the qualified words ahead of the level that
qualifies them, and it keeps a reset's release within one cycle of every
synchronizer clock. The top's clock tree is balanced against the partitions'
insertion delay from their timing views, because the partitions' port
registers and the top's registers meet on the paths above.

Each synchronized reset is distributed by a buffer tree that the flow builds
after global placement (``flow/line/reset_tree.tcl``). The reset pins are
grouped by recursive bisection into clusters of at most 8, the kit's fanout
limit, with one buffer at the centre of each cluster, level by level up to one
root buffer behind the synchronizer's bypass multiplexer. The tree is kept
from later repair, which may add delay only on the net ahead of the root. The
partition's core reset reaches its 4,207 pins through 5 levels, and the top's
through 4. Flops without a reset have their reset pins on tie cells of at most
8 pins each. ``make reset-tree`` checks the routed levels for a chain behind
any branch.

The SRAM inputs need 0.34 ns (A_ADDR) and 0.36 ns (A_DIN) of hold at the fast
corner, plus 50 ps of uncertainty, against 0.13 to 0.17 ns of clock-to-output,
so each timed input needs about 0.25 ns of delay (R9). Hold repair of the
partition therefore uses an uncertainty of 0.15 ns at the SRAM inputs. The
timed inputs are A_ADDR (10), A_DIN (32), A_MEN, A_WEN and A_REN, 45 per macro
and 180 per partition. A_BM, A_DLY and the BIST inputs are constant and have no
path.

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
of each run. Every run checks the first packet after each alignment, and the
counters are compared with the delivered frames once the output is idle. The
protocol models of alignment and of the request pipeline, and what they leave
out, are described in Protocol models. The runs are named with
``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 15 60

   * - Run
     - Content
   * - workload
     - all 64 members at line rate with 48 us of differential delay and random
       packets, positions wrapping through the modulus, the four members of
       one macro on consecutive SQs, presets of a fast member in RUN and in
       the ALIGN wait that follows, and a short stall of ``m_axis_tready``. A
       backlogged window prints ``FIGURE destuffer_bytes_per_cycle``, which
       must be 12, and the run gives the activity for power. The figure is
       the group bytes between two frame ends whose closing flags share a
       lane of the 12-byte word, divided by the core cycles between them, for
       the slowest such pair at least half the window apart
   * - caught_up
     - the read side caught up with the slowest member and ``m_axis_tready``
       low one cycle in ten, a ``reg_rst_n`` during a register write, a stall
       long enough for an overrun stop and realignment with no packet
       replayed, and a ``line_rst_n`` in mid-traffic with a preset written
       right after it, members that reacquire from H4 alone, wrong presets
       (one member in each lane of one partition and one more), each of
       which raises LOM and reads unlocked in HUNT, a member without a
       complete MFI2, and in one frame at MFI2 0x50 a wrong MFI1 under the
       right H4[7:4], the right H4 and a wrong MFI1 again on every member
       locked since the line reset and on two just preset (no LOM)
   * - core_reset
     - ``core_rst_n`` during a register write (the write acts after the
       reset), a second core reset while the restarted group delivers with a
       read of ``OCTETS_GOOD`` in the first cycle after it (release 1.1), and
       ``MEMBER_STATUS`` of all 64 members once the group delivers again,
       then core resets every 2 ns from before ``reg_req`` to after
       ``reg_ack`` across reads of ``ID`` and ``MAX_FRAME`` and writes of
       ``MAX_FRAME`` (acknowledged once, acting after the reset or, in the
       window before ``reg_ack``, before it, never a value not held)
   * - lom_sq
     - one member falls silent in the middle of a packet (overrun stop, then
       loss of multiframe), relocks with another member's SQ, then an SQ of
       70, then both SQs set right; SQ swaps in pairs by the H4 while the
       group loads and while it runs (no stop, old lane order kept), an SQ
       out of range by the H4 in RUN, and a loss of multiframe while the
       group loads
   * - delay
     - a lead 6 bytes under ``LEAD_LIMIT`` (the group stays out of RUN with
       the delay alarm and no stop), 56 us of delay (delay alarm), and one
       member seven frames late (delay alarm, no frame delivered)
   * - hdlc
     - dense escapes across word and member boundaries, FCS errors, aborts,
       runts, empty frames and oversize frames at ``MAX_FRAME`` 200, then
       back-to-back short frames at line rate, then groups of five frames of
       one or two data bytes, the middle three aborted, among frames of 100
       and 150 bytes (one destuffer word holds two or three whole frames, and
       at least 60 aborted frames must be delivered), then ``MAX_FRAME`` 2 with
       frames of 5 to 10 bytes that are delivered or cut inside one word.
       From release 1.1, ``OCTETS_GOOD`` is read after the frames in error
       and the stalls inside packets, cleared and read back repeatedly among
       the short frames, and read once the output is idle
   * - reset_edges
     - a ``line_rst_n`` two line cycles after partition 2's ``drop_c1``,
       released two cycles before partition 1's, with both partitions'
       members preset after it. Neither ``drop_c1`` may start a frame, so
       every preset member must still read unlocked after its next H4

From release 1.1 the testbench also keeps its own count of the good bytes
handed over at the port in every core cycle, and compares each read of
``OCTETS_GOOD`` with it, delayed as Good octet count in the interface
description gives. The port only shows that ``reg_hub`` performs an access
between the rise of ``reg_req`` and the rise of ``reg_ack``. A read in traffic
must therefore give the count for some access cycle inside its window,
measured from the last clearing write at some cycle inside that write's window
or from the last core reset. A read with the output idle must equal the good
bytes of the scoreboard exactly. These checks use the ports alone and run on
the netlists as well.

A clearing write that drops the increment of its own cycle reads at the port
like a correct write one cycle later. The hdlc run is therefore also run on the
RTL with ``tb/vcatrx_tb_hub_probe.sv``, which binds a probe into ``reg_hub``
that gives the exact cycle of every access to ``OCTETS_GOOD``. With the probe
each access window is that one cycle, and at least one of the clearing writes
in traffic must meet an increment and keep it. The file is not part of the
testbench that the sign-off runs, and without it the hdlc run states that the
clearing writes were checked from the port only.

The rate check runs the workload at ``STAGE_DEPTH`` 1, 2 and 3, with
``VCATRX_STAGE_DEPTH`` defined to each value, and holds each to 12 bytes per
core cycle.

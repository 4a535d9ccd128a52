VCATRX interface
================

VCATRX receives four STM-16 drop buses of 16 VC-4 members each, rebuilds one
VC-4-64v virtual concatenation group and delivers the POS packets it carries on
a 128-bit AXI4-Stream. The top level ``vcatrx`` holds four instances
``u_line0`` to ``u_line3`` of the hardened partition ``vcatrx_line``, one for
each drop bus. This chapter defines what is seen at the ports of both levels
and in the registers. The units behind them are described in the VCATRX
specification.

Conventions
-----------

Signals are active high unless the name ends in ``_n``. Cycle *t* of a clock is
the time between its rising edges *t* and *t* + 1. A signal is at the pins in
cycle *t* when the rising edge that ends cycle *t* samples it. "N cycles after"
always counts cycles of the clock named for the port. Every output of both
levels comes from a register and every input goes into a register first, except
clocks, resets and ``scan_out``. Bit 7 of a byte is its most significant bit,
which ITU-T G.707 calls bit 1.

Top-level ports
---------------

Drop buses
~~~~~~~~~~

Each drop bus N (0 to 3) enters on the south edge inside the span of partition
N and goes straight to ``u_lineN``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 9 40

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``dropN_data``
     - 32
     - in
     - line_clk
     - four bytes, lane *j* in bits [8j+7:8j]
   * - ``dropN_spe``
     - 4
     - in
     - line_clk
     - bit *j* set when the byte of lane *j* belongs to a VC-4 (path overhead
       or payload)
   * - ``dropN_j1``
     - 4
     - in
     - line_clk
     - bit *j* set when the byte of lane *j* is the J1 byte of its VC-4
   * - ``dropN_c1``
     - 1
     - in
     - line_clk
     - this cycle is phase 0 of the STM-16 frame

Output stream
~~~~~~~~~~~~~

The stream leaves at the centre of the north edge toward the MAC.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 9 40

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``m_axis_tdata``
     - 128
     - out
     - core_clk
     - sixteen bytes, the first byte of the beat in bits [7:0]
   * - ``m_axis_tkeep``
     - 16
     - out
     - core_clk
     - bit *i* set when byte *i* of the beat is valid
   * - ``m_axis_tlast``
     - 1
     - out
     - core_clk
     - last beat of a packet
   * - ``m_axis_tuser``
     - 1
     - out
     - core_clk
     - packet in error, meaningful on the last beat and 0 on every other beat
   * - ``m_axis_tvalid``
     - 1
     - out
     - core_clk
     - a beat is offered
   * - ``m_axis_tready``
     - 1
     - in
     - core_clk
     - the receiver takes the beat

Register interface
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 9 40

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``reg_req``
     - 1
     - in
     - reg_clk
     - access request, a level held until ``reg_ack`` is seen high
   * - ``reg_we``
     - 1
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - reg_clk
     - byte address, bits [1:0] are ignored
   * - ``reg_wdata``
     - 32
     - in
     - reg_clk
     - write data
   * - ``reg_ack``
     - 1
     - out
     - reg_clk
     - access done, a level held until ``reg_req`` is seen low
   * - ``reg_rdata``
     - 32
     - out
     - reg_clk
     - read data, valid and stable while ``reg_ack`` is high (0 for a write)
   * - ``reg_irq``
     - 1
     - out
     - reg_clk
     - interrupt level, OR of ``ALARM & IRQ_ENABLE``

All register port pins are on the west edge.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 14 40

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - north
     - 103.68 MHz, both levels
   * - ``core_rst_n``
     - 1
     - in
     - north
     - reset of the core_clk domain
   * - ``line_clk``
     - 1
     - in
     - south, centre channel
     - 77.76 MHz, partitions only
   * - ``line_rst_n``
     - 1
     - in
     - south, centre channel
     - reset of the line_clk domain
   * - ``reg_clk``
     - 1
     - in
     - west
     - 50 MHz, top only
   * - ``reg_rst_n``
     - 1
     - in
     - west
     - reset of the reg_clk domain
   * - ``scan_en``
     - 1
     - in
     - west
     - shift enable of every scan flop
   * - ``scan_mode``
     - 1
     - in
     - west
     - test mode: bypasses the reset synchronizers and enables the clock gates
   * - ``scan_in``
     - 10
     - in
     - west
     - chain inputs, chains 2n and 2n+1 in partition n, chains 8 and 9 in the
       top
   * - ``scan_out``
     - 10
     - out
     - west
     - chain outputs, numbered as ``scan_in``

The three clocks are asynchronous to each other. The resets are asynchronous
to every clock when asserted. In functional mode ``scan_en`` and ``scan_mode``
are held at 0. In shift mode both are held at 1 and all three clocks run at
25 MHz in phase. In the RTL ``scan_out`` is tied low, and the chains are
stitched after placement.

Partition ports
---------------

The drop bus enters on the south edge of the partition and every other pin is
on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 9 40

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``drop_data``
     - 32
     - in
     - line_clk
     - as ``dropN_data`` (south)
   * - ``drop_spe``
     - 4
     - in
     - line_clk
     - as ``dropN_spe`` (south)
   * - ``drop_j1``
     - 4
     - in
     - line_clk
     - as ``dropN_j1`` (south)
   * - ``drop_c1``
     - 1
     - in
     - line_clk
     - as ``dropN_c1`` (south)
   * - ``core_clk``, ``line_clk``
     - 1
     - in
     -
     - clocks
   * - ``core_rst_n``, ``line_rst_n``
     - 1
     - in
     -
     - resets of the two domains
   * - ``req_valid``
     - 1
     - in
     - core_clk
     - read request, only with ``req_cmd`` = RUN
   * - ``req_cmd``
     - 2
     - in
     - core_clk
     - group command, held every cycle: 0 IDLE, 1 ALIGN, 2 LOAD, 3 RUN
   * - ``req_column``
     - 24
     - in
     - core_clk
     - member byte position of the first byte of a request, held between
       requests, and the reference position in ALIGN and LOAD
   * - ``req_sq``
     - 6
     - in
     - core_clk
     - SQ of the first byte of a request
   * - ``rd_valid``
     - 1
     - out
     - core_clk
     - byte return of a request
   * - ``rd_data``
     - 96
     - out
     - core_clk
     - twelve bytes, lane *k* in bits [8k+7:8k]
   * - ``rd_mask``
     - 12
     - out
     - core_clk
     - bit *k* set when lane *k* holds a byte of this partition
   * - ``stat_locked``
     - 1
     - out
     - core_clk
     - all 16 members in LOCK
   * - ``stat_sq_map``
     - 64
     - out
     - core_clk
     - bit *s* set when a locked member has SQ *s*
   * - ``stat_sq_fault``
     - 1
     - out
     - core_clk
     - two locked members share an SQ, or a locked member has an SQ of 64 or
       more
   * - ``stat_ref_word``
     - 22
     - out
     - core_clk
     - commit word of member 0 (absolute word index)
   * - ``stat_commit_min``
     - 11
     - out
     - core_clk
     - smallest commit word relative to ``req_column``, signed words
   * - ``stat_start_max``
     - 11
     - out
     - core_clk
     - largest start word relative to ``req_column``, signed words
   * - ``stat_over``
     - 1
     - out
     - core_clk
     - a member leads by ``LEAD_LIMIT`` bytes or more, or is out of window
   * - ``stat_ready``
     - 1
     - out
     - core_clk
     - LOAD complete
   * - ``stat_alarm``
     - 1
     - out
     - core_clk
     - OR of the 16 LOM sticky bits
   * - ``cfg_valid``
     - 1
     - in
     - core_clk
     - register access, one cycle
   * - ``cfg_write``
     - 1
     - in
     - core_clk
     - 1 for a write
   * - ``cfg_addr``
     - 10
     - in
     - core_clk
     - byte offset in the partition (``reg_addr[9:0]``)
   * - ``cfg_wdata``
     - 32
     - in
     - core_clk
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - core_clk
     - access done, one cycle
   * - ``cfg_rdata``
     - 32
     - out
     - core_clk
     - read data with ``cfg_ack`` (0 for a write)
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     -
     - as at the top
   * - ``scan_in``
     - 2
     - in
     -
     - chains 2n and 2n+1 of the chip, from ``scan_in[2n+1:2n]`` of the top
   * - ``scan_out``
     - 2
     - out
     -
     - to ``scan_out[2n+1:2n]`` of the top

Drop bus
--------

Lanes, phases and members
~~~~~~~~~~~~~~~~~~~~~~~~~

The drop bus carries the byte-interleaved STM-16 frame, four bytes in every
line_clk cycle. The cycle with ``drop_c1`` = 1 is phase 0, and the phase then
counts 0, 1, 2, 3, 0 and so on. Every ``drop_c1`` sets the phase to 0 again,
whatever it was. The byte of lane *j* in phase *p* belongs to member
4p + j of the partition, and member *m* of partition *n* is member
16n + m of the group. Bytes with ``drop_spe`` = 0 (transport overhead and
positive stuffing opportunities) are ignored, and ``drop_j1`` counts only
together with ``drop_spe``.

After a reset of either clock domain every byte is ignored, ``drop_c1``
included, until the line FIFO runs again, and then until the first
``drop_c1``. After ``line_rst_n`` is released, the bytes of the first three
line_clk cycles are ignored (four when the release falls close to a clock
edge), and those of the next cycle are the first taken. After ``core_rst_n``
is released, bytes are taken again about 18 core_clk cycles plus two line_clk
cycles later.

An STM-16 frame has 38,880 bytes, so ``drop_c1`` is expected every 9,720
cycles, and each member owns 2,430 byte slots in a frame.

VC-4 byte numbering
~~~~~~~~~~~~~~~~~~~

Each member counts the bytes of its VC-4 (9 rows of 261 bytes) from its J1 byte,
which is byte *k* = 0. A new J1 sets *k* to 0 at any point. Byte *k* is path
overhead when *k* mod 261 = 0:

.. list-table::
   :header-rows: 1

   * - *k*
     - 0
     - 261
     - 522
     - 783
     - 1044
     - 1305
     - 1566
     - 1827
     - 2088
   * - byte
     - J1
     - B3
     - C2
     - G1
     - F2
     - H4
     - F3
     - K3
     - N1

The other 2,340 bytes are payload, and payload byte *k* has the index
*i* = *k* - floor(*k* / 261) - 1, from 0 to 2,339. A member whose count passes
*k* = 2,348 without a new J1 takes no further byte until the next J1.

H4 and the multiframe indicator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

MFI1 is H4[3:0] and counts the frames of the 16-frame multiframe. H4[7:4] carries
a nibble that depends on MFI1:

.. list-table::
   :header-rows: 1

   * - MFI1
     - H4[7:4]
   * - 0
     - MFI2[7:4]
   * - 1
     - MFI2[3:0]
   * - 14
     - SQ[7:4]
   * - 15
     - SQ[3:0]
   * - other
     - not used

The multiframe indicator MFI = {MFI2, MFI1} has 12 bits, rises by 1 every frame
and wraps from 4,095 to 0. Each member keeps H4[7:4] of its last H4, so a
received MFI2 or SQ is the nibble of the previous H4 followed by the nibble of
this one.

Multiframe lock
~~~~~~~~~~~~~~~

Every member has two states, HUNT and LOCK.

In HUNT, a member takes MFI2 at an H4 with MFI1 = 1 when its previous H4 had
MFI1 = 0, and SQ at an H4 with MFI1 = 15 when its previous H4 had MFI1 = 14.
It enters LOCK at an H4 when its last three H4s carried consecutive MFI1 values
(15 followed by 0 counts as consecutive) and it has taken a complete MFI2 and a
complete SQ since it entered HUNT. The expected MFI is then the full MFI of
that frame.

In LOCK, every H4 raises the expected MFI by 1. The H4 mismatches when its MFI1
differs from the expected MFI1, or when the expected MFI1 is 1 and the received
MFI2 differs from the expected MFI2. A matching H4 clears the mismatch count.
At an H4 with MFI1 = 15 whose previous H4 had MFI1 = 14, the received SQ
replaces the member's SQ.

A member leaves LOCK for HUNT after three consecutive mismatching H4s, in the
4,860th consecutive byte slot without an H4 (two frames, counted in its phases
with or without ``drop_spe``), or at a line reset. Leaving LOCK for any of these
reasons sets the member's LOM sticky bit (``MEMBER_ALARM[0]``). A core reset
puts every member in HUNT and clears the sticky bits.

A preset (``PRESET`` written with bit 31 set) puts the member in LOCK at once,
with the expected MFI one less than the written MFI (modulo 4,096) and the SQ
as written, and restarts its H4 timeout and mismatch count. The next H4 is
then expected to carry the written MFI. The preset does not set the LOM
sticky bit. Until that H4 the member has no write position, so it is reported
as not locked (``MEMBER_STATUS[0]``, ``stat_locked``) and is left out of every
other status output. It is reported as locked from that H4 on. A preset ends
an SQ pair, so the H4 with MFI1 = 15 right after it does not replace the
preset SQ.

Stream position
~~~~~~~~~~~~~~~

Payload byte *i* of the frame with multiframe indicator MFI has the stream
position *P* = MFI x 2,340 + *i*. Positions are 24-bit values modulo
``POSITION_MODULUS`` = 9,584,640 (4,096 frames of 2,340 bytes). The word index
of a position is *P*\ [23:2], modulo 2,396,160 words.

A member starts writing at the H4 that enters LOCK, or at the first H4 after a
preset. That H4 sets the write position to MFI x 2,340 + 1,300 (the index of
the payload byte after H4) with the expected MFI of that frame, and the
position then rises by 1 with each payload byte. The start word is
ceil(*P* / 4) of that first position. Bytes before the start word are not
written, and the member writes only whole words. The commit word is the last
word whose SRAM write is done, and is the start word minus 1 until the first
write. Positions, start word and commit word are meaningful only while the
member is reported as locked.

Relative values
~~~~~~~~~~~~~~~

A relative value *d* = *a* - *b* of two positions is reduced into
[-4,792,320, 4,792,320), half the modulus on either side. It is in window when
-4,096 <= *d* < 4,096 bytes. For word indices the same rule applies with the
modulus 2,396,160 and the window -1,024 <= *d* < 1,024 words.

AXI4-Stream output
------------------

Beats
~~~~~

Each packet starts in a new beat, with its first byte in bits [7:0]. Every beat
holds at least one byte. ``m_axis_tkeep`` is all ones on every beat except the
last beat of a packet, where it is contiguous from bit 0. ``m_axis_tuser`` is 0
on every beat but the last, and 1 on the last beat of a packet in error.

The port follows AXI4-Stream: a beat moves at a rising edge with
``m_axis_tvalid`` and ``m_axis_tready`` both high, ``m_axis_tvalid`` never
waits for ``m_axis_tready``, and once ``m_axis_tvalid`` is high the beat and its
sideband are held until the beat moves. ``m_axis_tready`` can stay low for any
time. A long stall ends in an overrun stop of the group and never in a silent
loss of bytes (see Frames below).

While ``core_rst_n`` is asserted ``m_axis_tvalid`` is low and
``m_axis_tready`` is ignored. A packet that was open when the reset came is not
closed, and the first beat after the reset starts a new packet.

Frames
~~~~~~

The group's byte stream carries HDLC-framed POS packets with octet stuffing
(RFC 1662). A frame is the destuffed bytes between two flags (0x7E). The escape
0x7D makes the next byte that byte XOR 0x20, except that 0x7D followed by 0x7E
is an abort, whose 0x7E also acts as a flag. Escape and frame state carry
across word and member boundaries.

.. list-table::
   :header-rows: 1
   :widths: 30 40 20

   * - Frame (destuffed length *L*)
     - Output
     - Counter
   * - *L* = 0 (two flags in a row)
     - nothing
     - none
   * - *L* = 1 to 4 (runt)
     - nothing
     - ``FRAMES_RUNT``
   * - *L* >= 5, good FCS, *L* <= ``MAX_FRAME`` + 4
     - the first *L* - 4 bytes, ``tuser`` = 0
     - ``FRAMES_GOOD``
   * - *L* >= 5, bad FCS, *L* <= ``MAX_FRAME`` + 4
     - the first *L* - 4 bytes, ``tuser`` = 1
     - ``FRAMES_FCS_ERROR``
   * - *L* > ``MAX_FRAME`` + 4 (oversize)
     - its bytes up to the end of the destuffer word in which its length
       passes ``MAX_FRAME`` + 4, which is ``MAX_FRAME`` + 5 to
       ``MAX_FRAME`` + 16 bytes, or all *L* bytes when the frame ends in
       that word, ``tuser`` = 1, the rest up to the next flag discarded
     - ``FRAMES_OVERSIZE``, also when an abort ends it
   * - abort inside a frame that holds or has delivered a byte
     - every byte it holds, ``tuser`` = 1
     - ``FRAMES_ABORTED``
   * - group stop inside a frame that holds or has delivered a byte
     - every byte it holds, ``tuser`` = 1
     - ``GROUP_STOPS`` only
   * - abort or stop before any byte
     - nothing
     - none
   * - bytes before the first flag after the group starts
     - nothing
     - none

The FCS is the 32-bit FCS of RFC 1662. The CRC over the data and the received
FCS must leave the residue 0xDEBB20E3 (reflected, initial value 0xFFFFFFFF),
otherwise the FCS is bad. A frame within the limit that ends with a flag never
delivers its last four bytes, which are its FCS. There is no minimum length besides the
runt rule, so a frame with one data byte and an FCS is delivered.

Every delivered packet is a prefix of its frame's destuffed bytes. A frame
ended by an abort or a group stop delivers every byte the receiver holds for
it, so its packet can include bytes of the FCS. How many bytes a stop
delivers depends on how far the frame had passed through the pipeline, which
the testbench must accept for the frame open at a stop. The latency from the
group stream to the port is not specified (the specification gives the present
value).

Each frame is counted once, in at most one counter. A counter rises 2 to 3
core_clk cycles after the destuffer word that ends its frame reaches the
packer, which can be before the last beat leaves the port, so the counters
agree with the output once the output is idle. One word can end several frames
and add several counts to one counter in the same cycle.

Sustained back-to-back frames of 1 to 6 data bytes, or of 17 or 18, need more
than one output beat per cycle at the line rate (the specification derives
this). The output queue takes the extra beats and the scheduler pauses, so the
members' lead grows until the group stops with an overrun (``ALARM[3]``). The
open frame then ends with ``tuser`` = 1. No byte is dropped without an error or
a count.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake in reg_clk:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds all four stable until it sees ``reg_ack`` high.
2. The register port passes the access to the core_clk side once that side is
   out of reset and idle. When the access is done, ``reg_ack`` rises with
   ``reg_rdata`` (read data for a read, 0 for a write).
3. The master drops ``reg_req``. ``reg_rdata`` stays valid while ``reg_ack`` is
   high.
4. ``reg_ack`` falls. A new access may start in the cycle after the master sees
   ``reg_ack`` low.

Outside resets, ``reg_ack`` rises at most 16 reg_clk cycles after ``reg_req``
and falls at most 8 reg_clk cycles after ``reg_req`` falls. Every access is
acknowledged exactly once. Dropping ``reg_req`` before ``reg_ack`` is a
protocol error, and its outcome is not specified. A write acts at the moment
the core_clk side performs it, before ``reg_ack`` rises, and a read returns the
value at that moment.

Resets and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the handshake is cleared asynchronously only by its own reset. The
other domain's reset reaches it through a two-flop synchronizer and clears it
synchronously. The register port raises no request into core_clk while the
core_clk side is in reset or still busy with an earlier access.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - Event
     - Outcome at the port
   * - ``core_rst_n`` asserted during an access
     - The core_clk side abandons the access. The register port keeps
       ``reg_ack`` low and repeats the access once the core_clk side is out of
       reset, so the access acts after the reset (a write takes effect, a read
       returns a value after reset). It is acknowledged once. A core reset
       less than 3 reg_clk cycles before ``reg_ack`` rises, which the
       synchronizer cannot yet show, may instead find the access performed:
       a read then returns the value from before the reset, and the reset
       clears what a write wrote.
   * - ``core_rst_n`` asserted after ``reg_ack`` has risen
     - The access is done and is not repeated. The handshake ends as usual,
       and the reset clears what a write wrote.
   * - access started while ``core_rst_n`` is asserted
     - The access waits and is performed after the core_clk side leaves reset.
       The 16-cycle bound counts from then.
   * - ``reg_rst_n`` asserted during an access
     - ``reg_ack``, ``reg_rdata`` and ``reg_irq`` go low at once. Both sides
       drop the access, which is never acknowledged. A write of that access
       may or may not have taken effect.
   * - access started in the first cycle after ``reg_rst_n`` is released
     - Performed and acknowledged once, after the core_clk side has dropped any
       access that the reset interrupted. No acknowledge of an older access is
       ever taken for it.
   * - ``line_rst_n`` asserted
     - No effect on the handshake. Partition registers stay accessible.

Interrupt
~~~~~~~~~

``reg_irq`` is the OR of ``ALARM & IRQ_ENABLE``, taken from core_clk through a
two-flop synchronizer into a register. It follows a change of either register
within 4 reg_clk cycles.

Register map
------------

Addresses are byte addresses of 32-bit registers, and ``reg_addr[1:0]`` is
ignored. A read of an unmapped address returns 0, and a write to it does
nothing. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Access
     - Meaning
   * - RO
     - read only, writes ignored
   * - RW
     - read and write
   * - RW1C
     - read, writing 1 clears a bit, writing 0 leaves it
   * - RC
     - read a 32-bit count that wraps, any write clears it to 0 (the data are
       ignored)

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5643_0002
     - release 1.1 (release 1.0 reads 0x5643_0001)
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] enable
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - [1:0] group state (0 IDLE, 1 ALIGN, 2 LOAD, 3 RUN), [4] all members
       locked, [5] SQ map ok, [11:8] ``STAGE_DEPTH``
   * - 0x000C
     - ``ALARM``
     - RW1C
     - 0
     - [0] LOM (RO), [1] SQ fault, [2] delay, [3] overrun, [4] stop
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enables of the ``ALARM`` bits
   * - 0x0014
     - ``MAX_FRAME``
     - RW
     - 1600
     - [15:0] longest packet delivered without error, in bytes, without the
       FCS
   * - 0x0020
     - ``FRAMES_GOOD``
     - RC
     - 0
     - [31:0]
   * - 0x0024
     - ``FRAMES_FCS_ERROR``
     - RC
     - 0
     - [31:0]
   * - 0x0028
     - ``FRAMES_ABORTED``
     - RC
     - 0
     - [31:0]
   * - 0x002C
     - ``FRAMES_RUNT``
     - RC
     - 0
     - [31:0]
   * - 0x0030
     - ``FRAMES_OVERSIZE``
     - RC
     - 0
     - [31:0]
   * - 0x0034
     - ``GROUP_STOPS``
     - RC
     - 0
     - [31:0]
   * - 0x0038
     - ``OCTETS_GOOD``
     - RC
     - 0
     - [31:0] bytes of good packets, release 1.1 (unmapped in release 1.0,
       where it reads 0)
   * - 0x1000 + 0x400 n
     - partition n
     -
     -
     - partition n (0 to 3) up to 0x13FF + 0x400 n, at offset
       ``reg_addr[9:0]``

``STATUS[5]`` is 1 when no partition reports ``stat_sq_fault``, no SQ bit is
set in the maps of two partitions, and the OR of the four ``stat_sq_map`` is
all ones. The ``ALARM`` bits are set as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 70

   * - Bit
     - Set when
   * - 0
     - Read only. It is the OR of the four partitions' ``stat_alarm`` and is
       cleared through ``MEMBER_ALARM`` in the partitions.
   * - 1
     - in a cycle in which all four partitions report ``stat_locked`` and
       ``STATUS[5]`` is 0
   * - 2
     - some partition reports ``stat_over`` at the end of the second
       alignment step, while the group waits for the commit rule, or in LOAD
   * - 3
     - the group stops in RUN because of ``stat_over``
   * - 4
     - the group stops, that is, returns to IDLE from ALIGN, LOAD or RUN

Every stop also increments ``GROUP_STOPS``. A delay found before RUN returns
the group to the first alignment step and is not a stop.

Good octet count
~~~~~~~~~~~~~~~~

``OCTETS_GOOD`` counts the data bytes of the packets that ``FRAMES_GOOD``
counts, without their FCS, as the output hands them over. A beat is handed
over in a cycle with ``m_axis_tvalid`` and ``m_axis_tready`` both high, and it
carries as many bytes as ``m_axis_tkeep`` has bits set. The bytes of a packet
are added when its last beat (``m_axis_tlast`` = 1) is handed over with
``m_axis_tuser`` = 0. A packet that ends with ``m_axis_tuser`` = 1 adds
nothing, whether it ends by an FCS error, an abort, an oversize cut or a group
stop, and neither does a packet cut by a core reset.

The count is pipelined behind the port. A packet whose last beat is handed over
in core_clk cycle *t* is included in every read performed in cycle *t* + 3 or
later. A clearing write and an increment in the same cycle behave as in the
frame counters, where the count takes that cycle's increment and not 0. The
packet's bytes are the increment of cycle *t* + 2, so a clearing write
performed in that cycle leaves exactly those bytes, and a later write clears
them. ``core_rst_n`` clears the count.

Partition registers
~~~~~~~~~~~~~~~~~~~

Member *m* (0 to 15) of the partition has four registers at offset 0x10 x *m*.

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 8 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x10m + 0x0
     - ``MEMBER_STATUS``
     - RO
     - 0
     - [0] locked, [15:4] expected MFI, [23:16] SQ
   * - 0x10m + 0x4
     - ``MEMBER_ALARM``
     - RW1C
     - 0
     - [0] LOM sticky
   * - 0x10m + 0x8
     - ``PRESET``
     - RW
     - 0
     - [11:0] MFI, [19:12] SQ, [31] apply (write only, reads 0)
   * - 0x10m + 0xC
     - ``POSITION``
     - RO
     - 0
     - [23:0] write position (the next payload byte)
   * - 0x100
     - ``LINE_ALARM``
     - RO
     - 0
     - [15:0] the LOM sticky bits of members 0 to 15

Writing ``PRESET`` with bit 31 set stores the fields and applies the preset at
once. Writing it with bit 31 clear only stores the fields. In HUNT the expected
MFI, SQ and position fields hold no meaningful value.

Partition buses
---------------

Request and byte return
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler broadcasts every request to all four partitions. Request *r* of
a run covers group bytes 12r to 12r + 11, and group byte *b* is column
floor(*b* / 64) of the member whose SQ is *b* mod 64. The scheduler sends
``req_sq`` = 12r mod 64 and ``req_column`` = the start column + floor(12r / 64),
modulo ``POSITION_MODULUS``. Lane *k* of the request (0 to 11) then has

* SQ\ :sub:`k` = (``req_sq`` + *k*) mod 64, and
* column\ :sub:`k` = ``req_column`` + 1 when ``req_sq`` + *k* >= 64, else
  ``req_column``.

For every lane whose SQ\ :sub:`k` is the SQ of one of its served members, a
partition returns that member's byte at column\ :sub:`k` in lane *k* of
``rd_data`` and sets ``rd_mask[k]``. It returns 0 with the mask bit clear in
every other lane. An SQ appears at most once in a request, so a member is read
at most once. When the group runs, exactly one partition sets each mask bit.

Outside LOAD and RUN the served members are the members in LOCK whose SQ is
below 64, a preset member included from the preset on. From the first cycle
in which the partition's request register holds LOAD until it holds IDLE or
ALIGN, the partition keeps the served members and their SQs
as they were. A member that leaves LOCK or takes a new SQ in that time keeps
its lanes, so every lane of a request issued before the scheduler stops still
has exactly one owner.

``rd_valid`` is at the partition pins exactly 2 core_clk cycles after
``req_valid``, through one input register and one output register, and
``rd_data`` and ``rd_mask`` are meaningful only with it. ``req_valid`` is 1 only
while ``req_cmd`` is RUN.

Group commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 70

   * - ``req_cmd``
     - Partition behaviour
   * - IDLE
     - Pending refills are dropped, and staging is not read. The write side
       goes on.
   * - ALIGN
     - Nothing is loaded. The status outputs are computed against
       ``req_column``.
   * - LOAD
     - Every member loads the words ``req_column`` / 4 to ``req_column`` / 4 +
       ``STAGE_DEPTH`` - 1 into its staging, one word per macro and cycle for
       4 x ``STAGE_DEPTH`` cycles, ahead of every write. ``stat_ready`` rises
       once every slot is loaded and stays high until ``req_cmd`` changes.
   * - RUN
     - Requests are served from staging.

``req_column`` is a multiple of 4 in ALIGN and LOAD. The scheduler enters LOAD
only after every member has committed word ``req_column`` / 4 +
``STAGE_DEPTH``, and issues a request only when ``stat_commit_min`` >=
``STAGE_DEPTH`` + 1 relative to the broadcast column, so a partition is never
asked for a byte that its SRAM does not hold.

Status
~~~~~~

Every status output is registered. Its definition follows, and its timing is
given after it.

.. list-table::
   :header-rows: 1
   :widths: 18 62

   * - Output
     - Definition
   * - ``stat_locked``
     - all 16 members in LOCK
   * - ``stat_sq_map``
     - bit *s* set when a locked member has SQ *s* (SQ below 64)
   * - ``stat_sq_fault``
     - two locked members have the same SQ, or a locked member has an SQ of 64
       or more
   * - ``stat_ref_word``
     - the commit word of member 0 as an absolute 22-bit word index
   * - ``stat_commit_min``
     - the minimum over the members of (commit word - ``req_column[23:2]``) as a
       relative word value, saturated to [-1,024, 1,023]
   * - ``stat_start_max``
     - the maximum over the members of (start word - ``req_column[23:2]``),
       relative and saturated in the same way
   * - ``stat_over``
     - some member's lead (write position - ``req_column``, relative) is
       ``LEAD_LIMIT`` bytes or more, ``LEAD_LIMIT`` - 4 while ``req_cmd`` is
       ALIGN or LOAD, or some member's write position is out of window
   * - ``stat_ready``
     - LOAD complete (see Group commands)
   * - ``stat_alarm``
     - OR of the members' LOM sticky bits

``stat_commit_min``, ``stat_start_max`` and ``stat_over`` are taken over the
locked members and are meaningful only while ``stat_locked`` is 1.
``LEAD_LIMIT`` is 1,024 - 4 x (``STAGE_DEPTH`` + 5) bytes: 1,000, 996 and 992
at depths 1, 2 and 3.

The latencies below count from the cycle in which a ``req_*`` input is at the
pins, or from the first cycle in which a member's new state (lock, write
position, SQ) holds, to the first cycle in which the output shows the result at
the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14

   * - Output
     - Follows
     - Cycles
   * - ``stat_commit_min``, ``stat_start_max``, ``stat_over``
     - ``req_column``, ``req_cmd``, member positions and commit words
     - at most 6
   * - ``stat_ref_word``
     - member 0
     - at most 6
   * - ``stat_sq_map``
     - members in LOCK and their SQs
     - at most 7
   * - ``stat_sq_fault``
     - members in LOCK and their SQs
     - at most 9
   * - ``stat_locked``, rise
     - the last of the 16 members reported as locked
     - 10
   * - ``stat_locked``, fall
     - a member no longer reported as locked
     - 1
   * - ``stat_ready``, rise
     - ``req_cmd`` = LOAD
     - 4 x ``STAGE_DEPTH`` + 2
   * - ``stat_ready``, fall
     - ``req_cmd`` leaving LOAD
     - 2
   * - ``stat_alarm``
     - an LOM event
     - 2
   * - ``stat_alarm``
     - ``cfg_valid`` of a write that clears the last sticky bit
     - 3

``stat_locked`` rises one cycle after ``stat_sq_map`` and ``stat_sq_fault``
have settled, so a partition never reports all members locked with an SQ map
of an earlier set of members. After each change of ``req_column`` in ALIGN the
scheduler waits 10 cycles, which covers the 6 cycles above and its own two
register stages.

Configuration bus
~~~~~~~~~~~~~~~~~

The top decodes ``reg_addr[11:10]`` and sends a one-cycle ``cfg_valid`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from a register to the addressed
partition only. ``cfg_ack`` is a one-cycle pulse exactly 2 core_clk cycles after
``cfg_valid`` at the partition pins, with ``cfg_rdata`` (0 for a write and for
an unmapped offset). The top starts no new access to a partition before the
``cfg_ack`` of the last one.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 40

   * - Resource
     - Requests in the same cycle
     - Outcome
   * - ``ALARM`` bit
     - the alarm event and a write of 1 to that bit
     - the bit stays set
   * - ``MEMBER_ALARM[0]``
     - the member leaves LOCK and a write of 1 to the bit
     - the bit stays set
   * - a counter
     - an increment and a clearing write
     - the counter holds the increment, which can be more than 1
   * - a counter, ``STATUS``, ``MEMBER_STATUS``, ``POSITION``
     - an update and a read
     - order free, the read returns the value before or after the update
   * - a member
     - a preset and that member's H4
     - the preset wins, the H4 is ignored
   * - a member
     - a preset while the line reset is in force, from its arrival in
       core_clk until the line FIFO runs again
     - the member stays in HUNT, ``PRESET`` keeps the written fields
   * - a member of a running group
     - a preset
     - the member is reported as not locked until its next H4, so the group
       stops (``ALARM[4]``) and realigns
   * - ``MAX_FRAME``
     - a write during a frame
     - the new value applies from the cycle after the write, and the open
       frame is checked against it from then on
   * - ``CONTROL.enable`` cleared
     - together with another stop cause
     - one stop is counted, and the ``ALARM`` bit of every cause is set
   * - ``IRQ_ENABLE`` and ``ALARM``
     - a write to one and a change of the other
     - order free, ``reg_irq`` follows the result
   * - SRAM port of a macro
     - a refill or load read and a write
     - the read goes first, the write waits in the write queue
   * - SRAM port of a macro
     - several refill reads
     - lowest member first, at most one waiting per member, each served
       within 4 cycles
   * - an SRAM word
     - a read of a word still in the write queue
     - cannot occur, because reads are limited to committed words
   * - drop bus
     - bytes during a line or a core reset
     - ignored, and after either reset until the FIFO runs again and the
       first ``drop_c1`` (see Drop bus)
   * - AXI4-Stream
     - a core reset during a packet
     - ``m_axis_tvalid`` falls, the packet is not closed
   * - register access
     - a reset of either side
     - see Resets and the handshake

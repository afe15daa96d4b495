===========================================
Cutworm-LMT Lookup-Memory Tile: Interface
===========================================

1. Design
=========

The lookup-memory tile ``lmt_tile`` holds a table of 4,096 entries of 120 bits, each stored under a (128,120)
SEC-DED code in one of 16 SRAMs. Eight clients look entries up through eight independent request ports and get
tagged 128-bit responses, out of order, without backpressure. A key lookup hashes a 64-bit key into one of four
table regions. A direct lookup gives the 12-bit index itself. The table is written through an AXI4-Stream update
input that carries byte-masked partial writes, and it is configured and observed through a register port on its
own clock. A scrubber reads every row in the background and repairs single-bit errors.

The core runs on ``clk`` at 1.0 GHz. The register port runs on ``reg_clk`` at 200 MHz, asynchronous to ``clk``.
Without conflicts the tile accepts one lookup per client in every cycle and returns each response 9 cycles after
its request was accepted.

This document states what is seen at the ports and registers. It is the reference for the testbench and the
reference model. Everything not stated here (for example the order of responses of one client) is free, and a
test must not depend on it.

2. Ports
========

All ports are synchronous to ``clk`` except the register port, which is synchronous to ``reg_clk``, and the two
reset inputs, which are asynchronous. The lookup ports are packed vectors with client ``c`` in slice ``c``
(for example ``lk_req_key[c*64 +: 64]``). Bit 0 of a field is its least significant bit.

The clock, reset and scan ports are listed below.

============== ===== ===== ========== =================================================================
Port           Width Dir   Clock      Function
============== ===== ===== ========== =================================================================
``clk``        1     in               core clock, 1.0 GHz
``rst_n``      1     in    async      core reset, active low
``reg_clk``    1     in               register clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``  1     in    async      register reset, active low
``scan_en``    1     in               scan shift enable, 0 in functional mode
``scan_in``    24    in    chain      scan chain inputs
``scan_out``   24    out   chain      scan chain outputs
============== ===== ===== ========== =================================================================

The lookup ports are listed below. Every signal is on ``clk``.

================== ======== ===== ==================================================================
Port               Width    Dir   Function
================== ======== ===== ==================================================================
``lk_req_valid``   8        in    request valid, one bit per client
``lk_req_ready``   8        out   request ready, one bit per client
``lk_req_key``     8 x 64   in    key (opcodes 0 to 3) or index in bits 11:0 (opcodes 4 to 7)
``lk_req_tag``     8 x 6    in    tag, returned with the response
``lk_req_op``      8 x 3    in    opcode (section 3.2)
``lk_req_count``   8        in    hit-count flag, ignored by the base revision
``lk_rsp_valid``   8        out   response valid, one cycle per response
``lk_rsp_tag``     8 x 6    out   tag of the request
``lk_rsp_data``    8 x 128  out   entry in bits 119:0, status byte in bits 127:120
================== ======== ===== ==================================================================

The update input is listed below. Every signal is on ``clk``.

================ ===== ===== ===================================================================
Port             Width Dir   Function
================ ===== ===== ===================================================================
``upd_tvalid``   1     in    beat valid
``upd_tready``   1     out   beat ready
``upd_tdata``    160   in    entry 119:0, byte mask 134:120, index 146:135, bits 159:147 ignored
================ ===== ===== ===================================================================

The register port is listed below. Every signal is on ``reg_clk``.

============== ===== ===== ========================================================================
Port           Width Dir   Function
============== ===== ===== ========================================================================
``csr_req``    1     in    transfer request, held until acknowledged
``csr_we``     1     in    1 for a write, 0 for a read
``csr_addr``   16    in    byte address, bits 1:0 ignored
``csr_wdata``  32    in    write data
``csr_ack``    1     out   acknowledge, high for exactly one ``reg_clk`` cycle
``csr_rdata``  32    out   read data, valid while ``csr_ack`` is high
============== ===== ===== ========================================================================

The input and output delays that the tile meets at its ports are given in the following table. They are the
specification's port budgets, relative to the port's own clock.

================================ ============== ===============
Ports                            Input delay    Output delay
================================ ============== ===============
``lk_*``                         400 ps         400 ps
``upd_*``                        500 ps         500 ps
``csr_*``                        2.5 ns         2.5 ns
================================ ============== ===============

3. Lookup Port
==============

3.1 Request Handshake
---------------------

A request is accepted at a rising edge of ``clk`` at which both ``lk_req_valid[c]`` and ``lk_req_ready[c]`` are
high. Key, tag, opcode and count flag are sampled at that edge. ``lk_req_ready[c]`` is driven from registers and
the core reset only, so it never depends on ``lk_req_valid`` or on the request fields. A client may raise
``lk_req_valid`` without waiting for ready and may change the request fields or drop valid while ready is low.
This is looser than AXI and is allowed because the request is sampled only at an accepting edge.

In steady state with no conflicts, ``lk_req_ready[c]`` stays high and one request is accepted in every cycle. It
falls when the client's two-entry input buffer is full. It is low while the core is in reset and until the table
clear after reset has completed (section 9).

3.2 Opcodes
-----------

The opcode selects how the 12-bit table index is formed. The following table gives the five defined opcodes and
the reserved ones.

========== ================== ====================================================================
Opcode     Kind               Index
========== ================== ====================================================================
0 to 3     hashed key         ``{r[1:0], h[9:0]}`` with region ``r`` equal to the opcode
4          direct index       ``lk_req_key[11:0]``, bits 63:12 ignored
5 to 7     reserved           ``lk_req_key[11:0]``, answered as in section 3.5
========== ================== ====================================================================

3.3 Hash
--------

The hash of a key in region ``r`` is ``h = fold10(crc)``. The value ``crc`` is the CRC-32C of the 64 key bits in
reflected form (polynomial 0x82F63B78), with its register initialized to the 32-bit value of register SEED\ *r*,
the key bits shifted in from ``key[0]`` to ``key[63]``, and no final inversion::

    crc = seed_r
    for i in 0 .. 63:
        crc = (crc >> 1) ^ (((crc ^ key[i]) & 1) ? 0x82F63B78 : 0)

    fold10(x) = x[9:0] ^ x[19:10] ^ x[29:20] ^ {8'b0, x[31:30]}

Because the CRC is linear in its initial value, the tile computes
``fold10(crc(key, seed_r)) = fold10(crc(key, 0)) ^ fold10(crc(0, seed_r))``. The seed term is computed when
SEED\ *r* is written. A lookup accepted after the acknowledge of a SEED\ *r* write uses the new seed (section 8).

The following values can be used to check a model of the hash. All values are hexadecimal.

====================== ============ ============ ===========
Key                    Seed         CRC          fold10
====================== ============ ============ ===========
0000000000000000       00000000     00000000     000
0000000000000001       00000000     493C7D27     2AA
0123456789ABCDEF       00000000     E9986AA9     229
0123456789ABCDEF       DEADBEEF     3AB01437     399
0000000000000000       DEADBEEF     D3287E9E     1B0
FFFFFFFFFFFFFFFF       12345678     8E05945A     1DD
====================== ============ ============ ===========

For example, key 0123456789ABCDEF in region 1 with SEED1 = DEADBEEF gives index 0x799.

3.4 Responses
-------------

Every accepted request gets exactly one response on the same client's response port. The response is presented
for one cycle with ``lk_rsp_valid[c]`` high. There is no response ready, so a client must take every response in
the cycle it is presented. ``lk_rsp_tag`` and ``lk_rsp_data`` are defined only while ``lk_rsp_valid`` is high.

The tile returns the request's tag unchanged and does not interpret it. A client that needs to match responses to
requests keeps its outstanding tags distinct. Responses of one client can return in any order, including two
responses from the same sub-bank. Without conflicts a response is presented 9 cycles after its request was
accepted (``lk_rsp_valid`` high in the cycle after the ninth rising edge that follows the accepting edge). Under
conflicts the latency has no fixed bound, but every accepted request is answered. Updates have priority over
lookups in a sub-bank, so lookups to a sub-bank that takes an update access in every cycle wait until the updates
pause. The lookup latency is bounded only while the updates leave each sub-bank free cycles, as the specified
load of one update in 16 cycles does.

A response carries the entry as stored at the moment of its SRAM read, corrected when a single-bit error was
found. A lookup never writes the table, so a corrected error remains in the SRAM until the scrubber or an update
rewrites the row.

3.5 Status Byte
---------------

Bits 127:120 of a response are its status byte, defined below.

===== ==================== =========================================================================
Bit   Name                 Meaning
===== ==================== =========================================================================
0     corrected            a single-bit error was found and corrected, data is correct
1     uncorrectable        an uncorrectable error was found, data is returned as read
2     reserved opcode      the request had opcode 5, 6 or 7, data is zero
7:3                        always 0
===== ==================== =========================================================================

A reserved opcode is steered like a direct lookup to the sub-bank of ``lk_req_key[11:0]`` and takes its place in
that sub-bank's queue, so its response order and latency behave like those of a lookup. Its response data is
``{8'b0000_0100, 120'b0}``. Its count flag is cleared, it reports no error status and it counts no error event.

3.6 Hit Counting
----------------

The final revision counts hits, and the base revision ignores ``lk_req_count``. A lookup with opcode 0 to 4 and
the count flag set adds one to the 24-bit hit counter in bits 119:96 of its entry, which saturates at 0xFFFFFF.
Each sub-bank gathers the counts per row and later writes them to the table by a read-modify-write of the row,
called a drain. A response carries the counter as stored at its SRAM read, without the counts still pending,
its own among them. A drain's read is decoded like the read of a read-modify-write (section 5.2): it raises
error events, writes a corrected word clean and poisons an uncorrectable one. A sub-bank drains its pending
counts in cycles with no other request, so after the lookups and updates pause, every counter holds the value
last written to it plus the counts since (section 8).

A counted lookup is answered like an uncounted one, 9 cycles after its acceptance without conflicts, while its
sub-bank's combining buffer has a free entry and no entry has reached 15 counts. Otherwise it can wait at the head
of its client's queue until a drain or an update makes room (section 8). A lookup without the count flag never
waits for room. A drain takes two cycles of its sub-bank, its read and its write 3 cycles later, and a counted
lookup that reaches the head of its queue while both entries are taken can lose one more cycle. Apart from these,
a lookup with room is granted in the cycle in which it reaches the head, so a client alone on an otherwise idle
sub-bank has its lookups answered one per cycle, counted or not, except for those cycles. The final revision adds
no port and no register, and every register, ID included, reads as in the base revision.

A sub-bank drains an entry of its combining buffer only when both of its two entries are taken, when the entry
holds 15 counts or has been held for at least 64 cycles, or in a cycle with no other request. While both entries
are taken, the oldest entry whose row is free is drained ahead of updates and lookups. The counted lookup that
takes the second entry keeps that entry's row busy longer than the first entry's, so in a sub-bank that takes only
lookups the first entry is drained, and a lookup of its row accepted after that counted lookup's response returns
the counter with the first entry's counts, unless the row has been looked up counted again. An entry that takes no
more counts is drained 64 to 130 cycles after the grant of the counted lookup that took it, once its row is free,
ahead of the lookups. While the sub-bank takes a lookup in every cycle and nothing else, a lookup of the row
answered within 72 cycles of that counted lookup's acceptance therefore returns the counter without its count, and
one accepted 130 or more cycles after its response returns the counter with it. Every pending count of a sub-bank
is in the table 13 cycles after the later of its last lookup response and the 34th cycle after its last update
beat was accepted. A core reset drops every pending count, and the table clear after it leaves every counter at 0
(section 9.1). A register reset alone changes no count.

4. Table and Code Word
======================

4.1 Index Layout
----------------

The 12-bit index selects sub-bank, SRAM and row. The low bits select the sub-bank, so consecutive indices spread
over all eight sub-banks. The following table gives the fields.

================= ===================================================================
Index bits        Selects
================= ===================================================================
2:0               global sub-bank ``sb`` (0 to 7)
2:1               bank partition (``sb[2:1]``)
0                 sub-bank within the partition (``sb[0]``)
11:3              row within the sub-bank (0 to 511)
3                 SRAM of the sub-bank (row bit 0)
11:4              SRAM address (row bits 8:1)
================= ===================================================================

4.2 Code Word
-------------

Each SRAM word holds one entry and its check bits as follows.

============= ===================================================================
Word bits     Content
============= ===================================================================
119:0         entry data ``d[119:0]``
126:120       Hamming check bits ``c[6:0]``
127           overall parity ``p``
============= ===================================================================

The code is an extended Hamming code over code positions 1 to 127. Data bit ``d[i]`` sits at the *i*-th position,
in ascending order, that is not a power of two. Check bit ``c[j]`` sits at position 2\ :sup:`j` and is the XOR of
all data bits whose position has bit *j* set. The parity ``p`` is the XOR of the other 127 bits (data and check
bits). The mapping of data bits to positions is given below.

================ ==================
Data bits        Positions
================ ==================
0                3
1 to 3           5 to 7
4 to 10          9 to 15
11 to 25         17 to 31
26 to 56         33 to 63
57 to 119        65 to 127
================ ==================

The all-zero word is a valid code word, and the table clear after reset writes it to every row. The following
encoded values can be used to check a model. The check byte is word bits 127:120 in hexadecimal.

=========================================== ============
Entry (hexadecimal)                         Check byte
=========================================== ============
0                                           00
1                                           83
FFFFFFFFFFFFFFFFFFFFFFFFFFFFFF (all ones)   FF
23456789ABCDEF0123456789ABCDEF              DC
=========================================== ============

4.3 Decode
----------

On every read the tile computes the syndrome ``s = c_read ^ c_recomputed`` (7 bits) and ``e``, the XOR of all
128 bits read. The outcome is given in the following table.

================== =========== ==================================================================
Syndrome           ``e``       Outcome
================== =========== ==================================================================
``s == 0``         0           clean
``s == 0``         1           single error in ``p``, corrected, status bit 0
``s == 2^j``       1           single error in ``c[j]``, corrected, status bit 0
other ``s``        1           single error in the data bit at position ``s``, corrected, status bit 0
``s != 0``         0           uncorrectable, data returned as read, status bit 1
================== =========== ==================================================================

Three or more errors in one word can be miscorrected or reported as corrected. The tile makes no claim for them.

4.4 Poison
----------

A partial update whose read finds an uncorrectable word still writes the merged entry, so that the masked bytes
are not lost. To avoid a clean code word over damaged data, the merged entry is encoded and then check bits
``c[0]`` and ``c[1]`` (word bits 120 and 121) are inverted. Every later read of that row decodes as uncorrectable
(``s = 3``, ``e = 0``) until a full-mask update rewrites it. The scrubber never writes back an uncorrectable word.

5. Update Stream
================

5.1 Beat Format
---------------

A beat is accepted at a rising edge of ``clk`` at which ``upd_tvalid`` and ``upd_tready`` are both high. Each beat
is one complete update. There is no packet framing, and the stream has no ``tlast``, ``tkeep`` or ``tuser``. The
fields of ``upd_tdata`` are given below.

============== ======= ===================================================================
Bits           Width   Field
============== ======= ===================================================================
119:0          120     entry data
134:120        15      byte mask, bit *k* enables entry bits 8k+7:8k
146:135        12      table index (section 4.1)
159:147        13      ignored
============== ======= ===================================================================

``upd_tready`` is a register output, gated by the core reset. It is low while the core is in reset and until the
table clear has completed. It falls when the tile's two-entry update buffer is full. Beats leave that buffer in
order, each when the update queue of its own sub-bank has room, so a beat to a full sub-bank queue also holds the
beats behind it. ``rst_n`` acts as the stream's ARESETn. A source outside that reset may hold a beat valid through
it, and the beat is accepted once ``upd_tready`` rises.

5.2 Write Kinds
---------------

The byte mask selects one of three kinds of write.

================ ====================================================================================
Mask             Write
================ ====================================================================================
all 15 bits set  full write: the entry is encoded and written in one SRAM access
some bits set    read-modify-write: the row is read and corrected, the masked bytes are replaced, and
                 the result is encoded and written back
all bits clear   the beat is accepted and dropped, with no access and no effect on INJECT
================ ====================================================================================

The read of a read-modify-write is decoded like any read. A corrected error is counted and the written word is
clean. An uncorrectable read is counted and recorded, and the written word is poisoned (section 4.4). A full write
never reads and counts no event.

Beats to one row take effect in the order of acceptance. Beats to different sub-banks are independent, and their
writes can complete in any order. Section 8 gives every ordering rule.

5.3 Error Injection
-------------------

The INJECT register flips chosen bits of one table write, so that correction, detection, poison and the counters
can be tested from the ports. The next update beat sent to a bank after a write to INJECT (an all-zero-mask beat
is not sent) carries the written value, and INJECT then reads 0. The bank inverts the enabled bits of the 128-bit
code word of that update's write, after encoding and after poison. The bit numbers are word bit numbers (section
4.2), not code positions.

============ ==========================================================
INJECT bits  Function
============ ==========================================================
6:0          word bit A
7            enable A
14:8         word bit B
15           enable B
31:16        reads 0, write ignored
============ ==========================================================

When both enables are set and A equals B, the one bit is inverted once. A register write to INJECT in the same cycle
as a beat is sent leaves the old value with that beat and keeps the new one for the next beat. A test that needs
a known target therefore writes INJECT while no update beat is buffered in the tile, waits for the acknowledge,
and then sends the beat. A single enabled bit gives a correctable word and two different bits give an
uncorrectable one.

6. Register Port
================

6.1 Handshake
-------------

The register port runs on ``reg_clk``. A transfer starts at a rising edge of ``reg_clk`` at which ``csr_req`` is
high and the port is idle. ``csr_we``, ``csr_addr`` and ``csr_wdata`` must be held stable while ``csr_req`` is
high, until the acknowledge. The tile raises ``csr_ack`` for exactly one ``reg_clk`` cycle. For a read,
``csr_rdata`` holds the register value in that cycle. ``csr_rdata`` is 0 in every other cycle and for writes. A
reset asserted during that cycle ends ``csr_ack``, and ``csr_rdata``, at once, and the transfer does not complete.
The transfer completes at the edge at which ``csr_req`` and ``csr_ack`` are both high. The requester drops
``csr_req`` after that edge, or keeps it high with the fields of the next transfer, which then starts as soon as
the port is idle again.

The request crosses into the core domain, where every register lives, by a four-phase level handshake through
two-flop synchronizers, and the acknowledge returns the same way. ``csr_ack`` rises 3 or 4 ``reg_clk`` cycles
after the start, and the port is idle again 2 or 3 cycles after the completing edge, so a transfer takes about 6
``reg_clk`` cycles (derived, to be measured). A write takes effect in the core domain before its acknowledge is
raised.

6.2 Register Map
----------------

Unmapped addresses read 0 and ignore writes, and are acknowledged like any other. Bits not listed read 0 and
ignore writes. A write to a read-only register is ignored. The registers are listed below.

======== ======================= ====== ============ ==========================================================
Address  Name                    Access Reset        Content
======== ======================= ====== ============ ==========================================================
0x00     ID                      RO     0x4C4D5401   identification
0x04     SEED0                   RW     0x00000000   CRC seed of region 0, bits 31:0
0x08     SEED1                   RW     0x00000000   CRC seed of region 1, bits 31:0
0x0C     SEED2                   RW     0x00000000   CRC seed of region 2, bits 31:0
0x10     SEED3                   RW     0x00000000   CRC seed of region 3, bits 31:0
0x14     SCRUB_INTERVAL          RW     0x00000010   bits 15:0, scrub interval in units of 64 cycles, 0 stops
0x18     CONTROL                 W      0x00000000   bit 0 written as 1 clears both error counters, reads 0
0x1C     INJECT                  RW     0x00000000   bits 15:0, error injection (section 5.3)
0x20     CORRECTED_COUNT         RO     0x00000000   bits 15:0, corrected events, saturating
0x24     UNCORRECTABLE_COUNT     RO     0x00000000   bits 15:0, uncorrectable events, saturating
0x28     LAST_UNCORRECTABLE      RO     0x00000000   bits 11:0 index, bit 31 valid
0x2C     STATUS                  RO     0x00000000   bit 0, table clear done
======== ======================= ====== ============ ==========================================================

The reset values are those after a core reset. A register reset alone changes no register (section 9).

6.3 Error Counting
------------------

An error event is raised by every SRAM read that decodes as corrected or uncorrectable. Reads are lookups with
opcodes 0 to 4, the read of a read-modify-write and scrub reads. Reserved-opcode lookups and full writes raise no
event. Each of the eight sub-banks raises at most one event in a cycle. In the final revision the read of a drain
raises events like the read of a read-modify-write (section 3.6), and a register read whose ``csr_req`` rises after
the pause of section 3.6 includes the events of every drain (derived, to be measured).

CORRECTED_COUNT and UNCORRECTABLE_COUNT add every event of their kind, up to eight in one cycle, and saturate at
0xFFFF. The event of a read reaches the counters and LAST_UNCORRECTABLE a fixed number of cycles after the read.
For a lookup answered in 9 cycles this is the second ``clk`` cycle after its response is presented. For a lookup
whose response waits after its read, it is earlier. A register read samples them no earlier than 8 ``clk`` cycles
after its ``csr_req`` rises. A register read whose ``csr_req`` rises after a lookup's response therefore includes
that lookup's event.

A write of 1 to CONTROL bit 0 sets both counters to 0. The clear takes effect in the core domain no earlier than 8
``clk`` cycles after its ``csr_req`` rises and before its acknowledge, and events that reach the counters in that
cycle are dropped. The event of a lookup answered before ``csr_req`` of the clear rose is never counted after the
clear, and every event of a read after the clear's acknowledge is counted. Events in between can be counted or
lost.

LAST_UNCORRECTABLE holds the index of the latest uncorrectable event with bit 31 set. When several sub-banks report
one in the same cycle, the one with the lowest global sub-bank number is recorded. CONTROL does not clear
LAST_UNCORRECTABLE, and only a core reset does. A poisoned row is counted and recorded again at every read.

7. Scrubber
===========

Each sub-bank has its own scrubber. It reads rows 0 to 511 in ascending order and wraps, starting at row 0 after
a core reset. SCRUB_INTERVAL sets its period in units of 64 cycles. The reset value of 16 gives one scrub read per
sub-bank in every 1,024 cycles and a full pass of a sub-bank in 524,288 cycles (0.52 ms at 1.0 GHz). The interval
timer starts when the table clear after reset ends, so the first read is due at once and is granted in the first
idle cycle after the clear. A new SCRUB_INTERVAL value applies to the interval in progress, which ends when its
count of 64-cycle units reaches the new value, or at the next unit when the count has already reached or passed it.

At the start of each interval one scrub read becomes due. It takes the first cycle in which the sub-bank has no
other request. If the interval ends before it was granted, it becomes overdue and takes priority over updates and
lookups until granted. Due reads do not accumulate, so at most one is pending per sub-bank. An interval of 0 stops
the scrubber and drops a pending read. The row pointer keeps its place, and the walk continues from it when a
nonzero interval is written, and a new interval starts then, with its read due at once. The smallest nonzero
interval limits the scrubber to one read and one write slot in 64 cycles, so no interval stops the lookups or the
updates.

A scrub read that finds a single-bit error writes the corrected word back to the row. The write-back is cancelled,
never delayed, when an update to the same row is waiting in the sub-bank's update queue, because that update
rewrites the row. In the final revision it is also cancelled while counts are pending for the row (section 8). An
uncorrectable scrub read is counted and recorded and is never written back. Scrub reads count events like every
read, so an error in a row that is never looked up is still counted once per pass.

8. Ordering and Contention
==========================

The following table gives the outcome wherever requests can meet on one row or one resource. An outcome listed as
free may differ between implementations and between runs, and a test must accept every allowed outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Lookup and update to one row
     - A lookup accepted 32 or more cycles after the update beat was accepted returns the updated entry or a later
       one. A lookup accepted earlier returns the old or the new entry, never a mixture of the two. The 32-cycle
       visibility bound is the specification's value.
   * - Lookup and read-modify-write to one row
     - Lookups are never held by an update. A lookup read between the read and the write of a read-modify-write
       returns the old entry.
   * - Two updates to one row
     - They take effect in the order of acceptance at ``upd_*``. A later read-modify-write reads the result of
       the earlier write, so no masked byte is lost.
   * - Two updates to one sub-bank, different rows
     - They are granted in the order of acceptance. A full write can complete before the write of an earlier
       read-modify-write to another row. Only each row's own order is defined.
   * - Two updates to different sub-banks
     - Free. Each sub-bank has its own queue, and the order in which they complete is not defined.
   * - Scrub and update to one row
     - No update is lost. A scrub read is never granted while a read-modify-write of the row is between its read
       and its write. An update that waits in the sub-bank's queue when the scrub write-back is due cancels the
       write-back, which is never delayed. The update is granted after the scrub's write slot and writes last.
   * - Scrub write-back and lookup to one row
     - A lookup returns the corrected entry, with status bit 0 if its read came before the write-back.
   * - Counted lookup and update to one row (final revision)
     - An update never waits for the counts pending for its row, and the 32-cycle visibility bound holds. It
       takes those counts at its grant. A partial update adds them to the counter before it merges its masked bytes,
       so a mask that leaves bytes 12 to 14 alone loses no count. A full update writes the counter from its
       beat and drops them. Counts that reach the sub-bank after the grant are added to the new entry. A
       counted lookup whose response carries the new entry is counted in it. One whose response carries the
       old entry is counted in the old entry or in the new one, and which of the two is free. At most two of
       those are counted in the new entry of a full update, and at most four in that of a partial update,
       because only lookups granted in the two cycles before the update's access, or between the read and the
       write of its read-modify-write, read the old word and deliver their count after its grant.
   * - Counted lookups and a full combining buffer (final revision)
     - A counted lookup is granted only when the sub-bank has room for its count. Until then it waits at the
       head of its client's queue for that sub-bank, with that client's later lookups to the sub-bank behind
       it, while the other clients' lookups go on. No count is lost or counted twice, and every counted
       lookup is answered.
   * - Scrub write-back and pending counts (final revision)
     - The write-back is cancelled while counts are pending for the row, and the drain writes the corrected
       word. A lookup that reads the row before the drain reports the error as corrected. The row's error is
       counted by the scrub read and again by the drain's read. When no count is pending at the write slot,
       the write-back is written and the later drain reads a clean word.
   * - Drain and other accesses to one row (final revision)
     - A drain is a read-modify-write of the row. It is serialized with every update and scrub read of the row
       in grant order, and each of them reads or overwrites the word that the one before it wrote. A drain is
       not started while an update to the row waits in the update queue, because that update takes the counts.
       A lookup whose read falls between a drain's read and its write returns the counter without the drained
       counts.
   * - Read-modify-writes to one row
     - Serialized. The second read is granted no earlier than the cycle after the first write.
   * - Lookups and a sustained update stream to one sub-bank
     - Updates are served first. Lookups to that sub-bank wait while every cycle carries an update access. A
       client whose four-entry issue window then holds only requests to that sub-bank also stops issuing to
       the others until the stream pauses.
   * - Two or more clients to one sub-bank
     - Granted round robin among the clients with a waiting lookup. A waiting lookup is granted after at most seven
       lookup grants to other clients of that sub-bank.
   * - Lookups of one client to several sub-banks
     - The order of the responses is free. A client receives at most one response per cycle. The top chooses
       among the sub-banks that hold responses for it round robin, so none waits without bound. When the buffered
       responses of a client lie in two sub-banks and no other client has a response buffered in one of them, the
       client receives a response in every cycle.
   * - SEED write and lookups
     - A lookup accepted after the write's acknowledge uses the new seed. A lookup accepted earlier uses the old or
       the new seed.
   * - INJECT write and update beats
     - The first beat sent to a bank after the write carries the injection. Which beat that is, when beats are
       already buffered, is free.
   * - Register access during a reset
     - ``csr_ack`` stays low. A request during core reset waits and completes after the reset. A transfer during
       register reset is abandoned, and its write took effect once or not at all. After a register reset a
       request is accepted only once ``csr_req`` has been sampled low (section 9.2).
   * - CONTROL clear and error events
     - Events between the rise of ``csr_req`` and the acknowledge can be counted or lost (section 6.3).

9. Resets
=========

9.1 Core Reset
--------------

``rst_n`` resets every core-domain flip-flop: the client ports, the banks, the response crossbar, the update unit
and every register (section 6.2). It also resets the register-clock half of the register crossing, through its
own synchronizer. Its assertion is seen asynchronously at the ports, so ``lk_req_ready`` and ``upd_tready`` fall
in the cycle in which ``rst_n`` falls, and no request or beat is accepted at any edge at which ``rst_n`` is low.
Its release is synchronized to ``clk`` and takes effect two edges later.

Lookups and updates that were accepted before the reset are dropped. ``lk_rsp_valid`` is 0 from the second
rising edge of ``clk`` after ``rst_n`` falls until a request accepted after the reset is answered. A response
presented before that edge belongs to a request accepted before the reset. A client discards its outstanding tags
when the reset is asserted.

After the release every sub-bank writes the all-zero word to its 512 rows, two SRAMs at a time, which takes 256
cycles. STATUS bit 0 then rises, and ``lk_req_ready`` and ``upd_tready`` rise with it. The ready rises about 260
cycles after the release of ``rst_n`` (2 synchronizer edges, 1 distribution register, 256 clear cycles and 1
register stage for ``table_ready``, derived, to be measured). Both are high no later than 300 cycles after the
release.

Register transfers work during the table clear. A transfer whose request was pending while the core was in reset
starts after the release and completes normally, and its write is applied to the reset value.

9.2 Register Reset
------------------

``reg_rst_n`` resets the register-clock half of the register crossing and, through its own synchronizer, the core
half. It changes no register, no table entry and nothing on the lookup and update ports. While it is low
``csr_ack`` stays low. A transfer in progress when it is asserted is abandoned. It is never acknowledged, and a
write in it has taken effect exactly once or not at all. The reset itself never starts a transfer.

The requester is reset by ``reg_rst_n`` too and must hold ``csr_req`` low while ``reg_rst_n`` is low. After a
register reset the port accepts no request until it has sampled ``csr_req`` low at a rising edge of ``reg_clk``,
during the reset or after it. A request left high through the reset is therefore never taken as a new transfer,
because its write may already have been applied (a write to INJECT, for example, would otherwise arm a second
injection). Such a request stays unacknowledged until the requester drops it. A request raised again during the
reset, after ``csr_req`` was sampled low, is a new transfer and completes after the reset. A core reset alone does
not change this rule, and a request held through it completes after it (section 9.1).

9.3 Both Resets
---------------

The two resets can be asserted and released in any order and overlap in any way. The outcome is that of the core
reset for everything in the core domain, and the register port is idle until both are released. A register
request is then accepted and acknowledged exactly once.

9.4 Minimum Lengths
-------------------

Each reset must be held low for at least the length below, so that every synchronizer, distribution register and
the handshake that it clears has seen it.

=============== ===================== =====================================================================
Reset           Minimum low time      Reason
=============== ===================== =====================================================================
``rst_n``       16 ``clk`` cycles     covers two ``reg_clk`` edges (10 ns) of the register-clock half
``reg_rst_n``   8 ``reg_clk`` cycles  covers the core half and one handshake round trip (about 6 cycles)
=============== ===================== =====================================================================

A shorter pulse is outside the specification. Its effect is not defined.

9.5 First Access After a Reset
------------------------------

A lookup or beat offered in the first cycle after ``rst_n`` is released is not accepted until ``lk_req_ready`` or
``upd_tready`` rises. One offered in the first cycle in which ready is high is accepted and handled normally. A
register request raised in the first ``reg_clk`` cycle after either reset is released waits until both halves of
the crossing are out of reset and then completes normally.

10. Partition Interfaces
========================

The tile contains one client partition ``u_client`` (``lmt_client``) and four bank partitions ``u_bank0`` to
``u_bank3`` (``lmt_bank``). Both are hardened blocks with fixed ports. Every other function of the top is in the
top level itself. This section is for integration. The stage names E0 to E9 are those of the pipeline in the
plan's section on latency.

10.1 Client Partition
---------------------

The ports of ``lmt_client`` are listed below. Client ``c`` is in slice ``c`` of every vector, and the lookup ports
connect straight to the tile's ports.

The Edge column names the edge at which the launching register (outputs) or the capturing register (inputs) is
clocked.

====================== ========== ===== ====== ==================================================================
Port                   Width      Dir   Edge   Function
====================== ========== ===== ====== ==================================================================
``clk``, ``rst_n``     1, 1       in           core clock, core reset from the top's reset synchronizer
``lk_req_*``                      in    E0     lookup requests, as at the tile
``lk_req_ready``       8          out          ready, low while ``rst_n`` or ``table_ready`` is low
``lk_rsp_*``                      out   E9     responses, as at the tile
``seed_fold``          4 x 10     in           folded seed term of each region, registered on entry
``table_ready``        1          in           table clear done
``iss_valid``          8          out   E2     issued request valid
``iss_index``          8 x 12     out   E2     table index
``iss_tag``            8 x 6      out   E2     tag
``iss_count``          8          out   E2     count flag, cleared for reserved opcodes
``iss_rsvd``           8          out   E2     reserved opcode
``iss_credit``         8 x 8      in    E5     credit returns, bit ``c*8 + sb`` for client ``c`` and sub-bank ``sb``
``xbar_valid``         8          in    E9     response valid from the crossbar
``xbar_tag``           8 x 6      in    E9     response tag
``xbar_data``          8 x 128    in    E9     response entry and status
``scan_en``            1          in           scan shift enable
``scan_in``            4          in           scan chain inputs
``scan_out``           4          out          scan chain outputs
====================== ========== ===== ====== ==================================================================

10.2 Bank Partition
-------------------

The ports of ``lmt_bank`` are listed below. Sub-bank ``s`` (0 or 1) is in slice ``s`` of the per-sub-bank vectors,
and client ``c`` in slice ``c`` of the per-client vectors.

======================= ========== ===== ====== ===========================================================
Port                    Width      Dir   Edge   Function
======================= ========== ===== ====== ===========================================================
``clk``, ``rst_n``      1, 1       in           core clock, core reset
``req_valid``           8          in    E3     request of client ``c`` to this bank
``req_sub``             8          in    E3     sub-bank of the request
``req_row``             8 x 9      in    E3     row within the sub-bank
``req_tag``             8 x 6      in    E3     tag
``req_count``           8          in    E3     count flag, unread in the base revision
``req_rsvd``            8          in    E3     reserved opcode
``req_credit``          2 x 8      out   E4     one-cycle pulse per freed queue entry, bit ``s*8 + c``
``notice_valid``        2          out   E4     one-cycle pulse at each lookup grant
``notice_client``       2 x 3      out   E4     client of the granted lookup
``pop_valid``           2          in    E7     pop one buffered response of ``pop_client``
``pop_client``          2 x 3      in    E7     client to pop
``rsp_tag``             2 x 6      out   E7     tag of the popped response
``rsp_data``            2 x 128    out   E7     entry and status of the popped response
``upd_valid``           1          in           update beat
``upd_sub``             1          in           sub-bank of the beat
``upd_row``             9          in           row
``upd_data``            120        in           entry data
``upd_mask``            15         in           byte mask, never zero
``upd_inject``          16         in           injection of this beat, INJECT format
``upd_credit``          2          out          one-cycle pulse when an update leaves the queue of sub-bank ``s``
``scrub_interval``      16         in           SCRUB_INTERVAL register
``err_corrected``       2          out          one-cycle pulse per corrected read
``err_uncorrectable``   2          out          one-cycle pulse per uncorrectable read
``err_row``             2 x 9      out          row of the event, valid with its pulse
``clear_done``          1          out          both sub-banks cleared after reset
``scan_en``             1          in           scan shift enable
``scan_in``             4          in           scan chain inputs
``scan_out``            4          out          scan chain outputs
======================= ========== ===== ====== ===========================================================

Each sub-bank queue holds ``QUEUE_DEPTH`` (4) lookups per client. The bank returns a queue credit for every entry
it frees and never receives a request without a credit. A pop is sent only for a (sub-bank, client) pair with a
buffered response, and the bank returns the oldest buffered response of that client. The update
queue holds 2 beats per sub-bank and is fed under the top's own credits. Every beat and the scrub interval are
registered at the bank's input, and the beat is then encoded once for both sub-banks. A full-mask beat is written
as encoded, and a partial one is merged and encoded again in the sub-bank's write slot.

10.3 Connections in the Top
---------------------------

Request steering is wiring and decode without a register. Bank ``b`` receives
``req_valid[c] = iss_valid[c] & (iss_index[c][2:1] == b)``, ``req_sub[c] = iss_index[c][0]`` and
``req_row[c] = iss_index[c][11:3]``. Credits connect as ``u_client.iss_credit[c*8 + sb] =
u_bank(sb/2).req_credit[(sb%2)*8 + c]``. The index of an uncorrectable event is reassembled as
``{err_row[s], b[1:0], s}``. The scan chains are assigned as follows.

============== ===================================
Chains         Level
============== ===================================
3:0            ``u_bank0``
7:4            ``u_bank1``
11:8           ``u_bank2``
15:12          ``u_bank3``
19:16          ``u_client``
22:20          top, ``clk``
23             top, ``reg_clk``
============== ===================================

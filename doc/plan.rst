=====================================
Cutworm-LMT Lookup-Memory Tile: Plan
=====================================

1. Design
=========

Cutworm-LMT is the lookup-memory tile of a router forwarding ASIC. The chip carries 32 tiles as its on-die table
pool, and each tile serves eight forwarding-pipeline clients. A tile holds 4,096 entries of 120 bits in 16 SRAMs
of 256 x 128 bits, under a (128,120) SEC-DED code. Each client sends one lookup per cycle, with a 64-bit key that
is hashed into one of four seeded table regions or with a direct index, and receives tagged responses out of
order. The table is written through a 160-bit AXI4-Stream update input with byte masks, and it is configured
through a register port on its own 200 MHz clock. A scrubber in each sub-bank repairs single-bit errors in the
background.

The tile is implemented in ASAP7 at 1.0 GHz, in a base revision and a final revision that adds per-entry hit
counting. Both revisions share the outline, the pins and the macro positions. This plan is the specification
with its floorplan and clocking. The behaviour at the ports and registers is specified in the interface document
(Cutworm-LMT Lookup-Memory Tile: Interface).

2. Levels and Names
===================

The tile is built in three levels. The bank and client partitions are hardened once and placed in the top. The
levels are listed below with the first cell estimates.

============== ================ ================================ ============== ==============
Level          Module           Instances                        Base cells     Final cells
============== ================ ================================ ============== ==============
tile top       ``lmt_tile``     one                              13,000         13,000
bank           ``lmt_bank``     ``u_bank0`` to ``u_bank3``       4 x 20,000     4 x 22,000
client         ``lmt_client``   ``u_client``                     18,000         18,000
whole tile                                                       111,000        119,000
============== ================ ================================ ============== ==============

The top contains the reset synchronizers ``u_core_reset`` and ``u_reg_reset``, the response allocator
``u_alloc``, the 8 x 8 response crossbar ``u_xbar``, the update unit ``u_update`` and the register block
``u_regs``. Request steering is wiring and decode. The clocks are ``clk`` (core) and ``reg_clk`` (register). The
modes are ``func`` and ``shift``. Top ports use the prefixes ``lk_`` (lookups), ``upd_`` (update stream),
``csr_`` (register port) and ``scan_``. The final revision is a variant of each level's configuration, not a new
level.

Each bank partition holds two sub-banks. A sub-bank owns two SRAMs, a request queue per client, a two-entry
update queue, an arbiter, an in-flight table, a scrubber and an eight-slot output buffer. The client partition
holds eight port units, each with a skid buffer, a hash unit, a four-entry issue window, eight credit counters and
a response register.

3. Lookup Pipeline and Latency
==============================

Every stage below is one core cycle. Edge E0 is the rising edge at which the port accepts a request. The stages
are given in the following table.

====== ========= =============================================================================================
Edge   Level     Stage
====== ========= =============================================================================================
E0     client    two-entry skid buffer, ``lk_req_ready`` is a register
E1     client    CRC fold, seed term and sub-bank decode into the four-entry issue window
E2     client    oldest window entry with a credit for its sub-bank issues, output register ``iss_*``,
                 credit counter decremented
E3     bank      write into the client's queue of the target sub-bank, the top's steering is wiring
E4     bank      arbiter grant, SRAM samples address and enable, ``req_credit`` and notice registers
E5     bank      read data and syndrome register. Client credit counter increments. Top allocator count
                 increments from the notice
E6     bank      correction and status, write into the output buffer. Top allocator registers its pops
E7     bank      output buffer read on the pop, output register ``rsp_*``
E8     top       client's 8:1 crossbar select into the crossbar register
E9     client    response register driving ``lk_rsp_*``
====== ========= =============================================================================================

A request accepted at E0 is presented on ``lk_rsp_valid`` in the cycle after E9, so the conflict-free latency is
9 cycles against the specification's limit of 13. The 4 cycles of margin are not spent on distance. A stage added
later needs a placed timing report that shows that the path cannot close otherwise.

4. Credit Loops and Buffer Sizes
================================

4.1 Credit Loops
----------------

Each client holds one credit counter per sub-bank, preset to ``QUEUE_DEPTH``. The credit is taken at issue (E2).
The bank frees the queue entry at its grant, which is at E4 at the earliest because the arbiter may grant the
entry written at E3. The bank registers the credit at E4, the client's counter increments at E5, and the issue at
E6 can use it. The loop is therefore 4 cycles. A client that sends every lookup to one sub-bank keeps one issue
per cycle going only if it holds at least 4 credits, so ``QUEUE_DEPTH`` must be at least 4. The top adds no
register on this loop, to avoid a 5 or 6 cycle loop that would limit a streaming client to 0.8 lookups per cycle.

The update unit in the top holds 2 credits for each sub-bank's update queue. A beat leaves the top's output
register at edge U, enters the bank's input register at U + 1, is written into the queue at U + 2 and is granted at
U + 3 at the earliest. The bank registers the returned credit at that grant, the top's counter increments at U + 4,
and the next beat can leave at U + 5. The update loop is therefore 5 cycles, and 2 credits let one sub-bank take 2
beats in 5 cycles. Beats to different sub-banks use different credits, so the stream runs at one beat per cycle
when its beats spread over the sub-banks. The 2 beats in 5 cycles are for one sub-bank alone. Partial beats
alternating over two sub-banks run at 8 in 11 cycles. Above the specified load, the rate over fewer than eight
sub-banks is free. The specified load of one update in 16 cycles needs a small part of that. An update whose mask
is partial also holds its sub-bank's row for the 4 cycles of its read-modify-write, which only delays a following
update to the same row.

4.2 Buffers
-----------

The buffer sizes and their reasons are given below.

======================== ======== =================================================================================
Buffer                   Size     Reason
======================== ======== =================================================================================
client skid buffer       2        a registered ready sustains one request per cycle with two entries
issue window             4        lets a request whose sub-bank has no credit be passed by younger ones. A
                                  two-entry window held from E0 to E2 accepts only 2 of 3 cycles
request queue            4        per client and sub-bank, ``QUEUE_DEPTH``, covers the 4-cycle credit loop
output buffer            8        per sub-bank. A slot is reserved from grant (E4) to pop (E7), 4 slots at one
                                  grant per cycle, so 8 slots cover the conflict-free rate twice
update skid buffer       2        a registered ``upd_tready`` sustains one beat per cycle
update queue             2        per sub-bank, with 2 credits held in the top. The stream carries one update
                                  in 16 cycles on average
in-flight table          3        one entry per cycle between a read and its write slot (offset 3)
======================== ======== =================================================================================

The output buffer counts a slot as taken from the lookup's grant, not from the write of its response two cycles
later, and a lookup is granted only while a slot is free by that count. A response therefore never finds the buffer
full. A pop takes the named client's oldest response, by an age order among the eight slots like the issue
window's. The responses of one client from one sub-bank therefore leave in the order of their writes, and a
buffered response leaves after at most 7 pops of its client from that sub-bank. With seven clients on one sub-bank
and an eighth on every sub-bank, the eighth's lookup finds at most 9 of its own ahead (skid buffer 1, window 4,
queue 4), and each of the 10 grants follows at most 7 to other clients. Its response waits behind at most 7 older
ones, and each pop follows at most 7 of the client from other sub-banks and 7 of the sub-bank to other clients. The
latency is therefore at most 9 + 10 x 8 + 8 x 15 = 209 cycles, an estimate that takes a grant in every cycle of the
sub-bank.

4.3 Sub-bank Arbitration
------------------------

Each sub-bank arbiter grants one SRAM access in every cycle. Its requesters in priority order are:

#. the reserved write slot of a read-modify-write or scrub read, 3 cycles after the read,
#. an overdue scrub read,
#. the head of the update queue,
#. the eight client queues, round robin,
#. a scrub read in an otherwise idle cycle.

An update and a scrub read are eligible only when their row matches no entry of the in-flight table, and an
ineligible requester is passed over. Lookups never check the table. A read-modify-write or scrub read enters the
table at its grant and leaves at its write slot. Both kinds use one write-slot offset of 3 cycles, so two reserved
slots never fall in the same cycle. The offset gives the read one cycle into the read register, one for
correction and merge into the slot register, and one for encoding into the SRAM write pins, so neither the
syndrome nor the encoder shares a cycle with the SRAM access. The reserved slot is always used, and the SRAM
stays idle in it when a scrub write-back is not needed or is cancelled. The arbiter therefore never waits for the
syndrome.

The in-flight table is a shift register of three positions indexed by the cycles left to the write slot. Row
matches against it are kept as registered flags next to each update-queue entry and next to the scrub pointer, so
the arbiter reads one flag per requester and no comparator lies in its loop.

The final revision adds the count drain to these requesters and a condition on counted lookups (section 4.5).

4.4 Update Visibility
---------------------

The interface document gives a visibility bound of 32 cycles. The derivation below counts edges from the
acceptance of an update beat at edge A. A lookup accepted at edge L reads its SRAM at L + 4 at the earliest.

========================================================= ============ ============================================
Step                                                      Edge         Note
========================================================= ============ ============================================
beat accepted into the top's skid buffer                  A
sent under a credit, top output register                  A + 1        no wait
bank input register                                       A + 2
written into the sub-bank's update queue                  A + 3
full write, or read of a read-modify-write                A + 4        head of queue, row not in flight
write slot of a read-modify-write                         A + 7        offset 3
row held by each earlier same-row access                  4 cycles     read, 2 cycles, write slot
earlier same-row accesses in the worst case               5            1 granted at A, 1 overdue scrub read, 2
                                                                       queued and 1 buffered updates
own read in the worst case                                A + 21       5 x 4 cycles and 1 idle-slot scrub read
                                                                       of another row
own write slot in the worst case                          A + 24
first lookup that reads after it                          L = A + 21   L + 4 > A + 24
========================================================= ============ ============================================

The top holds 2 credits per sub-bank, so at most 2 beats to one sub-bank are between the top's output register
and the head of its queue, and a third waits in the skid buffer. A beat gets the credit freed by the grant of the
beat two places ahead of it and reaches the queue 4 edges after that grant, so the credit return is hidden behind
the 4-cycle row hold of the beat directly ahead. At most one scrub read is pending in a sub-bank, and the next
interval start is at least 64 cycles away, so the window holds either one overdue or one idle-slot scrub read.
The table counts both, which makes it conservative by one cycle. Lookups never delay an update, because the update
head has priority over the client queues.

Inside the sub-bank the cycle model gives an exact bound: an update is in the SRAM at most 15 edges after it was
written into the update queue at a write-slot offset of 3 (run "subbank timed" in section 11.2, which fails at
14). The derivation above agrees with it: the beat enters the queue at A + 12 in that case and is written 12 edges
later, at A + 24. The port-level bound itself rests on this hand derivation, not on the models, which
leave out the top's skid buffer, output register and credit counters. The specification's 32 cycles keep 11 cycles
of margin. The bench run updates measures it with lookups accepted exactly 32 cycles after the beat while the
other clients load the same sub-bank.

4.5 Hit Counting in the Final Revision
--------------------------------------

The final revision keeps a 24-bit saturating hit counter in entry bits 119:96. A counted lookup reads its entry
like any other lookup, and its count goes into the sub-bank's combining buffer, in which each entry holds one row
and the number of counts pending for it. Repeated hits on one row therefore take one entry. A drain writes an
entry's counts to the table as a read-modify-write of the row: it reads and corrects the word, adds the count to
the counter with saturation, encodes it and writes it in the reserved slot 3 cycles later. It enters the
in-flight table like any read-modify-write, counts error events, and poisons an uncorrectable word. The drain
removes its entry from the buffer at its grant, so counts for the row that arrive later start a new entry. The
buffer has 2 entries, and each entry holds a row and a 4-bit count of up to 15. A row never has two entries.
What counting shows at the ports and registers, and the outcome wherever a counted lookup, an update, a drain and
a scrub meet on one row, are specified in the interface document, sections 3.6, 6.3, 7 and 8.

In the final revision the arbiter's requesters in priority order are:

#. the reserved write slot of a read-modify-write, scrub read or drain,
#. an overdue scrub read,
#. a drain when both entries of the combining buffer are taken,
#. the head of the update queue,
#. a drain of an entry whose count or age has passed its threshold,
#. the eight client queues, round robin,
#. a scrub read in an otherwise idle cycle, or else a drain.

The overdue scrub read ranks above the full-buffer drain. In the other order, counted lookups that refill the
buffer with the scrub's row keep that row in flight under one drain after another, and the scrub read waits without
bound (section 11.2). An entry is taken at the grant of the counted lookup that needs it, so the counted lookups
still in the pipeline are included when the buffer is full.

A drain takes the oldest entry whose row is eligible, and a threshold drain the oldest eligible entry that has
passed a threshold. A row is eligible for a drain when it matches no entry of
the in-flight table, no update-queue entry holds it and no counted lookup for it is still in the pipeline. A
drain is not needed for a row with an update waiting, because that update takes the row's counts. A scrub
write-back is cancelled when its row has an entry or a counted lookup in the pipeline, as when an update waits,
because the drain rewrites the word. The row is held in the in-flight table until the write slot, so the data
would be right either way, and the cancellation saves the write.

An update takes the counts pending for its row at its grant. A partial update adds them to the counter of the
word that it reads and then merges its masked bytes, so the counts survive unless the mask covers bytes 12 to 14.
A full update rewrites the whole entry, counter included, and drops them, since they were counted against the
entry that it replaces. If a counted lookup for the row is still in the pipeline at that grant, the entry stays
allocated with a count of zero, so that the arriving count has a place. Counts that arrive after the grant stay
pending for the new word and never block the update. An update therefore waits only for the in-flight table and
for the requesters above it, as in the base revision, and no pending count raises a drain on its behalf.

Two things lengthen that wait. The full-buffer drain ranks above the update head, and drains granted while the
head's row is held write in reserved slots after the row is free. While the head is eligible no lookup is granted,
so the buffer cannot fill again and at most one full-buffer drain is granted ahead of it. While a row is held for
its 4 cycles, the two cycles between the read and the write slot can grant two drains, whose write slots take
the two cycles after the row is free. A hand count of three row holds before an update (the access in flight when
it enters the queue, the entry ahead of it and an overdue scrub read) gives 15 + 3 x 2 = 21 edges from the update
queue to the SRAM write. The cycle model finds at most 18 edges with 2 entries, because the buffer cannot be
refilled for a second pair of drains within one hold (run count_update_18 in section 11.2).

From the port, the model of the top's update path (skid buffer, output and input registers, two credits) gives
the SRAM write at most 34 edges after the beat is accepted at edge A (run port_visible_34). The beats ahead of
it meet the same drains, so the port figure grows by 10 cycles over the base revision while the sub-bank figure
grows by 3. The figure also holds when the beat waits in the top's buffer behind a beat to another sub-bank that
waits for its own credit. A lookup accepted at
A + 31 reads its SRAM at A + 35, so the specification's 32-cycle visibility bound holds in the final revision
with one cycle to spare. The same model with counting switched off gives the base revision's A + 24 of section
4.4 exactly. Both figures are checked with at most 2 entries. A third entry could put one more drain ahead of an
update and take the spare cycle, so the buffer must not grow without a new model run.

A counted lookup is eligible only when its count has a place, which is an entry for its row that can still accept
counts or a free entry. Both are counted with the counted lookups still in the pipeline, as the output buffer's
slots are, so a free entry is taken at the grant and not when the count arrives. An entry accepts counts while its
count, with the counted lookups for its row in the pipeline, is below the entry's maximum. A counted lookup that is
not eligible stays at the head of its client's queue and is passed over, like a lookup without output-buffer
room. The other clients' queues go on, and the lookup is granted once a drain or an update frees an entry. Without
this condition a counted lookup granted while a full buffer's oldest row is held in flight finds no entry, and its
count is lost or overwrites another.

When a counted lookup is passed over for want of room, the round-robin pointer stays on its client instead of
moving past the client that is granted, so the next free entry goes to it. Otherwise clients whose grants move the
pointer past it can take every freed entry in turn, and it waits without bound (section 11.2). With the rule the
model passes a waiting counted lookup over for at most 7 lookup grants to other clients.

The decisions that the RTL implements are listed below. The model checked each of them at the reduced sizes of
section 11.2, where a count of 2 stands for the 4-bit count and a 2-bit counter for the 24-bit one.

======================= ===============================================================================
Item                    Decision
======================= ===============================================================================
entries                 2 per sub-bank, oldest first. With 1 entry the bounds are the same, but every
                        count is then drained at full-buffer priority ahead of the updates
entry                   row and a count of 0 to 15. A row has at most one entry
taken                   at the grant of a counted lookup whose row has no entry, with a count of 0
room                    the row's entry with its count plus the counted lookups of that row granted at
                        the two previous edges below 15, or else a free entry
count arrival           2 edges after the grant (E6), added to the entry of its row
full                    both entries taken
count threshold         an entry at 15 asks for a threshold drain. A row looked up counted in every
                        cycle then keeps 15 of each 19 cycles
age threshold           an entry is aged at the second tick of a 64-cycle counter after it was taken.
                        The model leaves the age free, so every bound above holds for any age
drain row               matches no in-flight entry, no update-queue entry and no counted lookup of the
                        row at the two previous edges
drain choice            oldest eligible entry, or oldest eligible entry past a threshold. The entry is
                        freed at the drain's grant
drain priority          below the write slot and the overdue scrub read when full, below the update head
                        when past a threshold, last in an idle cycle
update grant            takes the row's count. A partial mask adds it before the merge, a full mask
                        drops it. The entry is freed, or kept with a count of 0 while a counted lookup of
                        the row is in the pipeline. An update is never held by counts
scrub write-back        cancelled at its slot when the row has an entry, a counted lookup in the
                        pipeline or an update waiting
round robin             the pointer stays on a counted lookup passed over for room
pause                   every count is written 13 cycles after the later of a sub-bank's last lookup
                        grant and the cycle in which its update queue empties (run count_pause_13)
======================= ===============================================================================

The RTL settles the points below, which the model leaves open. The two room rules only delay a counted
lookup by a cycle, and a lookup without the count flag never waits for them.

======================= ===============================================================================
Item                    Decision
======================= ===============================================================================
room flag               one register for each client queue, formed in the cycle before from the entries
                        as they stand after that cycle's grant, so that the arbiter reads one flag for
                        each client
new head                a counted lookup that has just reached the head of its queue is ready in its
                        first cycle there only if an entry is free and every taken entry accepts a
                        count. From its second cycle the rule above holds exactly
row just taken          a waiting counted lookup without an entry for its row is given room, in the
                        cycle after another client's grant takes an entry, only if an entry is still
                        free
passed over             a counted lookup held by either rule keeps the round-robin pointer like one
                        without room
target entry            found at the grant by comparing the head's row with both entries. A new row
                        takes entry 0 if it is free and entry 1 otherwise
age                     a free-running 64-cycle counter in each sub-bank and a two-bit age in each entry,
                        so an entry is aged 64 to 128 cycles after it is taken. An update that keeps an
                        entry does not restart its age
add                     in the correction cycle (E6), into the corrected counter. The high 20 bits are
                        incremented beside the low 4-bit add and chosen by its carry
counter bytes           captured as read, corrected and added to, and then replaced by the bytes of the
                        beat that the mask covers. A mask over part of bytes 12 to 14 keeps the other
                        bytes of the sum, carry included
drain write             always made in its slot, also with a count of 0 (an entry that an update kept
                        empty and that then aged)
scrub cancel            the row of the write slot is compared with both entries at the slot
======================= ===============================================================================

5. Throughput
=============

The specification asks for at least 6 lookups per cycle on uniform random indices, with one update in 16 cycles
and the scrubber at its reset interval. Without conflicts (every client to its own sub-bank) every stage passes
one lookup per client per cycle: the skid buffer and the window sustain one request per cycle, the credit loop is
covered by the queue depth, each sub-bank grants one lookup per cycle, the allocator matches one pop per
sub-bank and client, and each client's crossbar slice delivers one response per cycle. The tile then returns 8
lookups per cycle.

With uniform random indices the eight clients collide on sub-banks. At the target of 6 lookups per cycle each
sub-bank serves on average 0.75 lookups per cycle, and the buffers absorb the collisions: the issue window lets a
client pass a request whose sub-bank has no credit, the request queues hold 4 lookups per client and sub-bank,
and the output buffer lets a sub-bank run ahead of the allocator. When several sub-banks hold responses for one
client, a single allocator iteration leaves sub-banks unmatched that a second iteration can still pair, so the
allocator runs two iterations in every cycle. The other users of the SRAMs take little of the capacity, as the
following table shows.

========================================== ====================== =================================
Load                                       Slots per cycle        Share of 8 slots per cycle
========================================== ====================== =================================
updates, one in 16 cycles, all partial     2 / 16 = 0.125         1.6%
scrub at interval 16, read and slot        8 x 2 / 1,024          0.2%
scrub at interval 1, read and slot         8 x 2 / 64             3.1%
========================================== ====================== =================================

The figure is measured by the bench's workload run and printed as ``lookups_per_cycle`` (to be measured).

The final revision must sustain at least 5.0 lookups per cycle with one lookup in eight counted. On uniform random
rows two counted lookups rarely share a combining entry, so each counted lookup costs a drain of two slots, its
read and its write slot. At 5.0 lookups per cycle a sub-bank then spends 0.625 slots per cycle on lookups, 0.156
on drains, 0.016 on updates and 0.002 on scrub, 0.80 in all. The base revision's workload run (run record RTL
Freeze, 6.95 lookups per cycle) keeps a sub-bank busy for 0.89 of its cycles, and at that load the final revision
would reach about 5.5 lookups per cycle. A counted lookup held for want of a combining entry (section 4.5) gives
its cycle to another requester, so it costs throughput only when nothing else waits. This estimate rests on the
base revision's busy fraction, and the final revision's workload run must measure the figure.

6. Floorplan
============

6.1 Outline
-----------

The outline is a first estimate from about 0.16 um\ :sup:`2` a cell. It is resized at RTL freeze from the measured
routed areas and then fixed for both revisions. The regions are listed below, from north to south.

===================== ======================== ===========================================================
Region                Size (um)                Contents
===================== ======================== ===========================================================
tile                  490 x 195 (2.5:1)
bank row, north       4 x (116 x 112)          ``u_bank0`` to ``u_bank3`` west to east, all R0
channels              6 wide                   between bank partitions, limit 12
top band              490 x 72                 crossbar, allocator, update unit, register block,
                                               monitor keep-out
client strip, south   490 x 11                 ``u_client``, clients 0 to 7 west to east
===================== ======================== ===========================================================

The width is 4 x 116 um of bank partitions and 3 x 6 um of channels, 482 um, with 4 um at each end. The height
is 112 um of bank row, 72 um of band and 11 um of client strip, 195 um. The outline in use, derived at RTL freeze,
is given in section 6.6.

6.2 Bank Partition
------------------

The four SRAMs (16.72 x 84 um each, pins on one long edge on M4) stand upright along the north edge of the
partition. The two SRAMs of a sub-bank face each other across a datapath column that holds the SRAM drivers, the
read select, the syndrome and the correction. The kit's SRAM has its pins on its west edge, so the western SRAM of
each pair is mirrored (MY) to face the column. The two pairs stand back to back in the middle, with no column at
the partition's east and west edges. A band along the south edge holds the request queues, the arbiters and the
output buffers. Every partition pin is on the south edge: sub-bank 0's response, credit, notice and error pins
under its west half, sub-bank 1's under its east half, and the request and update buses of both sub-banks in the
middle. The geometry at the first estimate is derived below.

========================================= ================= =======================================
Quantity                                  Value             Derivation
========================================= ================= =======================================
partition area                            12,992 um²        116 x 112
macro area                                5,618 um²         4 x 16.72 x 84
area for cells                            7,374 um²         12,992 - 5,618
SRAM row height                           84 um             macro height
south band height                         27.8 um           112 - 84, on the 0.27 um row grid
datapath column width                     24.6 um           (116 - 4 x 16.72) / 2
final netlist cell area                   3,520 um²         22,000 x 0.16
utilization with the final netlist        47.7%             3,520 / 7,374, against 54%
========================================= ================= =======================================

At the first estimate the macros set the outline and the utilization stays under the specification's 54%. To
reach 54% the area for cells must shrink to 3,520 / 0.54 = 6,519 um², a partition of about 12,137 um² (for
example 116 x 105 um). The column width and band height are therefore set from the measured routed area at RTL
freeze.

6.3 Client Strip
----------------

The client partition holds about 18,000 cells, 2,880 um² at 0.16 um² a cell. At the specification's 58% it
needs 4,966 um², which over a usable length of 475 um is 10.5 um, so the strip is about 11 um tall. A strip of
9 um would be at 67% before the usual 8 to 24% growth in placement. Each client's port unit sits in its eighth of
the strip, below its crossbar slice. Its lookup pins are on the south edge and its pins to the top on the north
edge, both within that eighth. The height is fixed from the routed area at RTL freeze.

6.4 Top Band and Monitor Keep-out
---------------------------------

The chip's process and temperature monitor needs a 20 x 20 um keep-out with no cells and no routing on M1 to M5.
It is placed at x 140 to 160 um and y 30 to 50 um from the tile's lower-left corner, between the client strip and
the bank row. Each client's crossbar slice (8:1 select and E8 register) sits in the band above its port unit. The
eight sub-bank response buses of 134 bits (128 data and 6 tag) run the band's length on M4 and M6, so every one of
them crosses the keep-out's column. The band height is set there, as derived below.

=============================================== ===================== =====================================
Quantity                                        Value                 Derivation
=============================================== ===================== =====================================
response bus bits crossing x = 150 um           1,072                 8 x 134
other signals crossing x = 150 um               about 700             requests, credits, updates, control
signals to pass                                 about 1,800
tracks beside the keep-out                      30 per um of height   usable horizontal tracks
tracks over the keep-out                        13 per um             M6 only
tracks in a band of height H                    30 (H - 20) + 13 x 20 = 30 H - 340
required height                                 72 um                 30 H - 340 >= 1,800 gives H >= 71.3
=============================================== ===================== =====================================

A band of 60 um gives only 1,460 tracks at the keep-out. Global routing of the top confirms the height before the
outline is frozen.

6.5 Pins and Layers
-------------------

Client pins are on the south edge, each client within its eighth. The update, register, clock, reset and scan
pins are on the west edge. The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

6.6 Outline for Both Revisions
------------------------------

The outline is derived from the routed areas of the base revision and holds for both revisions, whose outline,
pins and macro positions must be identical. The bank's routed cell area comes from the bank run whose SRAMs hang
on free-running leaves and the client's from the client run with 12 ps of hold and 15 ps of setup margin
(``runs/partitions_routed.rst``). The top band comes from the tile's global route of its placed database
(``runs/tile_routed.rst``). Cell area counts no tap, fill or decap cell.

========================================= ================= ==============================================
Quantity                                  Value             Derivation
========================================= ================= ==============================================
bank routed cell area, base               4,216.5 um²       25,915 cells
bank cell area, final netlist             4,638.2 um²       x 22,000 / 20,000
bank area for cells at 54%                8,589.2 um²       4,638.2 / 0.54
bank partition area                       14,207.1 um²      8,589.2 + 4 x 16.72 x 84
bank outline                              116 x 122.58 um   454 rows of 0.27 um, south band 38.6 um
client cell area with its spine           3,184.1 um²       20,813 cells at global route, clock spine
client core at 58%                        5,489.8 um²       3,184.1 / 0.58
client core height                        11.34 um          42 rows over 475 um, 5,386.5 um²
client outline                            475 x 11.88 um    core plus one row at each edge
port buffer rows                          2.7 um            the lowest row, five rows of lookup port
                                                            buffers and the strip's 1.08 um halo
guides across the keep-out column         1,212             M2 611, M4 402, M6 199 at x = 150 um
tracks across the column, 73.3 um band    4,706             64.2 per um of band height
top band                                  59.3 um           about 3,800 tracks, 33% used at the column
tile outline                              490 x 197 um      2.7 + 11.88 + 59.30 + 122.58 + 0.54, 2.49:1
channels between banks                    6 um              bank pitch 122 um
========================================= ================= ==============================================

The measured crossing needs far fewer tracks than the first estimate of 1,800 signals, so the band gives 10.4 um
to the bank row, 1.7 um to the client strip and 2.7 um to the lookup ports' buffers, and the tile keeps its 490 x
197 um. The outline first proposed a strip of 11.61 um from the client's first routed area (20,612 cells). Routed
on it with the seed copies, the client reached 62.4%, so the strip became 12.69 um, on which the client routed at
57.4% (run record Second Pass), under the 58% of the specification. The client's own clock spine (section 9.3)
then took 1,840 cells out of its tree and hold repair, and on 12.42 um the client reached only 56.2% at global
route. The strip is therefore settled at 11.88 um, 42 rows of core, on which the client stood at 59.1% at global
route (run record Third Pass). This height is frozen for both revisions, since the final revision adds no logic
to the client. Sign-off asks for a wire and a buffer of the tile's own on every lookup port, so the strip does
not abut the south edge. The die areas are 14,219.3 um² for the bank partition (116 x 122.58 um), 5,643.0 um² for
the client partition (475 x 11.88 um) and 96,530 um² for the tile.

7. Power
========

The specification limits static IR drop to 3% per rail. A cell inside a partition sees the drop of the top's grid
down to the partition's grid pins plus the drop inside the partition, so the limit is divided between the levels
as follows.

============== ============ =============================================================
Level          Share        Grid
============== ============ =============================================================
partition      1.0%         own grid up to M6 grid pins, M5 straps over the SRAMs
top            2.0%         M8 and M9 straps, joined through M7 to the partitions' M6 grid pins
tile           3.0%         sum of the two
============== ============ =============================================================

The M5 straps over each SRAM join its M4 supply pins.

The top's straps are 0.544 um wide on M7 at a pitch of 5.4 um and 1.6 um wide on M8 and M9 at 10.8 and 21.6 um.
A partition's current reaches its M6 grid pins only through the M7 straps above it, and the drop of the top is
set by how densely M7 and M8 stand over the partitions, not by M9. The sign-off analysis feeds each partition's
whole current into the grid near the partition's middle and its west end, so the client strip, with its 10 mW
under three M6 pairs, is where the drop peaks. With M7 at 10.8 um and M8 at 21.6 um, the routed tile of the second
pass dropped 2.54% (VDD) and 2.44% (VSS) there. The same analysis on the third pass's floorplan, with the
partitions loaded at their powers and no top cells, gave 2.52% with the old pitches, 1.01% with M7 at 5.4 um and
0.85% with M8 at 10.8 um as well (VSS 0.81% with M7 alone). Signals use under 1% of M7 in the tile, so the denser
straps cost no routing.

Each level's analysis loads its own grid with all the power that flows through it. A partition's sign-off run
loads its cells and SRAMs, each SRAM with its own power and the 3 mW that the specification counts, and takes its
M6 grid pins as ideal sources. Its 1.0% is therefore the drop from those pins to its worst cell. The tile's run
loads the top's own cells and, at each partition instance, that partition's total power from its own sign-off run,
as stated in the tile's sign-off configuration. A partition without a figure there fails the run. The SRAMs lie
inside the ``lmt_bank`` abstracts at the tile, so a figure per SRAM would match nothing there, and the partitions'
timing views carry no power. The top's 2.0% is therefore the drop from the M9 sources to the worst partition grid
pin or top cell with every partition drawing its full current. The two analyses meet at the M6 grid pins, so their
drops add and no cell sees more than 3.0%.

The partition powers that the tile's analysis uses are given below. They come from the partitions' sign-off runs
of the run record Partitions to Routing (section 3: the rebuilt bank with its SRAMs on ungated leaves, and the
client with 12 ps hold and 15 ps setup margins), at the TT corner on the bench's workload run. They are estimates,
because the SRAM's power rests on its typical-only view.

=================== ========= ============ ============ ============ ============
Instance            Count     Cells        SRAM view    SRAM, 3 mW   Total
=================== ========= ============ ============ ============ ============
``lmt_bank``        4         6.59 mW      11.35 mW     12.00 mW     29.94 mW
``lmt_client``      1         10.18 mW                               10.18 mW
all partitions                                                       129.94 mW
=================== ========= ============ ============ ============ ============

The column SRAM view is the power of the bank's four SRAMs from their Liberty, and the column SRAM, 3 mW is the
specification's figure for each SRAM, which the bank's sign-off adds to it. The 16 SRAMs are thus counted at
93.4 mW, 48 mW of it from the specification's figure. The partitions alone draw about 186 mA from the tile's grid
at the analysis's 0.7 V, and the top's own cells add to that. The top's own power comes from the tile's sign-off
run and is not yet recorded.

8. Timing Budgets
=================

8.1 Critical Paths
------------------

The tightest cycles are the sub-bank arbitration into the SRAM address pins, the SRAM read into the syndrome
register (about 240 ps with the 10% derate that the typical-only SRAM view needs), the read-modify-write
correct, merge and encode into the SRAM write pins, the two-iteration allocator (about 35 gate levels, SLVT
allowed, count flags registered so that few levels follow the pop), and the long wires of the partition
crossings. A buffered wire costs about 0.7 ps per um at the slow corner, and the longest crossing (client 0 to
sub-bank 7) is about 500 um, 350 ps. All SRAM figures rest on the typical-only view and are estimates.

8.2 Partition Port Budgets
--------------------------

Every signal between levels runs for one cycle from a register in one level to a register in the next. The
launching partition keeps 250 ps from its clock to the output pin, the top's wiring takes 350 ps, and the
capturing partition has the remaining 400 ps, from which the 30 ps uncertainty is still taken. A long input
therefore arrives at 600 ps, and a registered output leaves 750 ps for the outside. The 350 ps of wiring cover
500 um at 0.7 ps per um. With the bank pin rows (request and update buses in the middle of each bank's south
edge, each sub-bank's responses, credits and notices under its own half) and each client's pins within its
eighth, the longest route (client 0 to sub-bank 7) is about 430 um along the band and 72 um across it, which is
just inside that length. The budgets of each pin group follow in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 12 18

   * - Path
     - Launch
     - Capture
     - Input delay (ps)
     - Output delay (ps)
     - Route
   * - ``iss_*`` to ``req_*``
     - client E2
     - bank E3
     - 600
     - 750
     - up to 500 um
   * - ``req_credit`` to ``iss_credit``
     - bank E4
     - client E5
     - 600
     - 750
     - up to 500 um
   * - ``notice_*`` to allocator
     - bank E4
     - top E5
     -
     - 750
     - to the band's middle
   * - allocator to ``pop_*``
     - top E6
     - bank E7
     - 250
     -
     - about 150 um
   * - ``rsp_*`` to crossbar
     - bank E7
     - top E8
     -
     - 750
     - up to 500 um
   * - crossbar to ``xbar_*``
     - top E8
     - client E9
     - 350
     -
     - about 40 um
   * - update unit to ``upd_*``, ``scrub_interval``
     - top
     - bank
     - 600
     -
     - up to 500 um
   * - ``upd_credit``, ``err_*``, ``clear_done``
     - bank
     - top
     -
     - 750
     - up to 500 um
   * - ``scan_en``
     - tile pin
     - every flip-flop
     - 300 bank, 400 client
     -
     - buffer tree in each level
   * - ``seed_fold`` to client
     - top
     - client
     - 600
     -
     - up to 500 um
   * - ``table_ready``, ``rst_n`` to ``lk_req_ready``
     - top
     - tile port
     - 250
     - 450
     - combinational, up to 245 um in the client
   * - ``lk_req_*``, ``lk_rsp_*``, ``lk_req_ready``
     - tile port
     - tile port
     - 450
     - 450
     - client pins on the tile edge

Logic between a long input and its first register must fit in the 400 ps capture share. The bank therefore
registers the update beat and the scrub interval at its edge, before the encoder and the scrubber's interval
compare. This adds one cycle to the update path and none to the lookup pipeline.

The pop is the one short input. It comes from the allocator's register in the middle of the top band, at most
about 150 um away (about 50 ps of clock-to-output and 105 ps of buffered wire at SS), and leaves the bank 750 ps for
the slot match and the 8:1 read of the output buffer. The first routed bank missed that read by 29 ps with 700 ps
(runs/partitions_routed.rst). The scan enable also
arrives early, because each level needs most of the cycle for its buffer tree. ``table_ready`` and the partition
reset are the only combinational paths through the client partition. Their registers are placed next to the
middle of the client's north edge, and from there they reach the farthest ``lk_req_ready`` pin in
1,000 - 250 - 450 - 30 = 270 ps, for a route of up to 245 um and one AND gate. The client's lookup pins face the
tile's pins, so they take the tile's 400 ps budgets plus 50 ps for the tile's port buffers and clock offset. The
values are those of each level's functional constraints and are checked by the first placed timing of each
level.

9. Clocks and Resets
====================

9.1 Clocks
----------

The clocks and modes are given below.

============ ============= ========== ====================================================================
Clock        Mode          Period     Notes
============ ============= ========== ====================================================================
``clk``      ``func``      1.0 ns     SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps, hold 8 ps
``reg_clk``  ``func``      5.0 ns     asynchronous to ``clk``
both         ``shift``     10 ns      ``scan_en`` = 1
============ ============= ========== ====================================================================

Hold is also checked at the FF corner. The register port's signals cross between the clocks only through the
four-phase level handshake. The request level goes through an ``lmt_sync`` into ``clk`` and the acknowledge level
through another into ``reg_clk``. The held write, address and data registers on ``reg_clk`` are captured on ``clk``
only after the synchronized request is seen, and the read data on ``clk`` is captured on ``reg_clk`` only after the
synchronized acknowledge, so both buses are stable for at least two cycles of the capturing clock. Every path
between the two clocks is therefore bounded at 1,000 ps (one core cycle), except ``scan_en`` into the register
clock's scan flip-flops, bounded at 2,000 ps from its reference arrival, and not checked for hold. The asynchronous
reset inputs are bounded at 1,000 ps to their synchronizers. Both exceptions carry their reasons in the top's
constraints.

9.2 Clock Gating and Scan
-------------------------

Wide registers written under an enable (queue slots, output-buffer slots, read-data registers, window entries,
crossbar registers) are clocked through ``lmt_clock_gate``, a wrapper of the ASAP7 ICG cell with its test enable
on ``scan_en``. Every gate's enable includes its domain's reset, so a gated flip-flop sees its synchronous reset
edge. A gate is clocked ahead of its registers by its own delay and its subtree, so an enable that follows a late
input has little time. The request queue slots are therefore enabled by registers alone: the free slot under the
write pointer takes the push bus every cycle, and a push only ever lands in that slot.

There are 24 scan chains: 4 in each bank partition, 4 in the client partition, 3 on ``clk`` in the top and 1 on
``reg_clk``. No chain mixes clocks, and no chain ends on the first stage of a synchronizer. The reset synchronizer
cells are kept out of the chains. Chains are stitched after synthesis, and the chain lengths are to be measured.

9.3 Clock Trees
---------------

Each level builds its own tree after placement (``flow/lib/cts.tcl``, settings in ``flow/LEVEL/clock.tcl``). The
trees use LVT buffers (BUFx4, BUFx8, BUFx12) and are estimated on M5, whose resistance is about a third of the
platform's default for clock wires.

The bank partition uses the stock tree builder with leaf clusters of at most 40 um. Its SRAM clock pins are taken
off the clock net before the tree is built, because the builder would otherwise give the SRAMs a macro tree of
their own, clocked well before the registers that they talk to. Each SRAM then gets a twin of its nearest
ungated leaf buffer, driven from the same net.

The client strip and the tile's band are long and narrow, and there the stock builder clocked one end up to 54 ps
(client) and 90 ps (tile) after the other, because its first levels ran longer wires to one side and its leaf
nets reached 160 um. Both therefore have a spine of their own design (``flow/lib/spine.tcl``).

* The clock port feeds a trunk of BUFx12 buffers, at most 60 um apart, to the middle of the long axis.
* From there a binary tree of BUFx12 buffers runs along the axis to 16 taps, evenly spaced. Both halves of every
  branch have the same buffers and the same length of wire, so every tap is reached at the same time.
* Each tap drives, for the registers of its stretch, a fixed depth of one mid buffer (BUFx12, at most six leaf
  buffers) and one leaf buffer (BUFx8, at most 24 registers). The leaf clusters come from halving the stretch's
  registers at the median of their longer side until each fits.
* Clock gates hang on the taps. The stock builder adds the tree below each gate and the tree of ``reg_clk``.
* Gated branches and leaves whose mean arrival is more than 10 ps early get a delay buffer ahead of them, and a
  late gate a stronger cell, in three passes.

The spines' figures are given below. Arrivals are at SS from the sign-off runs' parasitics unless marked.

============ ============ ============ =============== ============ ============= =========================
Level        Spine row    Tap pitch    Taps in use     Mean arrival Spread        Run
============ ============ ============ =============== ============ ============= =========================
client       5.94 um      29.7 um      16              343.9 ps     324.5-376.6   target check, third pass
tile band    57.0 um      30.6 um      14              702 ps       668-735       clock tree stage, estimate
============ ============ ============ =============== ============ ============= =========================

The tile's spine runs at y = 57 um, between the monitor keep-out and the bank row, from a trunk of five buffers
that leaves the west clock port along the band. Its root gets a BUFx12 of its own, so that the registers' delay
chain has a single load beside it.

At the tile, the partitions' registers are clocked later than their clock pins by their own mean insertion
delay, which their timing views contain (bank 250.7 ps, client 334.9 ps at SS). Each partition pin is reached by
a branch of BUFx12 buffers from the trunk's end at the band's middle, and the farthest pins (``u_bank0`` and
``u_bank3``, about 200 um from the middle) set the time at which the top's registers must be clocked. The band's
spine is delayed behind the trunk's end by one HB4 delay cell until its mean arrival reaches the latest
partition's registers, and each earlier partition gets a chain of delay cells ahead of the BUFx12 that drives its
pin. The arrivals are measured again after each chain, in up to three passes. The delay cells come in steps of
55 to 70 ps, so in the clock-tree stage of the third pass the partitions' registers ended from 39 ps before to
30 ps after the band's mean. Routed, one crossbar branch of the band is 60 ps late at SS (run record Third Pass),
so the spine's balance on the M5 estimate does not yet hold on routed wires.

The constraints are then read again, so that the port budgets count from the registers' mean arrival, and timing is
repaired at SS for setup and at SS and FF for hold. The measured insertion delay and skew of each level are given
in the run records and the README.

9.4 Resets
----------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Functional flip-flops use synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. Each reset therefore goes through a ``lmt_reset_sync`` of two
DFFASRHQNx1 cells, kept out of the scan chains, which asserts asynchronously and releases after two edges of its
clock. ``u_core_reset`` synchronizes ``rst_n`` to ``clk``. ``u_reg_reset`` synchronizes the AND of ``reg_rst_n``
and ``rst_n`` to ``reg_clk``, so the register port is held in reset by either reset. Each partition and each top
unit registers its incoming reset once and resets its logic from that register. The synchronizer output gates the
handshake outputs (``lk_req_ready``, ``upd_tready``, ``csr_ack``, and the start of a register transfer on either
side) directly, so no transfer is accepted at the edge at which a reset takes effect. The core half of the
register crossing is reset by the core reset and by the register port's reset, brought into ``clk`` through an
``lmt_sync``, so it stays in reset until the register-clock half has left it.

The minimum lengths follow from what each reset must reach. The derivation is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset
     - Chain that it must clear
     - Minimum
   * - ``rst_n``
     - ``u_core_reset``, distribution register and every core flip-flop (2 ``clk`` edges). ``u_reg_reset``,
       distribution register and the register-clock half (2 ``reg_clk`` edges, 10 ns)
     - two ``reg_clk`` edges, 10 ``clk`` cycles. The specification's value is 16 ``clk`` cycles
   * - ``reg_rst_n``
     - ``u_reg_reset`` and the register-clock half (2 ``reg_clk`` edges). The synchronizer into ``clk`` and the
       core half (3 ``clk`` edges). A handshake in flight returns to idle within one round trip of about 6
       ``reg_clk`` cycles
     - 6 ``reg_clk`` cycles. The specification's value is 8 ``reg_clk`` cycles

Because both synchronizers hold their outputs low for two edges after the release, a shorter pulse would still
reset every flip-flop. The specification's lengths keep margin over the derivation. The bench runs resets_core,
resets_reg and resets_both apply each reset at exactly that length, and pass.

After the core reset, each sub-bank clears its 512 rows in 256 cycles (both SRAMs in parallel), and the ports
stay closed until the clear is done, about 260 cycles after the release of ``rst_n``. The scrubber's interval
timer starts at the end of the clear, and its first read is due at once.

10. Cell Estimates and Queue Depth
==================================

``QUEUE_DEPTH`` may be 4, 5 or 6. It is set after trial synthesis to bring the tile nearest 111,000 placed
cells. The measured counts are recorded in the run record of the first synthesis and summarized below.

============== ============ ================ ================ ================
Level          Estimate     Depth 4          Depth 5          Depth 6
============== ============ ================ ================ ================
``lmt_bank``   20,000       18,452           19,108           19,749
``lmt_client`` 18,000       14,432           14,432           14,432
top, own       13,000       16,871           16,871           16,871
whole tile     111,000      105,111          107,735          110,299
placed tile    111,000      112,914          about 115,500    about 118,100
============== ============ ================ ================ ================

The client's credit counters are 3 bits wide at every depth, so only the bank changes. Every depth lands above
111,000 placed cells, so ``QUEUE_DEPTH`` is 4.

11. Verification
================

11.1 Reference Model and Testbench
----------------------------------

The reference model (``tb/lmt_ref_model.sv``) is untimed SystemVerilog, used by the testbench's scoreboard. It
holds the table, the registers, the hash and the code, and it accepts every outcome that the interface document
leaves free (old or new entry within the visibility bound, any response order). The self-checking top-level
testbench (``tb/lmt_tile_tb.sv``) is written from the specification by someone other than the RTL's author. It
has at most twelve runs, together under 40 seconds. The reset runs hold each reset for exactly the
specification's minimum length.

The runs are listed below by their ``+test`` argument. A run ends with ``BENCH PASS`` only when every response
and register value matched the reference model and no check failed, and a watchdog ends a run that hangs. In every
run ``csr_rdata`` must be 0 while ``csr_ack`` is low, checked at each change of either output, so that a reset
inside a ``reg_clk`` cycle is seen. Their results are recorded in the run records, and none is claimed here.

================ ===================================================================================
Run              Checks
================ ===================================================================================
workload         unloaded latency (``lookup_latency_cycles``, at most 13), then uniform random lookups on
                 all clients with one update in 16 cycles and the scrubber at its reset interval
                 (``lookups_per_cycle``, at least 6)
permutation      every client to its own sub-bank with the scrubber stopped, one accept per client per
                 cycle and 8 responses per cycle (``permutation_lookups_per_cycle``), then every client on
                 one sub-bank, one lookup per cycle (``hotspot_lookups_per_cycle``)
updates          full and partial masks, all-zero mask dropped with INJECT still armed, back-to-back
                 read-modify-writes to one row under lookups, the 32-cycle visibility bound under load, and
                 the update beat rate (``update_beats_per_cycle``)
registers        reset values, read-only and unmapped addresses, field widths, back-to-back transfers,
                 seeds steering the hash, reserved opcodes, error counters and their clear
ecc              injected single errors in data, check and parity bits, double errors, poison under a
                 partial update, clean write of a corrected word, counter clear, scrub of planted errors
scrub_hazard     scrub write-back against same-row full and partial updates swept across the scrub read,
                 and interval 1 under random traffic (``scrub_interval1_lookups_per_cycle``)
resets_core      core reset from a random state, mid-traffic with a register read pending, in each cycle of
                 a register write and read, and at 10 points over the acknowledge cycle of a STATUS or
                 SCRUB_INTERVAL read and the cycle before it
resets_reg       register reset mid-traffic, in each cycle of a register write, and at the same 10 points of
                 a read
resets_both      both resets with random offsets, a write cut by them, and an access right after them
hot_subbank      seven clients send direct lookups to one sub-bank and the eighth to every sub-bank, in every
                 cycle for 4,000 cycles with the scrubber stopped. In eight rounds every sub-bank is the hot
                 one and every client the eighth once. Every lookup is answered within 209 cycles
                 (``hot_subbank_latency_cycles``)
================ ===================================================================================

The four-state check (``tb/lmt_xcheck_tb.sv``) simulates the tile in Icarus without initial values, applies
both resets, then sends one lookup, one update and one register read, and fails when ``lk_req_ready``,
``lk_rsp_valid``, ``upd_tready`` or ``csr_ack`` is unknown after reset. Its option ``+xcheck_selftest`` forces one
output unknown to show that the check fails. ``make -f tb/tb.mk bench`` runs every bench run and ``make -f tb/tb.mk
xcheck`` the four-state check.

The final revision's bench is the same testbench built with ``+define+LMT_FINAL`` (``make final-bench``). It
keeps the ten runs above with the count flag clear, so that they check the final RTL with no lookup counted, and
adds the ten runs below. The final revision's runs and hot_subbank can be chained in one simulation by a
comma-separated ``+test`` list, so that the twenty fit into twelve runs at sign-off.

In these runs the model holds each counter as a range. A write that replaces the counter (a full mask, or a
partial mask over all of bytes 12 to 14) starts an epoch, and a partial mask that leaves those bytes continues
it. A counted lookup belongs to the epoch of the entry that its response carries, or to a later one if the
response left before a following update became visible, so the model keeps for each epoch the counts that
certainly belong to it and those that may. Every response is checked against that range, and its counter must
not be below one read back from the same epoch before the lookup was accepted. After each phase the runs pause
for the time that the interface document gives (section 3.6), read back every row that they used with uncounted
lookups, and compare each counter with the model, exactly wherever no count was left open. A partial mask that
covers only part of bytes 12 to 14 merges into a counter that must be known, so it is sent only while no counted
lookup to its row is open. The counterexamples of the cycle model that each phase repeats are listed in section
11.2.

=================== ===============================================================================================
Run                 Traffic and checks
=================== ===============================================================================================
count_update        One update in 8 cycles to row R for 2,000 cycles, with masks that leave bytes 12 to 14 alone,
                    while seven clients send counted lookups to R in every cycle, so that R has a count pending
                    whenever an update heads its queue. Then one counted lookup to a new row and one update to it
                    under the same traffic, four times each with a partial mask that leaves bytes 12 to 14 alone,
                    one that covers them and a full mask. Then, 16 times, two partial updates to row S of sub-bank
                    X and a third beat to X, which waits in the top's buffer for a credit, and a beat U to row R of
                    sub-bank Y, while counted lookups to other rows keep both combining buffers full and both
                    scrubbers run at interval 1. After a core reset, with each client on a sub-bank of its own
                    and the scrubber stopped, a client sends six counted lookups to a row among uncounted lookups
                    in every cycle, then a full update or a partial one over bytes 12 to 14 to the row, once with
                    the row in entry 1 and once in entry 0. Last, a counted lookup to a new row of an idle
                    sub-bank and an update to the row accepted 2 cycles before to 12 cycles after it, with a full
                    mask or one that leaves bytes 12 to 14 alone, so that the update reaches its queue in every
                    cycle around the drain. Checks: client 0's lookups accepted 32 to 34 cycles after a beat see
                    its update, the update stream never stalls, every counter equals the counted lookups to it
                    (masks that leave bytes 12 to 14 alone) or lies in the range that the interface document
                    allows, an update over the counter drops the counts held for its row, and no update is lost
                    to a drain.
count_full          Clients 6 and 7 keep one sub-bank busy with uncounted lookups, so that its scrub reads turn
                    overdue, and the read of row 0, which holds a single-bit error, is timed by client 5's lookups
                    of it. The read of row 2j then falls 256 j cycles later. Row 2j takes two counts 40 cycles
                    before its read, which leaves one free entry, and counted lookups to new rows A and B are aimed
                    at the cycle after the read and the cycle after that, swept over seven offsets on 14 rows. A
                    second phase has client 1 send uncounted lookups and client 2 counted lookups to new rows in
                    every cycle, and client 0 one counted lookup to a new row at four offsets. A third phase, after
                    a core reset, has client 0 look row 0 up counted in every cycle and client 1 new rows, with a
                    single-bit error in row 1 and the scrubber at interval 1. Checks: every lookup is answered,
                    every row of the three sub-banks reads its exact count, and CORRECTED_COUNT is 1 three scrub
                    intervals after the write.
count_hot           All eight clients send counted lookups to row R of one sub-bank in every cycle for 1,000
                    cycles. Then client 0 sends counted lookups to R at spacings of 1 to 4 cycles while the others
                    send counted lookups to 16 other rows of the sub-bank, in 12% of the cycles and then in every
                    cycle. Then each client is on a sub-bank of its own, with the scrubber stopped. A client sends
                    one counted lookup among uncounted lookups in every cycle, once with the row in entry 1 and
                    once in entry 0, and lookups of the row 24 to 220 cycles later. Last come 64 rounds of bursts
                    to otherwise idle sub-banks: counted lookups to new rows A and R, then 11 more to R, or 4 more
                    to R, one to a new row B and 7 uncounted lookups. Checks: every lookup is answered, every
                    counter equals the counted lookups to it after each pause, the counter read by the later
                    lookups follows the age bounds of the interface document (section 3.6), and a burst loses at
                    most 3 or 5 cycles against one response per cycle (two for each drain and one for a counted
                    lookup that reaches the head while both entries are taken).
count_mixed         Every client looks up 24 rows in every cycle, half of them through hashed keys and all of them
                    also directly and with reserved opcodes, half of the lookups counted, while one beat in 4
                    cycles carries a mask of each kind for 3,000 cycles and the scrubber runs at interval 1 over
                    single-bit errors in four of the rows. A beat that replaces or merges into a counter is sent
                    only while no counted lookup to its row is open, and the row then takes no counted lookup until
                    40 cycles after the beat's acceptance. Checks: every counter equals the model's single value.
                    The option ``+count_selftest`` drops that rule and must make the run fail.
count_saturate      In every sub-bank, counters preset to 0xFFFFF0, 0xFFFFFF, 0xFFFFFE (through a partial mask over
                    bytes 12 to 14), 0x00FFF8 and 0x7FFFF4 take 40 counted lookups each, and one preset to 0xFFFFF8
                    takes 20 while three partial updates that leave its counter arrive. Then every row takes 40
                    more. Checks: every counter is exact after each pause and stays at 0xFFFFFF once it is reached.
count_scrub         Rows 2j of a busy sub-bank hold single-bit errors, and two counted lookups are sent to each at
                    an offset of -40 to +8 cycles from its scrub read, timed as in count_full, with CORRECTED_COUNT
                    read after each row. Then, after a core reset, every client looks up 16 rows with single-bit
                    errors in each of two sub-banks, half of the lookups counted, while the walks pass over them at
                    interval 1. Checks: each row adds one or two corrected events besides those of the lookups. A
                    row whose counts were taken 8 or more cycles before its read adds exactly two, because the
                    pending counts cancel the write-back and the drain reads the word again, and one whose counts
                    came 4 or more cycles after adds exactly one. Every counter is exact and every row reads clean
                    at the end.
count_uncorrectable Double errors in data, counter, check and parity bits of four rows and single errors in a data
                    and a counter bit of two more, with the scrubber stopped. Three rounds of one counted lookup at
                    a time, each drained alone, then 64 counted lookups from every client to one poisoned row, 32
                    more around two partial updates that leave its counter, a full update and 16 counted lookups.
                    Checks: every drain of a poisoned word counts an uncorrectable event and leaves it poisoned,
                    the first drain of a corrected word counts it and writes it clean, the error registers match,
                    every counter is exact, and the row reads clean after the full update.
count_reserved      Reserved opcodes with the count flag set, one at a time, then among counted direct and hashed
                    lookups, to a word with a double error, one with a single error, plain rows and the rows of the
                    counted lookups, then from every client to one row. Checks: a reserved opcode is answered 9
                    cycles after acceptance without conflicts, with status 04 and a zero entry, no error event is
                    counted, and only lookups with opcodes 0 to 4 count.
count_reset         A core reset 0 to 9 cycles after a burst of counted lookups under counted traffic to 32 rows,
                    with a counted lookup to every row waiting through the table clear, then a register reset and
                    both resets under the same traffic. Checks: after a core reset every row holds only the count
                    of the lookup accepted in the first cycle with ready high, and a register reset changes no
                    count.
workload_counted    As workload, with one lookup in eight counted: the unloaded latency of counted lookups
                    (``counted_lookup_latency_cycles``, 9 exactly and at most 13), then 4,000 cycles of uniform
                    random lookups with one update in 16 cycles and the scrubber at its reset interval
                    (``counted_lookups_per_cycle``, at least 5.0), then every row of the table read back. Its
                    partial masks cover all of bytes 12 to 14 or none of them.
=================== ===============================================================================================

``make final-bench-fails`` plants each fault of ``tests/cases/final_bench_*.patch`` in a copy of the final
revision's RTL and requires one run to fail on the check written for it. The faults repeat the cycle model's
seeded faults of section 11.2 where the ports can show them and break the rules of section 4.5: room unchecked or
taken from the stored count, a drain with a counted lookup of its row in the pipeline or outside the in-flight
table, an update held while counts are pending, a full update that keeps them, a partial mask over bytes 12 to 14
that keeps the counter, a counter that wraps, a scrub write-back kept while counts are pending, an overdue scrub
read that waits for an idle cycle, a scrub that never writes back, drains that count no error event, write nothing
over a corrected word or do not poison, a reserved opcode that keeps its count flag, the first counted lookup after
a core reset dropped, lookups held for five cycles after each drain, and a counted lookup made ready one cycle
late. Six more repeat mutants that earlier versions of the bench let through: entry 1 that refuses a count in the
cycle after one, the next head's count flag read also from a stale queue slot, an update pushed into its queue
compared with the entries on a wrong row, an update that leaves the counts of entry 1, entries that never age,
and an entry taken with the age of its last use. Two faults of files that both revisions share are planted as well,
as in ``make bench-fails``: a pop that takes the client's lowest slot instead of its oldest, which hot_subbank
rejects, and ``csr_rdata`` cleared one ``reg_clk`` edge after a reset, which resets_reg rejects.

Two of the model's faults were planted in the RTL and not exposed by any traffic tried at the ports: the
round-robin pointer that moves past a counted lookup without room, and the full-buffer drain ranked above the
overdue scrub read. With two entries a freed entry reached the waiting lookup within a few cycles, and the scrub
read found a cycle without a full-buffer drain, so these two rules rest on the cycle model alone. A lookup without
room that holds the other clients was not exposed either, for the same reason.

11.2 Sub-bank Ordering Models
-----------------------------

The ordering inside a sub-bank (read-modify-write, scrub write-back, updates and, in the final revision, the count
drain) is model-checked in Murphi with Rumur, and the rules below were fixed by the models before the bank RTL of
each revision was written. ``make -C model model`` runs the three models outside CI, with the verifiers compiled
at ``-O2 -mcx16`` and two threads. Each model has seeded faults (a
constant ``SEEDED_FAULT``) that must make it fail. The models are described below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Model
     - Contents
     - Checks
   * - ``model/lmt_messages.m``
     - Untimed messages in one sub-bank with 2 rows, 2 clients of 2 lookups each, 3 updates of any kind, 2
       scrub reads and 2 bit errors: lookup request and response, RMW read data and write slot, scrub
       request, data, write-back and release, with arbitrary delays. A message that a state does not expect is
       an error.
     - One writer per row, RMW merged over its predecessor, writes in acceptance order, no stale scrub
       write-back, a lookup returns a version between the stored one at its request and the last accepted,
       no stuck state before every accepted update is written.
   * - ``model/lmt_subbank.m``
     - The sub-bank cycle by cycle with 2 rows and 2 clients: SRAM word per row, the in-flight table as a shift
       register, the 2-entry update queue, the client queues with the round-robin pointer, the scrub timer
       and the output buffer count, with exactly the arbiter priority of section 4.3 and no other stall.
     - No lost update, write order, one in-flight entry per row, no full write to a row in flight, a damaged
       word always reads as uncorrectable, no write into a full output buffer, and an update written within
       a bound after it enters the update queue.
   * - ``model/lmt_subbank_count.m``
     - The final revision's sub-bank cycle by cycle: the contents of ``lmt_subbank.m`` without the output
       buffer, plus the combining buffer, the counted lookups at the two edges after their grant, the drain as
       a requester with the priority of section 4.5, and a 2-bit saturating counter in each word. Optional
       parts are the client queues of 3 clients with the round-robin pointer, and the top's update path (skid
       buffer, output and input registers, 2 credits returned 2 edges after the grant).
     - Every counted lookup counted exactly once in the word it belongs to, with saturation, one entry per
       row, no count arriving without an entry, one writer per row in flight, write order, and exact bounds on
       the update's wait from its queue and from the port, on the wait at the head of the top's buffer, on the
       overdue scrub read, on a counted lookup passed over for room and on the pause after which no count is
       pending.

The product of the lookup queues and the update-wait observer does not finish within five minutes, so the cycle
model runs in two configurations. The lookups configuration has client queues of depth 1, an output buffer of 2
slots with pops and a scrub interval of 4 cycles. The timed configuration lets any lookup be eligible or not in
each cycle, which covers all lookup traffic, and adds the update-wait observer at a scrub interval of 8 cycles.
The results of the model runs are given below, with the times of one ``make -C model model`` run on a shared
machine.

========================= ============== ========================== ============ ========
Run                       Write offset   Result                     States       Time (s)
========================= ============== ========================== ============ ========
messages                  none           pass                       10,689,143   52
subbank lookups           2              pass                       504,992      75
subbank lookups           3              pass                       1,605,280    244
subbank timed, bound 10   2              pass                       345,222      33
subbank timed, bound 9    2              fails, as expected
subbank timed, bound 15   3              pass                       1,552,800    167
subbank timed, bound 14   3              fails, as expected
========================= ============== ========================== ============ ========

The bound is the number of edges from the write into the update queue to the SRAM write, so it is exact: 10
edges at offset 2 and 15 at offset 3, for any lookup traffic, any mix of updates and any scrub interval of 8
cycles or more. The RTL uses offset 3.

The models fixed the following rules:

#. Read-modify-write and scrub use one write-slot offset (2 or 3, both checked). Different offsets let two
   reserved slots collide (an RMW at g with offset 3 and a scrub at g + 1 with offset 2 both reserve g + 3).
#. The reserved slot is always consumed, even when the scrub write-back is not needed or is cancelled.
#. The in-flight table holds one entry per offset cycle, and a row leaves it at its write slot. A row-writing
   access to the same row is granted at the write slot plus one at the earliest and reads the written word.
#. Updates and scrub reads check every valid in-flight entry. Lookups are never checked. An ineligible requester
   is passed over in priority order, so an overdue scrub of a row in flight does not block the update head.
#. Two read-modify-writes to one row are granted in update-queue order, the second reading the first's merged
   word. The update queue issues its head only, and a blocked head also holds an entry behind it.
#. A full update is a single write at its grant and never enters the in-flight table.
#. A scrub read of a row with an update waiting is allowed. The write-back is cancelled at its write slot when
   either update-queue entry holds that row.
#. At most one scrub read is pending. A pending read at the next interval start becomes overdue, and the row
   pointer advances at the scrub read's grant.
#. An uncorrectable read under a read-modify-write writes the merged word poisoned, and the scrubber never writes
   an uncorrectable word back.
#. A lookup is eligible only while 8 minus the buffered responses minus the lookups granted at the two previous
   edges is above zero.

The counterexamples found with seeded faults are covered by bench runs, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Fault
     - Failing trace
     - Test
   * - Scrub read not entered into the in-flight table
     - Scrub read of row R with a single-bit error at g, full update of R granted at g + 1, old corrected word
       written back at the slot, update lost
     - bench run scrub_hazard
   * - Write-back delayed instead of cancelled
     - Update to R waits at the slot, write-back held, update written at g + 3, held write-back writes the old
       word at g + 4
     - bench run scrub_hazard, full and partial updates
   * - Update wait one edge short of the bound
     - Three partial updates to one row back to back, the scrub read of the same row turns overdue and takes
       the third one's grant
     - bench run updates, visibility bound under load

The models also show that a sustained update stream to one sub-bank can hold off that sub-bank's lookups, because
the update head has priority over the client queues. The interface document states this limit on lookup latency.

The final revision's model, ``model/lmt_subbank_count.m``, runs at the smallest sizes at which counts, drains and
updates collide: 2 or 3 rows, 1 or 2 combining entries, an entry limit of 2 counts and a counter that saturates at
2, so that a lost, a doubled and a saturated count are all visible. The update, port and counted-lookup runs keep
only the control state and an entry limit of 1. A ghost counter per row adds every counted grant with saturation and
restarts at an update that replaces the counter, and whenever nothing is pending for a row its stored counter must
equal it. Without client queues, one lookup input stands for every queue head and is granted when it is eligible and
nothing ranks above it, which covers all lookup traffic. The age of an entry is a free input, so the runs hold for
any age threshold. An observed update is always partial, because its mask changes nothing before its grant, and no
update arrives behind it, because none can delay it. The top's buffer is modelled for one sub-bank. A beat to
another sub-bank ahead of the observed one is represented by holding the observed beat for up to the measured wait
at the head of the buffer, 13 edges (8 in the base revision). The runs and their results are given below, from the
same ``make -C model model`` run, except count_update_18_three, which was added afterwards and run alone.

=========================== ======== ====== ================================================ ============ ========
Run                         Entries  Rows   Result                                           States       Time (s)
=========================== ======== ====== ================================================ ============ ========
count_data                  2        2      pass, with single-bit errors                     3,742,054    136
count_masks                 2        2      pass, with masks that cover the counter          4,821,384    145
count_update_18             2        3      pass, update written 18 edges after its queue    1,916,682    48
count_update_18_three       3        3      pass                                             2,165,262    59
count_update_17             1        2      fails, as expected
count_scrub_4               2        2      pass, overdue scrub read within 4 edges          185,240      4
count_scrub_3               2        2      fails, as expected
count_drain_over_scrub      2        2      fails, as expected, full-buffer drain first
count_room_7                2        3      pass, passed over by at most 7 grants            3,868,296    156
count_room_7_one_entry      1        2      pass                                             267,364      7
count_room_6_one_entry      1        2      fails, as expected
count_room_unfair           2        3      fails, as expected, pointer moved past it
count_pause_13              2        2      pass, no count pending after 13 edges            426,644      11
count_pause_12              2        2      fails, as expected
port_base_head_8            none     2      pass, base revision                              453,618      6
port_base_head_7            none     2      fails, as expected
port_base_visible_24        none     2      pass, base revision, held 8 edges                397,706      7
port_base_visible_23        none     2      fails, as expected
port_head_13                2        2      pass, sent within 13 edges of reaching the head  7,728,494    186
port_head_12                1        2      fails, as expected
port_visible_34             1        2      pass, written 34 edges after acceptance, held    4,230,058    146
                                            13 edges
port_visible_34_two_entries 2        2      pass, not held                                   6,686,422    151
port_visible_33             1        2      fails, as expected
=========================== ======== ====== ================================================ ============ ========

The counted-lookup runs use the client queues with no updates, and the pause run a scrub interval of 16 cycles,
so that it holds one scrub read at most, as the real interval does. The other runs use a scrub interval of 4
(data) or 8 cycles, which puts more scrub reads into a window than the real interval allows. The bounds hold for
that heavier load, and at the real interval they may be lower. Every bound is exact at the size of its failing
run, and the bounds with 2 entries are upper bounds that the larger size did not exceed. With 3 rows a third
entry changes nothing, and a run with 3 entries and 4 rows was stopped unfinished at five minutes.

The final revision's model fixed the rules of section 4.5, and the following ones were changed by it:

#. The overdue scrub read ranks above the full-buffer drain. The order first planned lets the drains of the
   scrub's row hold the scrub read off without bound.
#. The round-robin pointer stays on a counted lookup passed over for room. With the plain pointer a counted
   lookup waits without bound.
#. The in-flight accounting of the combining buffer takes the entry at the grant and counts the lookups granted
   at the two previous edges against the entry's limit. The drain of a row waits for those lookups.
#. The sizes of section 4.5 (2 entries) are the largest for which the visibility bound is checked. The hand
   count of 21 edges is not reached, but the update path from the port reaches the 34 edges of the hand
   derivation, so the 32-cycle bound keeps one cycle to spare and no more.

Each counterexample's traffic is repeated by a phase of a bench run of section 11.1, as listed below. The first
three were found with the rules first planned, the others with seeded faults (``SEEDED_FAULT`` 1 to 7) and with a
bound one edge short. ``make final-bench-fails`` plants seeded faults 1 to 7 in the RTL, and the run named for
each rejects it. The traffic of the two bounds meets count_update's check that a lookup accepted 32 cycles after
a beat sees its update. The first two rules rest on the model alone.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Fault
     - Failing trace
     - Test
   * - Full-buffer drain above the overdue scrub read
     - The scrub read of R turns overdue while a drain of R is in flight. Counted lookups to R and to another
       row granted in the gaps fill the buffer, and the next full-buffer drain of R is granted as R leaves the
       in-flight table, ahead of the scrub read. The pattern repeats for as long as the lookups go on.
     - model runs count_scrub_4 and count_drain_over_scrub. The traffic of count_full's third phase passed
       with the fault planted in the RTL
   * - Round-robin pointer moves past a counted lookup held for room
     - Three clients, one entry. Client 0 waits with a counted lookup to R. Client 1's uncounted grants move
       the pointer to client 2, whose counted lookup to a new row takes each entry that a drain frees.
     - model runs count_room_7 and count_room_unfair. The traffic of count_full's second phase passed with
       the fault planted in the RTL
   * - Update held while counts are pending for its row (fault 3)
     - A partial update to R heads its queue. A counted lookup to R is granted while R's drain is in flight,
       so a count is pending again when the drain ends, and the update waits past 18 edges.
     - count_update, first phase
   * - Count room not checked (fault 1)
     - Counted lookups to R in three consecutive cycles. The third count reaches an entry that is already at
       its limit.
     - count_hot, first phase
   * - Room from the stored count only, entry taken at arrival (fault 2)
     - R's entry holds one count below its limit. Counted lookups to R at two consecutive edges both see
       room, and the second count overflows the entry.
     - count_hot, second phase
   * - Drain with a counted lookup of its row in the pipeline (fault 4)
     - A counted lookup to R at g, an age drain of R at g + 1 frees the entry, and R's count arrives at g + 2
       without an entry.
     - count_hot, second phase
   * - Full update keeps the pending counts (fault 5)
     - A count is pending for R when a full update of R is granted. A later partial update takes it and adds
       it to the new word, whose counter then holds a count of the old entry.
     - count_update, full masks
   * - Drain not entered into the in-flight table (fault 6)
     - Drain of R at g and a partial update of R granted at g + 1, two writers of R in flight.
     - count_update, first phase
   * - Counter wraps instead of saturating (fault 7)
     - A drain adds 2 counts to a counter of 1, which wraps to 0.
     - count_saturate
   * - Update wait one edge short (count_update_17)
     - One entry. The observed partial update to R waits behind a partial update to R and an overdue scrub
       read of R. In each hold a counted lookup to the other row fills the buffer, so a full-buffer drain is
       granted ahead of the update head as the hold ends, and its write slot follows 3 cycles later.
     - count_update, first phase
   * - Visibility one edge short (port_visible_33)
     - Two partial updates ahead of the observed beat each meet a full-buffer drain ahead of their grant, as
       in the trace above, and the observed beat leaves the top's buffer with the credit that the first of
       them returns.
     - count_update, second phase

A third rule that no bench traffic exposed, that the other clients' lookups go on while a counted lookup waits for
room, is not checked by a model run either. The model's arbiter passes every ineligible queue head over by
construction, as the RTL's does, because each client's ready flag includes its room (section 4.5).

The base revision's models leave out the top's update skid buffer, output register and credit counters, the
client's credit loop, the allocator and the response order. They run at reduced sizes (2 rows, 2 clients, client
queue depth 1, 2 output slots, scrub intervals of 4 or 8 cycles, versions modulo 4) and do not assert round-robin
fairness. The code itself, the INJECT register, the error counters, the table clear after reset and a reset in
mid-traffic are not modelled.

The final revision's model leaves out the output buffer, which counting does not change, and uncorrectable words,
because a drain poisons them on the read-modify-write path that the base model and the bench run ecc cover. A
partial mask that covers only part of bytes 12 to 14 is not modelled. The counted-lookup runs have 3 clients and no
updates, and their bound of 7 grants is not a bound for 8 clients. The top's buffer is modelled for one sub-bank,
with a beat to another sub-bank ahead replaced by the measured hold. The entry limit of 15 and the 24-bit counter
are represented by 2 counts and a 2-bit counter, and more than 2 entries are not checked.

12. Sign-off
============

Each level is judged by the installed ``signoff`` command with its configuration in ``signoff/``: the testbench on
RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in every mode at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets, electrical rules, placement, routing,
antennas, the power grid and static IR drop, DRC and LVS. The project's own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy, and the floorplan and scan targets. CI runs the lock, design and bench checks and the
flow through global placement on every change. The bank and client partitions are run whole before the top.
Every miss stands in ``signoff/pending`` with its figure until a full run passes at every level. Every level of
both revisions has passed in runs of its own on one build (run records Eighth Pass and Ninth Pass), and again in
release 1.0's ``make signoff`` from a clean checkout of 51b6155, in which flat timing of the base revision missed
by 2.0 ps (run record Eleventh Pass).

The tile is timed at sign-off on its partitions' timing views, which carry no axis for an input's slew and leave
the partitions' own derates out of every arc (Integration, section 2.3). Flat timing is therefore the
check of every path across a partition pin, and the tile's fix stage takes each partition input's derate share,
measured on the routed partition by ``flow/lib/derate.tcl``, off the views' slack before it judges the pin.

The tile's port budgets count from the register nearest the mean clock arrival, which the sign-off tool's
procedure finds among the registers of the session, leaving hardened blocks out. Sign-off reads the tile with its
partitions as views, one corner a session, so the reference is one of the top's own registers, chosen at that
corner. A flat session holds every level's registers and would choose among them all: on the ninth pass's final
revision a register of ``u_bank1`` 18.8 ps later than the top's. Flat timing therefore first writes, for each mode
and corner, the constraints with the reference registers that the tile's own session finds at that corner
(``flow/flat_sdc.tcl``), and reads those (run record Tenth Pass).

Every stage runs with a pinned thread count and must repeat itself: a rebuild from a clean checkout wrote the
bank's and the client's databases byte for byte as the build before it (run record Ninth Pass). The tile's
floorplan did not, since it filled the error stage's rows in the sorted text of instance handles, which are
memory addresses; the order is now written out (``flow/lmt_tile/error_stage.tcl``), and the tile rebuilt byte
for byte from its floorplan to its final database and views (run record Tenth Pass, section 3).

``make signoff`` runs as steps that record their exit status in ``build/signoff_status`` and never stop make, so
that every step runs even when an earlier one fails and the target then fails if any did. Under ``make -k -j3
signoff`` the steps that need no other run side by side: the partitions' sign-offs and the final bank beside the
tile's stages, the base's scripts beside the final tile. Run one after another, the whole took longer than a
working session (run record Tenth Pass).

13. Final Revision Flow
=======================

13.1 Tree of the Final Revision
-------------------------------

The final revision is built as a change order on the frozen base. The base's RTL, constraints and scripts stay as
they are, so that make rebuilds the base databases unchanged. The final RTL is the base RTL with the patch
``eco/final.patch`` applied to a copy, and the final revision is built by the base's own rules and scripts in a
tree of its own, ``build/final/tree``. The tree holds copies of the Makefile, the flow, the constraints and the
testbench, the patched RTL and a build folder of its own. Every stage stamp there hashes the tree's copies, so no
stamp of the base moves, and a change to a base script reaches the final revision through the copy at its next
build. No rule of the final revision names a base file as a prerequisite, because make would then check, and
could restart, the base.

The patch changes the bank's modules and adds constants to the package, and leaves the client's and the top's
logic as it is. The levels are therefore built as listed below.

========== ============================ ============================================ ==============================
Level      Start                        Work                                         Sign-off configuration
========== ============================ ============================================ ==============================
bank       patched RTL                  synthesis and every later stage, with the    ``signoff/final/lmt_bank.toml``
                                        base's floorplan scripts
client     base's routed client         none, the files are read as they are         ``signoff/final/lmt_client.toml``
tile       base's routed tile           change order onto the final partitions'      ``signoff/final/lmt_tile.toml``
                                        views (``eco/tile_eco.tcl``)
========== ============================ ============================================ ==============================

13.2 Bank Partition
-------------------

The bank's floorplan script derives the SRAM positions, the pin rows and the power grid from the outline of
section 6.6 and finds the SRAMs and the ports by query. Synthesized again from the patched RTL, the final bank
therefore gets the base's outline, pins, SRAM positions and grid with no change to any script. Its utilization is
measured on the routed database by the target check with ``REVISION=final``, against the 54% of the specification
from which section 6.6 derives the outline.

The final bank's register tree clocks the request queues by the south pins about 45 ps after the mean, so hold
repair pads the request inputs at FF after the route stage's last setup repair, and the first build missed setup
at SS by 13.0 ps there. The final bank therefore takes one change-order round on extracted parasitics, which
repairs hold and then setup and routes the bank again (run record Final Partitions). Its settings are appended to
the tree's copy of the bank's setup by ``make final-tree``, so no base script or stamp changes.

13.3 Tile Change Order
----------------------

The tile keeps its routed base database. OpenROAD's ``read_db`` replaces the abstracts that were read from LEF
before it, so the tile keeps those that it was routed with, and the change order first compares each final
partition's abstract with the one in the database: size, every pin shape and every obstruction. Any difference
stops it, since the tile's wires would no longer fit the partition. The partitions' timing views are the final
ones. On extracted parasitics at SS and FF the change order repairs slew and capacitance, then hold and setup,
with the margins of the tile's own stages, and never removes a buffer of the base. The nets that the repair
touches are timed on their placement estimate, and the swap stage of the base (threshold-voltage swaps on the
routed database) follows the route. Cells that the repair left
alone are locked during legalization, so that only new and resized cells move. The detailed router of this
release reads no wires of a routed database, so every signal net is then routed again from a new global route
and, after fill, in detail, as in the route stage. Where the final views leave setup above -30 ps and hold above
-5 ps, the change order keeps the routed tile instead, and the base's swap and fix stages follow it. The change
order edits no clock net, and in the final tile the fix stage has moved no port register's clock pin up its
chain (run record Thirteenth Pass). The tile's tree was balanced against the base partitions' insertion delay, so the
change order reports each partition's clock pin arrival plus its stated insertion delay against the mean arrival
at the top's registers, and a partition that moved shows there.

13.4 Checks
-----------

Each final configuration includes the level's locked limits and adds a goal of at least 5.0 counted lookups per
cycle, from the testbench's counted workload run. Its frozen table starts from the base's routed database and
keeps what the table below lists. The client's start is the base's routed DEF, because sign-off takes no start
that is the final layout's own file.

========== ========================================================================================
Level      Kept equal to the base
========== ========================================================================================
bank       ports, pin shapes, pin order, die and core
client     ports, netlist, clock tree, placement, cells and fill, pin shapes, pin order, die and core
tile       ports, pin shapes, pin order, die and core, logic up to sizing and buffers, clock tree
========== ========================================================================================

The frozen table does not compare rows, track grids, macro positions or the supply grid, so
``eco/check_frozen_floorplan.tcl`` compares them for every level, with the blockages, and fails on any shape of
the base that is missing or any that is new.

The commands of the final revision are listed below. ``make signoff`` runs the final revision's steps beside
the base's (section 12), and ``make handoff`` runs the final revision's part after the base's.

============================ ==========================================================================
Command                      Does
============================ ==========================================================================
``make final-views``         the final tree, the bank to GDS and views, the tile's change order, final
                             stage, GDS and views
``make final-signoff``       the above, ``signoff`` on the three final configurations, then flat timing,
                             scan shift, the layout targets, the frozen floorplan and the IR sum
``make final-handoff``       the final revision's hand-off, written and checked in the tree, in
                             ``build/handoff_final``
``make final-frozen-fails``  the frozen floorplan check rejecting a moved SRAM and an added strap
``make final-eco-fails``     the tile's change order stopping on a partition abstract that differs
============================ ==========================================================================

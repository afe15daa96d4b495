===============================================
Run Record: First Synthesis and the Queue Depth
===============================================

1. Run
======

Each level was synthesized at full size with the project's Yosys script (``make lmt_bank-synth`` and the other
levels), with every unit and all 16 SRAMs at their planned size. The partitions are synthesized alone and the
top with the partitions as black boxes. The counts are of mapped cells, SRAMs included, before scan swap and
placement repair. These first counts were taken from the working tree while the RTL of commit f0876ec was
being completed, so they name that commit only approximately. The depth study below is on commit e76a733
exactly.

2. Counts
=========

The counts of the first synthesis are given below with the plan's estimates.

============== ============ ================= ======== ========= ===============
Level          Estimate     First synthesis   Flops    Clock     Std-cell area
                                                       gates     um2
============== ============ ================= ======== ========= ===============
``lmt_bank``   20,000       17,706            5,455    92        2,821
``lmt_client`` 18,000       14,432            3,665    56        2,194
top, own       13,000       16,871            2,670    19        2,257
whole tile     111,000      101,127           28,155
============== ============ ================= ======== ========= ===============

The bank grew to 18,452 cells at commit e76a733, when its update beat and scrub interval got input registers at
the partition edge (bank_place). The tile is then 105,111 cells at synthesis.

3. Queue Depth
==============

``QUEUE_DEPTH`` sets the request queues in the bank. The client's credit counters are 3 bits wide for every
depth from 4 to 6, so the depth moves only the bank. The bank at commit e76a733 was synthesized once for each
depth, in a copy of the checkout with only the package changed.

============ ============= ===================== ================================
Depth        Bank cells    Tile at synthesis     Tile placed (estimate)
============ ============= ===================== ================================
4            18,452        105,111               112,914 (measured sum)
5            19,108        107,735               about 115,500
6            19,749        110,299               about 118,100
============ ============= ===================== ================================

At depth 4 the placed figure is the sum of the placed levels (bank 18,901 four times, client 16,988, top
20,322). For depths 5 and 6 the bank's growth at placement (449 cells) is added to its synthesized count. The
specification counts placed cells, and every depth lands above 111,000 once placed, so the depth is kept at 4,
the nearest (112,914 placed). A depth under 4 would need a credit loop shorter than 4 cycles.

4. Notes
========

The top's own logic is 30% over its estimate. Most of it is the crossbar (8,744 cells in a trial synthesis of
that unit alone) and the allocator (4,653). The client is 20% under its estimate. Neither was changed to move
the count, since no cell is added or removed to reach a size.

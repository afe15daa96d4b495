===================================
Run Record: Partitions to Routing
===================================

1. Runs
=======

``make lmt_bank-views lmt_client-views`` takes each partition from its placed database through the clock tree
(``4_cts``), global route with repair (``5_1_groute``, ``5_2_repair``), fill, detailed route (``5_route``) and
the final stage, which writes the database, DEF, netlist and extracted SPEF, and then the abstract and one
timing view per corner (SS, TT, FF), each in a session of its own. Timing in the stage reports is at SS and FF
together, with 5% OCV and the 30 ps and 8 ps uncertainties. The final stage's figures use parasitics extracted
with the kit's rules. Sign-off extracts its own.

2. Clock Tree
=============

The first tree of the client had a register skew of 264 ps (158 to 422 ps of insertion at SS), and hold repair
stopped at its buffer limit::

  [INFO RSZ-0032] Inserted 3643 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The bank's first tree clocked its SRAMs at 409 ps against 134 ps for some registers (275 ps of skew), and hold
repair added 2,247 buffers. Grouping the registers by the clock gate above them showed the cause: the tree
builder clocks a gate with a shallow subtree about 35 ps before the mean and one with a deep subtree about 40 ps
after it, and the SRAM buffers were placed at the SRAM pins, inside the macros' rows.

======== ======== ========== ======== ======== =========================================
Branch   Levels   Registers  Mean ps  Max ps   Note
======== ======== ========== ======== ======== =========================================
ungated  10       513        338.5    345.7    client, first tree
gated    6        296        304.5    320.5
gated    7        1,718      330.6    351.4
gated    8        892        357.3    369.7
gated    9        246        375.4    382.1
======== ======== ========== ======== ======== =========================================

The fix balances each gated branch toward the mean (a delay buffer ahead of an early gate, a stronger gate for
a late one, three passes) and hangs each SRAM on a twin of its nearest leaf buffer, placed beside that leaf
(``flow/lib/cts.tcl``). After it the client's registers arrive within 333 to 376 ps, and hold repair took 228
buffers in the bank. The client's inputs that the top drives were given 50 ps of hold budget (the top's share),
while its lookup inputs keep the tile's 0 ps, which still costs about 1,700 hold buffers there.

A later sign-off run of the bank found its gate simulation failing (``status 02`` where ``00`` was expected in
the first lookups) and four SRAM clock pins that differ from the RTL: the nearest leaf had been a leaf of a gated
branch. Leaves behind a clock gate are now excluded, so each SRAM hangs on the free-running register tree.

3. Routing
==========

The routed bank of 00d86b6 missed setup by 28.9 ps (TNS -1,118 ps) on two paths that the RTL had to change::

  g_subbank[0].u_subbank.g_queue[3].u_queue.g_slot[1].u_gate.u_icg/ENA   slack -28.92
  rsp_data[98]$_SDFF_PN0_/D                                              slack -28.79

The request queue's slot gate was enabled by the request that arrives from the client at 600 ps, while the
gate is clocked about 140 ps before the registers and needs 77 ps of setup. The slot under the write pointer is
now enabled whenever it is free, from registers alone. The output buffer's read follows the allocator's pop,
whose register in the top band is at most 150 um away, so its input budget went from 300 to 250 ps. The bank's
``clear_done`` is now registered at the partition edge. With these and a setup margin of 15 ps the bank repaired
to +1.7 ps at global route.

The client, routed at the same commit, closed at +4.9 ps and +0.5 ps of hold with no routing violation. Its
sign-off run then found four seed pins on its west edge (M4) shorted to VSS::

  fail shorts: 4 shorts: VSS to seed_fold[1] on M4 at 0.274 0.819 um, ...

The M2 to M5 via stacks of the first M5 strap, 0.3 um from the west edge, lay under those pins. The strap now
stands half a pitch in, at 2.7 um, in the client and the tile.

The sign-off run of the rebuilt bank passed gate simulation, equivalence, structure, timing (setup +2.8 ps at SS,
hold +6.0 ps at FF), routing, DRC, LVS and IR (0.38%). It fails only the slew limit on 9 data pins (at most
323.5 ps against 320 ps) and on 4 clock pins at TT (60.6 ps against 60 ps), and has no run record yet. Its
power at TT on the workload run is 29.94 mW, of which 23.35 mW is in the SRAMs (11.35 mW from their
typical-only Liberty and the 3 mW each that the specification counts). The client's whole run passed all but
setup (-38.5 ps), hold at FF (-1.9 ps on 2 scan inputs), slew on 4 pins (389 ps) and the run record, with 0.39%
of IR drop and 10.2 mW at TT.

An ECO stage that repaired the routed database with extracted parasitics and routed the touched nets again was
tried once on both partitions. Its detailed route reported 555,176 violations at 60% of the first pass, so the
run was stopped and the stage taken out of the flow. The hold margin of the clock and route stages was raised
from 6 to 12 ps instead, since the partitions lost up to 8 ps of hold from the global-route estimate to
extraction.

4. Results
==========

The final stage's figures of each run are given below.

========= =========================== ======== ========= ======== ======== ======= ======= =====
Level     Run                         WNS ps   TNS ps    Hold ps  Cells    Util.   SLVT    DRC
========= =========================== ======== ========= ======== ======== ======= ======= =====
bank      00d86b6, first              -28.9    -1,118.3  +0.8     22,153   54.5%   3.6%    0
bank      RTL and pop budget, 6 ps    +1.0     0         -0.2     22,266   54.7%   3.4%    0
bank      12 ps hold margin           -0.2     -0.2      +2.9     24,321   56.8%   3.3%    0
bank      SRAMs on ungated leaves     +2.8     0         +2.9     25,915   58.4%   3.2%    0
client    00d86b6, first              +4.9     0         +0.5     19,632   60.8%   2.5%    0
client    strap moved                 -14.0    -174.6    -2.5     19,610   60.8%   2.6%    0
client    12 ps hold, 15 ps setup     -38.5    -1,089.5  -4.3     20,612   62.4%   2.6%    0
========= =========================== ======== ========= ======== ======== ======= ======= =====

The client's worst paths run from the seed-fold registers through the key hash into the issue window's
sub-bank field (``g_port[2].u_port.u_window.entry_subbank``). Its slack moved by 43 ps between runs whose
netlist was the same, with the pin positions and the repair margins changed, so that path has no margin and needs
an RTL change to close, which this pass did not make. Utilization is cell area over the core less the macros,
without taps, fill and decap.

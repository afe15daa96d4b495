=======================
Run Record: Sixth Pass
=======================

1. Causes
=========

The fifth pass left the tile with setup -17.6 ps on the allocator's grant loop, -16.8 ps on ``upd_tready``, hold
-4.7 ps on 9 scan inputs, 27 slew pins and 71.45 ps of clock-pin slew at the core reset synchronizer. A read of its
reports and of the change-order round's log gave these causes.

============================================ =================================================== ==========================================
Finding                                      Cause                                               Fix
============================================ =================================================== ==========================================
setup misses on paths that the round had     every flop is the RVT ``SDFHx1`` that the scan      a threshold-voltage swap stage on the
met, lost to its new routes                  swap maps to, and the repair commands may not       routed database (``flow/lib/swap.tcl``),
                                             touch scan flops; the round's own re-route moves    ahead of the final stage: no wire changes
                                             paths by about 35 ps
``upd_tready`` -16.8 ps                      the reset synchronizer's RVT flop (clock to output  same stage: the flop becomes SLVT
                                             130 ps at SS) ahead of ten wire buffers
slew on ``bus_data`` broadcasts (455.7 ps)   the round's re-route took ``bus_data[695]`` from a  the round aims 30% below the slew limit
                                             bank pin from 25 to 36 fF; the round's last slew    (was 15%), and its repair times the nets
                                             repair found 30 nets and changed none, because      that it touches on their placement
                                             the nets that the repair touches had only           estimate (``estimate_parasitics
                                             wire-load models (EST-0027)                         -placement`` under the round's SPEF)
clock-pin slew 71.45 ps at TT                the leaf that reaches the synchronizer was sized    the round gives such sinks a leaf buffer
                                             up to BUFx12 and still drives a long wire to its    of their own, fed from the leaf's input
                                             five pins                                           and placed among them
============================================ =================================================== ==========================================

The swap stage reads the round's database and SPEF at SS and FF. It first makes the drivers of pins over the
slew limit SLVT, then walks every path under a setup margin of 10 ps from its start and moves each cell one
threshold voltage faster while the endpoint gains and no path through the cell falls under 5 ps of hold (or
under its own hold slack, if that is less). Hold paths under 5 ps get the opposite walk. Clock buffers are left
alone, since they move every path of their registers. The stage keeps the routed wires, so its figures need no
new route, and it writes its database before any extraction.

The session's own worst slack is not updated through the swaps (it read -1,506 ps where its path report and a new
session read +10.9 ps), so the stage writes no figures and the final stage reports them.

2. Swap Stage on the Fifth Pass's Tile
======================================

The stage was first run on the fifth pass's change-order database (flow of this pass with the fifth pass's
round). It made 3 of 4 slew drivers faster and 32 cells on 91 endpoints under the margin (8 of them flops, among
them ``u_core_reset.u_stage2``), and found no cell on the 18 hold endpoints under 5 ps that could be slowed: the
scan inputs are driven straight from an RVT flop's output. The final stage read setup +10.9 ps, TNS 0 and hold
-4.8 ps. The SLVT share stayed at 7.0%.

The sign-off run on it (``--out build/signoff_A6``) gave ``SIGNOFF OPEN lmt_tile`` with 26 checks passing.

============================== ============================== ==============================
Check                          Fifth pass                     Swap stage on it
============================== ============================== ==============================
setup at SS                    -17.6 ps, 28 endpoints         +10.9 ps
output setup at SS             -16.8 ps (``upd_tready``)      met
hold at FF                     -4.7 ps, 9 endpoints           -4.7 ps, 9 endpoints
pins over the slew limit, SS   27, worst 455.7 ps             24, worst 455.7 ps
clock-pin slew at TT           71.45 ps on 5 pins             71.59 ps on 5 pins
port-register skew at SS       42.6 ps                        42.6 ps
routing, DRC, LVS              pass                           pass
IR drop                        0.86%                          0.85%
============================== ============================== ==============================

The swaps close setup without a new route. Hold, slew and the clock-pin slew need new cells and wires, which the
round of the next section places.

3. Change-Order Round with Placement Estimates
==============================================

The round was then run again from the fifth pass's routed database with the causes of section 1 fixed: a
placement estimate under the round's SPEF for the nets that the repair touches, a slew margin of 30%, and the
split of a leaf whose sinks stay over 62 ps at SS after sizing. The estimate is made after the clock edits and
the SPEF read over it; made before them, it stopped the first repair command with EST-0104. The round split one
leaf (the core reset synchronizer's four sinks and a neighbour onto ``clkeco_split_0``), inserted 257 slew
buffers in 168 nets (77 in 71 in the fifth pass), 577 hold buffers and 12 setup buffers, resized 122 cells and
routed every net again with 0 violations. The flow's own figures at SS and FF follow.

=============================== ============ ============ ============ ==========
Stage                           setup WNS    setup TNS    hold WNS     cells
=============================== ============ ============ ============ ==========
routed, extracted               -50.5 ps     -324 ps      +0.1 ps      27,578
change-order round, extracted   -103.1 ps    -1,145 ps    -4.7 ps      28,433
swap stage, final               -18.7 ps     -131 ps      -4.9 ps      28,433
=============================== ============ ============ ============ ==========

The round left one path at -103.1 ps: ``_29614_`` (NOR2x1, RVT) drives ``select[7]`` 52 um to its west over
23 fF with a 363 ps edge, into a register clocked 104 ps before the allocator's. The swap stage made the driver
SLVT and took the path to meet, and made 118 cells faster on 85 endpoints. The allocator's counts and grants stay
at -18.7 ps: the round's new routes took them 49 ps under zero, about 17 ps more than in the fifth pass, and
their cells were SLVT already or held by the hold floor. The stage found no cell to slow on the 19 hold
endpoints. The log's hold lines of this run carry the counts of an edit made to the script while the stage ran
(a faster capturing flop, since dropped); it swapped nothing, as the committed stage does not. A separate
session on this database showed why it was dropped: a faster capturing flop needs more hold at its scan input
(``capture_addr[4]``: -4.67 ps as RVT, -4.75 ps as LVT, -6.27 ps as SLVT).

The hold misses have one cause in both passes. The registers that the round clocks later for their setup
(``skew_registers``) take their scan input straight from a register of the register file, which is clocked
70 ps earlier (368.5 against 438.8 ps at FF). The round's hold repair buffers those inputs to 15 ps on its
estimate, and the new routes of the delay chains and scan wires take about 20 ps of it back.

4. Sign-off of the Sixth Pass
=============================

The tile's sign-off run on the round of section 3 gave ``SIGNOFF FAIL lmt_tile``: 26 checks pass, setup and hold
stay open, and the fail comes from the pending list's rows for slew and clocks, which found nothing to fail, so
they are taken off the list. The layout targets (``make targets``) pass, with IR sums of 1.160% / 0.763% for the
bank and 1.093% / 0.748% for the client, and the scan shift simulation (``make scan-sim``) passes in 528 s.

============================== ============================== ==============================
Check                          Fifth pass                     Sixth pass
============================== ============================== ==============================
setup at SS                    -17.6 ps, 28 endpoints         -18.7 ps, 13 endpoints
setup TNS at SS                -169.5 ps                      -129.9 ps
output setup at SS             -16.8 ps (``upd_tready``)      met
hold at FF                     -4.7 ps, 9 endpoints           -4.7 ps, 12 endpoints
pins over the slew limit, SS   27, worst 455.7 ps             none
clock-pin slew at TT           71.45 ps on 5 pins             34.8 ps (pass)
port-register skew at SS       42.6 ps                        45.1 ps
routing, LVS                   pass                           pass
DRC                            pass                           pass
IR drop                        0.86%                          0.85%
cells, tile alone              28,238                         28,433
============================== ============================== ==============================

Flat timing (``make flat-sta``, flow's files) gave setup -30.5 ps at SS on 170 endpoints, all on paths through
a partition pin, and hold -4.7 ps at FF on 12 endpoints in both modes, with TT and SS met.

The final bank was signed off again on the final bench of fa4e7f1, whose new counting checks catch 28 of 30
mutants (93.3%): ``SIGNOFF PASS lmt_bank_final``, 29 checks, setup +16.3 ps and hold +8.6 ps, recorded. The final
client gave ``SIGNOFF PASS lmt_client_final`` again on that bench. The partitions' final stage now reads their
swap stage's database, which passes theirs through unchanged; their stamps were recomputed and their GDS files
are byte for byte those that were signed off (bank ``de0b4035``, client ``2d936248``, final bank ``303416ad``).

5. Second Round, Not Adopted
============================

A second round ran on the same routed database in a copy of the build, with a hold margin of 25 ps and the slew
margin back at 15%, on the reasoning that the estimate, not the margin, had been the cause of the slew misses.
It inserted 1,014 hold buffers (577 before) and 87 slew buffers. The flow's own figures, with no sign-off run:

=============================== ============ ============ ============ ==========
Stage                           setup WNS    setup TNS    hold WNS     cells
=============================== ============ ============ ============ ==========
change-order round, extracted   -129.4 ps    -1,511 ps    -1.8 ps      29,744
swap stage, final               +10.6 ps     0            -2.6 ps      29,744
=============================== ============ ============ ============ ==========

Setup met after 52 swaps, and the hold misses moved to the crossbar's scan inputs (-2.6 ps on
``u_xbar.g_client[4].data_q[58]``), but 33 pins went over the slew limit again (worst 423.6 ps, again on
``bus_data`` nets from bank pins). The estimate alone does not hold the bank pins' nets under the limit after the
new routes, and the wider margin of section 3 does it at the cost of about 30 ps on the allocator, whose paths
then carry more buffers. The round was not adopted; the tile of section 3 stands. A third round that buffers a
bank pin's net next to the pin when its loads' edge passes 250 ps was started after this record.

6. Not Done
===========

- The allocator's counts and grants stay 18.7 ps short, and the scan inputs of the registers that the round
  skews later stay 4.7 ps short.
- The final tile's change order was not run on the sixth pass's tile. Its script (``eco/tile_eco.tcl``) now
  times the nets that it repairs on a placement estimate, as the base's round does, and its final stage reads the
  swap stage; neither has been run on the final tile. No tree re-balance toward the final bank's insertion delay
  was made.
- The base's hand-off (``make handoff WITH_FINAL=no``) was written from the build of section 4 and checked:
  ``HANDOFF PASS`` for every level in both modes, with the tile's slack in the check equal to sign-off's (setup
  -18.71 ps at SS, hold -4.67 ps at FF). The final revision's hand-off and release 1.0 are not made.

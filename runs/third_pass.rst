=========================
Run Record: Third Pass
=========================

1. Changes
==========

The third pass took the findings of a read of the second pass's routed tile and rebuilt the client and the tile.
The bank partition was not rebuilt: its routed database and views are those of its signed-off run (9e6f198), and
the stamps of its stages were recomputed after edits that cannot reach it (a new setting read by other levels, the
clock spine script, which it does not use, and the change-order stage, which writes its routed database on
unchanged).

========================================== ================================================= =============================================
Finding                                    Cause                                             Fix
========================================== ================================================= =============================================
tile band clocked about 90 ps later at     stock tree with longer first-level wires to the   clock spine of equal branches (plan 9.3)
the east end than at the west (SS)         east, balanced only by added delay
client clock-pin slew 99.8 ps, port skew   stock tree over a 475 um strip: leaf nets up to   the same spine, 16 taps 29.7 um apart
54.0 ps                                    160 um long, ends up to 54 ps apart
tile setup -150.0 ps from the error        480 um in one cycle from the first stage          second stage, fixed halfway along the band
events into the register file              under the east bank                               (run record RTL Freeze)
tile IR drop 2.54% (VDD), 2.44% (VSS)      the partitions' current enters their M6 pins      M7 straps at 5.4 um, M8 at 10.8 um
                                           through M7 straps 10.8 um apart
client utilization 57.4% against 58%       one row of core too many, then 1,840 cells fewer  strip of 11.88 um, 42 rows of core
                                           with the spine
slew, hold and setup left after routing    repair ran on global-route estimates only         one change-order round on extracted
                                                                                             parasitics (``flow/lib/eco.tcl``)
========================================== ================================================= =============================================

2. Client
=========

The client was rebuilt on 475 x 11.88 um with its spine, at commit c1d1f96's flow. Its sign-off run gave
``SIGNOFF PASS lmt_client: 27 passed`` and was recorded with ``--record`` (``runs/signoff.csv``). The target check
(``make lmt_client-targets``) passed.

=============================== ================== ==================
Figure                          Second pass        This pass
=============================== ================== ==================
strip height                    12.69 um           11.88 um
cells (no tap, fill, decap)     22,653             20,813
utilization (target check)      57.4%              59.1%
setup at SS                     met                +19.3 ps
hold at FF                      met                +6.1 ps
clock-pin slew at TT            99.8 ps (67 pins)  32.6 ps
port-register skew at SS        54.0 ps            32.7 ps
mean insertion at SS            330.1 ps           343.9 ps
IR drop, VDD / VSS              within 1%          0.24% / 0.21%
power                           10.2 mW            10.0 mW
verdict                         FAIL (clocks)      SIGNOFF PASS
=============================== ================== ==================

A first build of the spine on a 12.42 um strip routed with 0 violations at 56.2% at global route, under the 58%
bar, because the spine and its smaller hold repair took 1,840 cells out of the client. That strip was dropped
before its final stage.

3. Cells Added after Placement
==============================

Every cell was counted by the name that the flow's tools give it (``flow/cell_growth.tcl``). The tables below
give the partitions' counts at placement, after the clock-tree stage, after the route stage's repair and in the
final database.

The bank (signed-off build of 9e6f198) is counted below.

==================== ========== ========== ========== ==========
Kind                 Placed     Tree       Route      Final
==================== ========== ========== ========== ==========
logic                17,539     17,539     17,539     17,539
clock tree           0          1,222      1,222      1,222
clock delay          0          44         44         44
hold buffers         0          4,112      4,283      4,283
slew and load        2,079      2,082      2,101      2,101
setup repair         23         29         45         45
port buffers         647        647        647        647
cells, no fill       20,288     25,675     25,881     25,881
==================== ========== ========== ========== ==========

The client of this pass is counted below.

==================== ========== ========== ========== ==========
Kind                 Placed     Tree       Route      Final
==================== ========== ========== ========== ==========
logic                13,694     13,694     13,694     13,694
clock tree           0          731        731        731
clock delay          0          120        120        120
hold buffers         0          2,046      2,128      2,128
slew and load        1,064      1,065      1,074      1,074
setup repair         8          11         15         15
port buffers         3,051      3,051      3,051      3,051
cells, no fill       17,817     20,718     20,813     20,813
==================== ========== ========== ========== ==========

The hold buffers are the largest addition. In the bank most of them stand on the SRAMs' inputs, whose typical-only
view asks for about 50 ps of hold at every corner, and on its boundary inputs, whose budget leaves the whole hold
margin to the bank (minimum input delay 0). The client takes its share of 50 ps from the top on every input that
the top drives (plan 8.2), so it needs half as many in proportion. The port buffers isolate each partition pin
from the top's wire, so that the timing views hold whatever the top routes to the pin. A bank rebuild with a
boundary hold share like the client's was not run in this pass.

4. Tile
=======

The tile was rebuilt from synthesis on the new client views with the band spine, the error events' fixed second
stage and the denser M7 and M8 straps. Its flow is that of commit 7143f4f.

4.1 Clock
---------

The spine took 5 trunk buffers to the band's middle at y = 57 um and 14 of its 16 taps (the two east taps had no
registers and were pruned). Measured on the tree stage's database with M5 wire estimates at SS, the band's
registers arrived at 702 ps on average, from 668 to 735 ps, and the means of 50 um wide columns lay between 679
and 713 ps from west to east, with no gradient. The second pass's tree, measured the same way, had its east end
about 90 ps after its west end once routed.

The partitions' pins were reached as below (clock-tree stage, SS, placement estimates).

=========== ====================== ====================== =====================
Partition   pin plus latency       delay cells added      after, vs. registers
=========== ====================== ====================== =====================
u_bank0     641.7 ps               0                      -39.3 ps
u_bank1     560.1 ps               2                      +17.0 ps
u_bank2     563.0 ps               2                      +21.2 ps
u_bank3     644.4 ps               0                      -36.8 ps
u_client    638.4 ps               1                      +30.0 ps
=========== ====================== ====================== =====================

The registers' mean was 608 ps before the spine's delay cell and about 680 ps after it. The HB4 delay cells come
in steps of about 55 to 70 ps, too coarse for this balance: the partitions end from 39 ps before to 30 ps after the
band. A finer cell for the last step was not tried.

At global route the worst paths run from the allocator's request registers to its counts and to ``select`` and
``pop_valid``, about 840 ps of logic, with the launch clock 90 ps after the capture clock (737 and 647 ps). The
tree-stage estimate put those two registers within 35 ps of each other, so the routed clock wires differ from the
M5 estimate by more than the spine's design allows for. This was not analysed further in this pass.

4.2 Error Events
----------------

With both stages left to the placer, the second stage landed beside the first under the east bank (403, 63 um) and
the path to the register file was again the worst at global route (-185.8 ps). The floorplan now fixes the 88
registers of the second stage in rows from (210, 40) um (``error_stage_site``), halfway to the register block. In
the rebuilt tile the error paths are no longer among the worst.

4.3 Route Stage
---------------

The route stage stopped twice. With the incremental router, the setup repair on global-route parasitics ended with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (244, 117) usage=65533 limit=3400``. Without
it, the same repair ran for more than 30 minutes over every violating endpoint, and for more than 19 minutes with
``-repair_tns 0``, and was stopped both times. The tile now repairs slew (288 buffers in 149 nets) and hold (36
buffers) at global route and no setup, so its setup misses stand as global route found them.

4.4 Routed Tile and Sign-off
----------------------------

The detailed route ended with ``routing violations: 0``. The tile's sign-off run of the third pass gave the
results below against the second pass. Figures are sign-off's own. Its verdict was ``SIGNOFF FAIL lmt_tile``,
with slack, clocks, electrical and levels open.

============================== ============================== ==============================
Check                          Second pass                    Third pass
============================== ============================== ==============================
setup at SS                    -150.0 ps (error events)       -148.5 ps (allocator grants)
hold at FF                     -10.2 ps (seed folds, client)  -47.2 ps (crossbar, 10 ends)
pins over the slew limit       33, worst 424 ps               60, worst 512 ps
clock-pin slew at TT           125.1 ps on 35 pins            82.5 ps on 12 pins
port-register skew at SS       59.8 ps                        60.2 ps
IR drop, VDD / VSS             2.54% / 2.44%                  0.37% / 0.40%
routing                        110 shorts at lookup pins      pass
LVS                            2 shorts                       pass
DRC                            39 M5.AUX.3                    pass (196 of 980 windows)
equivalence, gate simulation,  pass                           pass
bench, coverage, crossings
============================== ============================== ==============================

Each rail's drop at the worst point adds the top's to the partition's own. The partitions' own drops come from
their sign-off runs: bank 0.31% (VDD) and 0.22% (VSS), client 0.24% and 0.21%. With the top's 0.37% and 0.40%, no
cell sees more than 0.71% (VSS in a bank), against the specification's 3%.

Flat timing (``make flat-sta``) on the same databases gave setup -148.5 ps at SS on 1,769 endpoints, the worst
crossing between levels -98.4 ps, and hold -7.8, -34.4 and -47.2 ps at SS, TT and FF. The worst hold crossing is
-5.9 ps at FF, against -21.2 ps in the second pass, where every hold miss crossed into the client's seed folds.
The scan shift simulation (``make scan-sim``) passed on all 24 chains (2,882 cycles, 528 s).

The tile's cells, counted as for the partitions, are given below. The route column is the database after the route
stage's slew and hold repair.

==================== ========== ========== ========== ==========
Kind                 Placed     Tree       Route      Final
==================== ========== ========== ========== ==========
logic                15,794     15,799     15,799     15,799
clock tree           0          534        534        534
clock delay          0          112        112        112
hold buffers         0          2,257      2,293      2,293
slew and load        6,273      6,264      6,552      6,552
setup repair         290        363        363        363
port buffers         1,969      1,969      1,969      1,969
cells, no fill       24,326     27,298     27,622     27,622
==================== ========== ========== ========== ==========

The whole tile is thus 4 x 25,881 + 20,813 + 27,622 = 151,959 routed cells without taps, fill and decap. At the
tile most hold buffers stand on the lookup and update inputs. In the flow's two-corner sessions the port budgets
count from one register whose arrival is nearest the mean at both corners, and at SS that register was about
100 ps ahead of the band's mean, so hold repair saw the inputs that much too early. Sign-off, one corner at a
time, counts from the mean of its own corner. Timing the budgets from each corner's own mean in the flow was not
tried in this pass.

5. Findings of the Read, One by One
===================================

The read of the second pass listed eight findings. What each came to is listed below.

1. Top clock structure: both the client and the band have a designed spine (plan 9.3). The client's clock checks
   pass (slew 32.6 ps, port skew 32.7 ps). The band has no east-west gradient at the tree stage, but the routed
   tile still misses port skew (60.2 ps) and clock-pin slew (82.5 ps) on one crossbar branch, and the partitions
   end 39 ps before to 30 ps after the band.
2. Long top paths: the error events have a second stage fixed halfway (RTL change after freeze, run record RTL
   Freeze) and are off the worst list. The allocator's grant logic is now the worst path (-148.5 ps) and is not
   fixed.
3. Hold across partition boundaries: the client takes 50 ps of hold from the top on every input that the top
   drives, and its spine removed the late west end. The worst flat hold crossing went from -21.2 to -5.9 ps. The
   bank still keeps the whole boundary hold margin and was not rebuilt.
4. Lookup pins: routing, LVS and DRC pass.
5. Tile IR drop: 0.37% and 0.40%, sums with the partitions' own at most 0.71%.
6. Cell growth: tables in sections 3 and 4.4. Hold buffers dominate in every level.
7. Electrical: 60 slew pins at SS (worst 512 ps) after the route stage repaired slew with its 20% margin on global
   route estimates; the change-order round that would repair them on extracted parasitics is written
   (``flow/lib/eco.tcl``) but set to no rounds at the tile, because a round costs a detailed route of the tile.
   Tried on the second pass's routed tile, one round took setup from -150.0 to -34.7 ps and hold at FF from -38.7
   to +6.0 ps on its own estimate before the detailed route; that trial was stopped in the detailed route.
8. Surviving mutants: seven of eight are proved equal at the ports (``make formal``); the output buffer's late
   ``full_next`` is listed in the run record RTL Freeze with its reason.

The tile's ``levels`` check failed on both partitions: ``no run of its own has judged this GDS``. The tile's make
wrote the partitions' GDS again after their sign-off runs, and the file differs from the one those runs judged.
Their sign-off was not run again in this pass.


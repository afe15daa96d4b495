==========================
Run Record: Second Pass
==========================

1. Changes
==========

The second pass rebuilt every level on the outline of the plan (section 6.6) and on the fixes that the first
routed tile, its flat timing and a second review of the plan called for. The causes and fixes are listed below.

========================================== ================================================= =============================================
Finding                                    Cause                                             Fix
========================================== ================================================= =============================================
tile placed at -112.6 ps on paths into     a pin latency of minus each partition's           the latency is dropped, since OpenSTA takes a
the banks, +0.3 ps after the tree          insertion delay, on top of the view's own         view's own tree out with ideal clocks
                                           clock tree path
banks 1 to 3 clocked 125 ps and the        a delay cell drove each partition's clock pin     a BUFx12 drives the pin, the chain grows ahead
client 80 ps after the top (flat, SS)      with a 155 ps edge                                of it, arrivals measured after each pass
client setup -38.5 ps                      one seed register, merged by synthesis, fed all   a kept copy in each port
                                           eight ports along the strip
tile setup -83.9 ps, bank error report     480 um in one cycle                               error events registered once in the band
into the register file
tile VSS drop 15.6%                        the band's top row kept its VSS rail without a    the grid stops half a halo from the partitions
                                           via for 116 um under each bank
lookup ports without wire or buffer        client strip abutted the south edge               strip 2.7 um up, five rows of port buffers
slew over 320 ps at routing                placement estimates below the routed loads        repair with 20% slew and 10% capacitance margin
clock-pin slew 213 ps at TT (tile)         wide leaf clusters                                leaf clusters of 40 um (30 um at the tile) and
                                                                                             clock-net repair
a write cut by a register reset executed   the port took a request held through the reset    accepted only after ``csr_req`` was seen low
twice (second review, case 3)              as new                                            (interface 9.2)
========================================== ================================================= =============================================

The RTL changes are listed with their reasons in the run record RTL Freeze. The bank's RTL did not change. Its
rebuild kept the stamps of its synthesis and placement after two later edits that cannot reach it: the top's
register port (``lmt_csr_port``, ``lmt_tile``), which is outside the bank's hierarchy, and the removal of the
partition pin latency in ``flow/lib/place.tcl``, which applies only to a level with hardened blocks. The stamps
were recomputed and the outputs touched, so a clean ``make`` rebuilds the bank from scratch consistently.

2. Partitions
=============

Both partitions were routed with 0 violations at commit bb35fae's flow (bank on 116 x 122.58 um, client first
on 475 x 11.61 um and then on 475 x 12.69 um). The sign-off figures are sign-off's own.

=============================== ================== ================== ================== ==================
Figure                          Bank, first pass   Bank, this pass    Client, first      Client, this pass
=============================== ================== ================== ================== ==================
cells (no tap, fill, decap)     25,915             25,881             20,612             22,653
cell area                       4,216.5 um²        4,292.9 um²        3,038.9 um²        3,312.3 um²
utilization                     58.4%              50.7% (base)       62.4%              57.4%
setup at SS                     +2.8 ps            +2.3 ps            -38.5 ps           met
hold at FF                      +6.0 ps            +7.6 ps            -1.9 ps            met
pins over the slew limit        9 (323.5 ps)       0                  4 (389 ps)         0
clock-pin slew at TT            60.6 ps            under 60 ps        under 60 ps        99.8 ps (67 pins)
port-register skew              met                met                met                54.0 ps at SS
power                           29.9 mW            29.1 mW            10.2 mW            10.2 mW
verdict                         FAIL               SIGNOFF PASS       FAIL               FAIL (clocks)
=============================== ================== ================== ================== ==================

The bank's run with ``--record`` gave ``SIGNOFF PASS lmt_bank: 27 passed`` and wrote its figures to
``runs/signoff.csv``. The client's first build on 11.61 um routed at 62.4% with 22,195 cells (+19.7 ps setup),
because the seed copies and the margins added 242 um² of cells, so the strip was made 12.69 um tall. On it the
client misses only the clock checks::

  fail port_skew/func/SS/clk: 0.053965 ns (at most 0.05), g_port[5].u_port.u_window.g_entry[3].count_q ...
  fail slew/func/TT: 99.769 ps (at most 60), g_port[6].u_port.seed_fold_port[13]$_DFF_P_/CLK; 67 of 3985 pins over

The project's target check gives 57.4% for the client against its bar of 58%, one row of core below it
(46 rows would give 58.7%), and passes the bank at 50.7% against the base revision's bar of 49%.

3. Tile
=======

3.1 First Build
---------------

The tile was placed, clocked and routed on the new partition views (make of 07:45, flow of bb35fae). The stage
figures are given below, at SS and FF together, with placement and global-route estimates up to the route
repair and extracted parasitics at the final stage.

============= ======== ========== ========= ========== ========== =========
Stage         Cells    Area um²   WNS ps    TNS ps     Hold ps    Overflow
============= ======== ========== ========= ========== ========== =========
placement     23,656   3,879.4    -0.5      -0.5       +26.4
clock tree    24,950   4,040.6    +0.2      0          +6.5
global route  24,950   4,040.6    -187.4    -15,325.4  -39.1      0
route repair  25,493   4,109.2    -97.7     -22,710.8  +6.3
routed        25,493   4,109.2    -150.0    -15,601.2  -38.7      0 DRC
============= ======== ========== ========= ========== ========== =========

Placement now meets the plan's bar of -50 ps. The worst placed path is the allocator's pop, at -0.5 ps. The
partitions' clocks were balanced in two passes::

  block clock pass 1: u_bank2 -105.0 ps from the registers, 2 delay cells
  block clock pass 2: u_bank2 +56.2 ps from the registers, 0 delay cells
  block clock pass 2: u_client +39.2 ps from the registers, 0 delay cells

The first pass counted 55 ps for each delay cell but not the 25 ps of the new BUFx12 at the pin, so bank 2 ended
56 ps and the client 39 ps late. The balancing adds cells only and cannot take them out again.

The worst routed path runs from the new error event register, which the placer put under ``u_bank3``, to the
register file at the west end of the band::

  748.4  err_uncorrectable_q[6]$_SDFF_PN0_/CLK      (launch clock at SS)
  599.5  u_regs.u_file.uncorrectable_index[3]/CLK   (capture clock)
  -97.7  slack at route repair, -150.0 routed

The top's own tree clocks the band's registers later from west to east, 612 ps in the west 50 um and 701 ps at
x = 400 um (routed, SS). The long wire of the error path thus lies where the launch is latest and the capture
earliest. Sign-off of this build (its run of 09:02) gives:

=========================== ================================= ==============================================
Check                       Result                            Note
=========================== ================================= ==============================================
slack, setup at SS          -150.0 ps on 493 endpoints        the error path above and allocator counts
slack, hold                 -1.9 ps SS, -10.2 ps FF           28 endpoints, seed folds into ``u_client``
parasitics                  pass                              the lookup nets now have wires
electrical                  33 pins over 320 ps at SS         worst 424 ps, down from 185 pins and 477 ps
clocks                      125 ps clock slew at TT on 35     port skew 59.8 ps at SS on 29 registers
                            pins                              (``err_row_q``)
IR drop                     VSS 2.44%, VDD 2.54%              against 2%, down from 15.6% and 3.6%; both at
                                                              ``u_client``'s west end
routing, LVS                110 shorts, 2 in LVS              lookup pins on M5 under the tile's M5 straps
DRC                         39 markers of M5.AUX.3            M5 may not bend, at lookup pins near the south
                                                              edge, on 196 of 980 windows
levels                      client fails                      its clock checks; the bank passes
equivalence, gate           pass                              also structure, crossings, mutants, coverage,
simulation, RTL                                               power, placement, size, corners
=========================== ================================= ==============================================

The IR check loads every partition with its own run's power, as the second review asks (case 2): the power check
reports 137.3 mW for the tile at TT, of which 126.7 mW are the partitions (``each lmt_bank counts with the 29.13
mW of its own run``, ``each lmt_client counts with the 10.17 mW of its own run``). The worst drop lies inside the
client's west end, where the client's own grid adds to the top's.

Flat timing of this build (``make flat-sta``, files of 09:02, 2 minutes a session) gives setup -150.0 ps at SS
(786 endpoints, worst crossing -31.0 ps) and hold -17.4 to -21.2 ps at every corner, every hold miss through a
partition pin. The scan shift simulation passes on the new netlists of all three levels (``SCAN PASS``, 398 s).

3.2 Second Build
----------------

A second build started from the floorplan (make of 10:04) with three changes. The tile's M5 straps stand on the
client's strap grid, where the client leaves room for its lookup pins. Every partition pin gets its BUFx12 before
any delay chain is counted, so that the chains no longer overshoot. Ungated leaves of the top's tree are balanced
as branches of their own (``clock_balance_leaves``), so that early leaves get a delay buffer ahead of them.

A region of 50 x 24 um beside the register block for the 88 error event registers was tried first and
dropped: global placement put them in it, but detailed placement then failed its own region check::

  [WARNING DPL-0008] Region placement check failed (88).
  [ERROR DPL-0033] detailed placement checks failed.

The build's figures up to global route are given below. Its partitions came within -38 to +21 ps of the top's
registers (against -105 to +56 ps in the first build), and the leaf balancing delayed 7 to 11 leaves a pass::

  block clock pass 2: u_bank2 -14.5 ps from the registers, 0 delay cells
  block clock pass 2: u_client -38.1 ps from the registers, 0 delay cells

============= ======== ========= ========== ==========
Stage         Cells    WNS ps    TNS ps     Hold ps
============= ======== ========= ========== ==========
placement     23,640   -1.2      -2.1       +25.0
clock tree    25,002   -0.1      -0.1       +6.0
global route           -197.0               -67.8
============= ======== ========= ========== ==========

Global route before repair is as far off as in the first build, so the top's east-to-west skew remains the
cause to fix. This build was still in detailed routing when this pass ended. It was not judged by sign-off, and
the tile's figures above and in ``signoff/pending`` are those of the first build. Its routing, LVS and DRC misses
at the lookup pins are expected to go with the strap grid, which has not been shown.

4. Not Run
==========

- The second tile build was not finished or judged (section 3.2).
- The project's target check of the tile was not run on either build. Its IR sums, clock arrivals and pin sides
  for the tile date from the first pass.
- The client was not run again with 46 rows of core, which its utilization bar asks for.

==========================
Run Record: Tile Placement
==========================

1. Run
======

``make lmt_tile-place`` places the top's own logic on the tile outline of 490 x 197 um, with the four bank
partitions in the north row, the client strip along the south edge and the top band of 72.5 um between them,
around the 20 x 20 um monitor keep-out at x 140 to 160 um and y 30 to 50 um (picture
``doc/images/lmt_tile_placed.png``). The partitions are read as abstracts written from their placed databases
with a trial clock tree, so every figure across a partition pin is an estimate. Commit d4ac161.

2. Result
=========

The placed figures are given below.

============ ============ ========== =========== ============== =======
WNS ps       TNS ps       Hold ps    Cells       Utilization    SLVT
============ ============ ========== =========== ============== =======
-411.5       -7,841.9     -229.2     20,322      8.0%           5.8%
============ ============ ========== =========== ============== =======

The worst endpoints are partition pins on scan, reset and pop paths::

  u_client/scan_in[3] (lmt_client)      required 504.91  actual 916.44  slack -411.53
  u_client/scan_en (lmt_client)         required -65.71  actual 267.51  slack -333.22
  u_bank3/scan_en (lmt_bank)            required -10.79  actual 293.14  slack -303.93
  u_client/rst_n (lmt_client)           required  99.56  actual 317.39  slack -217.83
  u_bank3/pop_client[4] (lmt_bank)      required  30.67  actual 215.02  slack -184.35

The required times at the partition pins subtract the trial tree's mean insertion delay (392 ps in the bank, 386 ps
in the client), and that tree has about 217 ps of skew, so these misses rest on a clock that the tile's tree will
replace. Of the top's own paths, the worst are ``u_bank3/err_uncorrectable`` to the last-uncorrectable register
(-84 ps, about 480 um of wire), ``u_core_reset`` to ``lk_req_ready`` (-51 ps) and the credit return from
``u_bank3`` to ``u_client`` (-49 ps, about 500 um).

3. Global Route at the Keep-Out
===============================

Global routing with its overflow passes capped at 5 ended with an overflow of 104,524 after 1 min 38 s::

  Total          5392199       1236835           22.94%            30 / 17 / 104524
  [WARNING GRT-0115] Global routing finished with congestion.

The overflow lies in the client strip (about 8,800 overflowed gcells at y 0 to 12 um and 3,200 at y 12 to
16 um), mostly ``lk_rsp_data`` nets, because the strip was placed 1 um above the die's south edge and that gap has
almost no capacity. The crossing of the keep-out column itself is not yet the limit. Guides across vertical cuts
of the band are given below.

============== ================ ================ ================
Cut            M2               M4               M6
============== ================ ================ ================
x = 100 um     285 of 2,007     277 of 1,505     302 of 1,129
x = 150 um     500 of 2,007     375 of 1,505     334 of 1,129
x = 200 um     612 of 2,007     530 of 1,505     364 of 1,129
============== ================ ================ ================

The response buses still reach the crossbar through the abstracts, so the band's full load at the keep-out is not
yet routed. An uncapped run did not converge in 30 minutes (29 of 50 overflow passes) and was stopped.

4. Second Placement
===================

The client strip was abutted at y = 0 at an x origin of 7.488 um (a whole number of M5 track pitches, so that
all 1,688 tile ``lk_*`` pins lie on the client's own pin boxes), the rows beside the strip were removed, and
``u_core_reset`` and the ``table_ready`` register were placed and fixed above the middle of the strip. The tile
netlist and the partition abstracts were those of the first run, so the figures below compare floorplans only.

======================================= ================ ================
Figure                                  First run        Second run
======================================= ================ ================
WNS ps                                  -411.5           -413.7
TNS ps                                  -7,841.9         -7,634
Hold ps (before the clock tree)         -229.2           -229.7
Cells                                   20,322           20,273
Global route overflow                   104,524          102,531
``u_core_reset`` to ``lk_req_ready``    -51 ps           +138 ps
``u_bank3`` error pulse to the register -84 ps           +246 ps
``u_bank3`` credit to ``u_client``      -49 ps           -45.6 ps
======================================= ================ ================

The gap under the strip was not the cause of the overflow. The place stage buffers every port, so each of the
1,688 ``lk_*`` nets runs from the tile pin at y = 0 up across the client abstract to a buffer in the band and
back down to the client pin (``lk_rsp_data[226]`` connects the tile pin to ``output14869`` only). Of the overflow,
33,702 lies inside the client's footprint and 6,684 at y 11 to 16 um. The same detour costs
``lk_req_valid[7]`` 170 ps. The own floorplan check (``make lmt_tile-check``) passes.

5. Next
=======

The ``lk_*`` nets are to be kept out of port buffering, so that each stays a direct connection from tile pin to
client pin, and the global route is then rerun to find what overflow remains above the strip. The tile does not
yet meet the 50 ps allowed at placement, and this stays open.

=============================================
Run Record: Tile on Routed Partition Views
=============================================

1. Runs
=======

``make lmt_tile-final`` places the top on the routed partitions' abstracts and timing views, builds its clock
tree and routes it. The partitions' views are those of the bank run with the 12 ps hold margin and of the client
run with 12 ps of hold and 15 ps of setup margin (``runs/partitions_routed.rst``). Timing is at SS and FF with 5%
OCV and the 30 ps and 8 ps uncertainties. Before it, the same stages ran by hand on earlier partition views to
find the faults below, and those runs are not in the run table.

2. Placement
============

The first placement on routed views reported -339.2 ps. Two faults caused most of it::

  [INFO RSZ-0026] Removed 15589 buffers.
  u_client/scan_in[3]   slew 1878.7 ps   delay 622.5 ps   slack -339.2

The place stage removed the port buffers of the ``lk_*`` nets with ``remove_buffers`` and a list of names, which
removed every buffer instead, and the partitions' timing views carry no slew limit, so the long nets between
partitions were never buffered. The ``lk_*`` nets are now marked don't-touch in the floorplan, so that no port
buffer is put on them, the tile's SDC sets the cells' own 320 ps slew limit, and the west-edge pins stand along
the band, where their nets can be buffered, instead of beside ``u_bank0``.

================================== ================ ================ ================
Figure                             caee774          first, routed    make run
================================== ================ ================ ================
WNS ps                             -413.7           -339.2           -112.6
TNS ps                             -7,634           -2,697.0         -2,074.8
Hold ps (ideal clocks)             -229.7           -184.6           -190.8
Cells                              20,273           19,068           20,239
Global route overflow              102,531          not run          0
================================== ================ ================ ================

The remaining misses at placement are the pop (``u_bank0/pop_valid[0]``, ``u_bank3/pop_client[4]``) and the scan
enable into the far banks, against required times that rest on each partition's mean insertion delay with ideal
clocks. They stay beyond the 50 ps that the placement target allows.

3. Global Route at the Keep-Out
===============================

The tile's global route of its placed database (``make lmt_tile-groute``) ended with no overflow. Guides across
vertical cuts of the band (y 11.0 to 84.3 um) are given below.

============== ================ ================ ================
Cut            M2               M4               M6
============== ================ ================ ================
x = 100 um     397 of 2,035     303 of 1,526     169 of 1,145
x = 150 um     611 of 2,035     402 of 1,526     199 of 1,145
x = 200 um     639 of 2,035     541 of 1,526     240 of 1,145
============== ================ ================ ================

The keep-out column uses 26% of its tracks, which sets the band of the next outline (``doc/plan.rst``, 6.6).

4. Clock Tree
=============

With the partitions' clock pins left on the clock net, the tree builder put them on a macro tree whose leaves
were unbuffered wires across the tile::

  [INFO CTS-0098] Clock net "clk"
  [INFO CTS-0099]  Sinks 23
  [INFO CTS-0100]  Leaf buffers 0
  [INFO CTS-0101]  Average sink wire length 398.39 um

It then held the register tree back to match, so the top's registers arrived at 801 ps at SS, and hold repair
stopped at its buffer limit (5,716 buffers). The partitions' clock pins now leave the net before the tree. A
common trunk of five BUFx12 runs from the clock port to the middle of the band, where the register tree starts,
and each partition has a branch of its own from there. The register tree is delayed by one delay cell and the
early partitions by one or two, so that each partition's registers, at its pin's arrival plus its own mean
insertion delay, meet the top's. A first try placed the partitions' delay cells at the partition's origin, which
left a 45 fF wire to the pin and 613 ps of slew. They now stand at the pin.

The offsets measured after the register tree's delay cell, before the partitions' own, are given below.

======================== ======================== ===========
Partition                offset from registers    delay cells
======================== ======================== ===========
u_bank0                  -24.6 ps                 0
u_bank1                  -108.2 ps                2
u_bank2                  -108.4 ps                2
u_bank3                  -28.6 ps                 1
u_client                 -105.4 ps                2
======================== ======================== ===========

The top's registers arrived at 579 ps before their delay cell and at 677 ps after the gated branches were
balanced.

After the tree, setup repair reached +0.3 ps. Hold repair found 1,133 endpoints and stopped at -48.3 ps after 171
buffers (``RSZ-0064``). At global route the repaired setup WNS is -20.8 ps (scan inputs of register-clock
flip-flops) and hold -38.7 ps, with no overflow.

5. Routing and Sign-off
=======================

Detailed routing ended with no violation, and the final stage's extraction gave setup -83.9 ps and hold -60.5 ps.
The whole sign-off run of the tile (``signoff run signoff/lmt_tile.toml``) and a second run of its structure,
crossings and timing after the constraint fixes below gave the figures that follow. The partitions' views and GDS
in both runs are those of the bank after its SRAM clock fix and of the client run with 12 ps of hold margin.
The tile's placement, tree and route used the bank's views from before that fix (same abstract, mean insertion
264.4 against 264.5 ps).

========================= =================================== ==============================================
Check                     Result                              Cause
========================= =================================== ==============================================
equivalence, gate         pass
simulation, RTL, LVS,
routing, grid, mutants
structure, crossings      pass after the fixes                two address and 13 update bits unread by
                                                              definition, crossing entries for the register
                                                              transfer, the resets and constant bank bits
exceptions                pass after the fixes                each exception now has its own reason
setup, SS                 -83.9 ps, 13 endpoints              ``u_bank3/err_uncorrectable`` into the
                                                              last-uncorrectable index, about 480 um
setup, shift              +770 ps                             chain 23 now timed on ``reg_clk``; it missed
                                                              by 3.7 ns against ``clk`` before
hold, SS / FF             -60.8 ps / -40.1 ps, 560 to 666     lookup inputs into ``u_client``, whose branch
                          endpoints                           carries delay cells balanced at SS only
parasitics, electrical    1,688 ``lk_*`` nets without         each tile pin lies on the client's pin, with
                          parasitics or a port buffer         no wire and no buffer between
slew                      185 pins over 320 ps at SS,         nets between partitions that repair left long
                          worst 477 ps
clocks                    213 ps of clock-pin slew at TT on   long leaf wires of the top's tree; port
                          199 pins, port skew 59.5 ps at FF   registers up to 59.5 ps from the mean
IR drop                   VSS 15.63%, VDD 3.56%, against 2%   VSS worst at the band's top row under the
                                                              banks, not diagnosed
DRC                       pass (2,379 s)                      the kit's deck; ASAP7 has no antenna rules
========================= =================================== ==============================================

Clock insertion at the tile is 623 ps at SS and register skew 92 ps. The lookup nets were abutted to keep them
off the band, which the global route rewarded with no overflow, but sign-off wants a wire and a buffer of the
tile's own on every port. The next outline therefore needs a gap between the client strip and the south edge
that holds one row of port buffers.

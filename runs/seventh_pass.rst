==========================
Run Record: Seventh Pass
==========================

1. Causes
=========

The sixth pass left the tile with setup -18.7 ps on 13 allocator endpoints and hold -4.7 ps on 12 scan inputs,
with every slew pin met. Its second round (hold margin 25 ps, slew margin 15%) had met setup in the flow and left
33 slew pins; a third round with a buffer at a bank pin whose loads' edge passed 250 ps left 25. A read of those
rounds' logs and databases gave the causes below.

============================================ =================================================== ==========================================
Finding                                      Cause                                               Fix
============================================ =================================================== ==========================================
allocator setup -18.7 ps after the swap      the round's hold repair left the allocator's short  hold margin of the round 25 ps (was 15);
stage                                        paths 15 ps, and the swap stage tried back 302      the second round's swap stage then tried
                                             faster cells that would have taken them under its   back 8
                                             5 ps hold floor
hold -4.7 ps on the register file's scan     ``capture_addr[4]`` is clocked 71.6 ps after        delay cells (HB4xp67, RVT) in front of a
inputs                                       ``read_data[10]`` at FF, behind a balancing buffer  scan input whose hold needs more than
                                             of the round and the capture gate; the scan input   30 ps of data delay, until its hold is
                                             is driven straight from the read register, and      40 ps on the round's estimate; scan inputs
                                             the round's repair to 15 ps lost about 20 ps to     have a whole cycle of setup
                                             the new routes
slew pins on ``bus_data`` broadcasts from    the round's new routes lengthen a net by up to      every net from a partition output that
bank pins at a slew margin of 15%            45%; a bank pin is a weak driver (264 ps into       spans more than 60 um gets a BUFx4f next
                                             40 fF at SS) and the round's repair leaves a        to the pin ahead of the round's last slew
                                             partition's pin alone; the third round's bar        repair, chosen by the pins' span instead
                                             (250 ps on the estimate) missed                     of the estimated edge
                                             ``bus_data[695]``, which came out at 366 ps routed
============================================ =================================================== ==========================================

The scan-input selection reads, for each scan input under 40 ps of hold, the required time less the register's
hold time, after the launching register's earliest clock arrival. On the sixth pass's routed tile it chose 236
inputs, and ``capture_addr[4]`` went from -4.67 to +81.3 ps with two cells (separate session, no sign-off).

2. Round A: Slew Margin 30%, Not Adopted
========================================

The round was first run from the sixth pass's routed database with the hold margin of 25 ps and the scan-input
delays, at the sixth pass's slew margin of 30%. It inserted 1,027 hold buffers and 206 scan-input delay cells and
routed every net again with 0 violations, but left 432 endpoints under zero, all in the allocator (255 counts, 64
grants, 63 singles, 23 ``pop_client``, 17 ``select``): setup -108.5 ps, TNS -26,214 ps at SS (sixth pass -103.1 ps,
-1,145 ps), hold +3.0 ps. Its swap stage had not finished its first setup pass after 65 minutes and was stopped.
The run is in a scratch copy of the build; no sign-off was run.

3. Round B: Slew Margin 15% with Partition-Pin Buffers
======================================================

The round was run again from the same routed database with the slew margin at 15% and the partition-pin buffers
(flow of 738c3d1). It skewed 22 inner branches and 41 registers for setup (13 and 15 delay buffers),
split one leaf, inserted 87 slew buffers in 71 nets, 1,014 hold buffers, 10 setup buffers, 482 pin buffers and
206 scan-input delay cells, resized 50 cells, and routed every net again with 0 violations. The flow's own
figures at SS and FF follow.

=============================== ============ ============ ============ ==========
Stage                           setup WNS    setup TNS    hold WNS     cells
=============================== ============ ============ ============ ==========
routed, extracted               -50.5 ps     -324 ps      +0.1 ps      27,578
change-order round, extracted   -64.0 ps     -676 ps      +2.0 ps      30,432
swap stage, final               +10.0 ps     0            +1.3 ps      30,432
=============================== ============ ============ ============ ==========

The swap stage made 6 slew drivers and 73 other cells one flavour faster on 113 endpoints, tried back 71, and
found no cell to slow on the 2 hold endpoints under its 5 ps margin. The SLVT share is 6.5%.

4. Sign-off of the Seventh Pass
===============================

The tile's sign-off run on the round of section 3 (``signoff run signoff/lmt_tile.toml``, flow of 738c3d1) gave
``SIGNOFF FAIL lmt_tile``: 26 checks pass, setup and hold are met at every corner in both modes, and the fail
comes from the electrical and clock checks and from the pending list's rows for slack and the record. The run was
started with ``--record``; its figures were taken out of ``runs/signoff.csv`` again, since the level does not
pass.

============================== ============================== ==============================
Check                          Sixth pass                     Seventh pass
============================== ============================== ==============================
setup at SS                    -18.7 ps, 13 endpoints         +10.0 ps
setup at TT / FF               met                            +138.0 ps / +199.2 ps
hold at FF                     -4.7 ps, 12 endpoints          +2.0 ps
hold at SS / TT                met                            +32.4 ps / +16.2 ps
pins over the slew limit, SS   none                           10, worst 354.1 ps
clock-pin slew at TT           34.8 ps                        32.2 ps
port-register skew at SS       45.1 ps                        50.017 ps on 1 of 2,760 registers
routing, LVS, DRC              pass                           pass
IR drop, VDD / VSS             0.85% / 0.54%                  0.85% / 0.54%
power at TT                    138.2 mW                       138.4 mW
cells, tile alone              28,433                         30,432
SLVT share                     7.2%                           6.5%
============================== ============================== ==============================

The slew pins sit on three nets. Eight are the loads of ``bus_data[675]``, a crossbar broadcast of 131 um from a
pin of ``u_bank2`` behind its pin buffer, which the swap stage had made SLVT; the others are ``wire16546/A`` and
``u_bank2/upd_data[65]``, on a chain of the round's own wire buffers. Each came out of the new routes slower than
the round's placement estimate, on which the last slew repair had found one violation. Their drivers are SLVT
already, so the swap stage cannot mend them; a buffer in the wire needs another round.

The port-register skew is over by 0.017 ps on ``u_alloc.single[0][31]``, clocked at 752.5 ps against the mean of
702.5 ps. The round's register skew put it and ``u_alloc.count[0][98]`` behind a delay buffer of their own
(``clkreg_1``, BUFx2 LVT, 26 ps at SS) for their setup; after the swap stage the register has 62.5 ps of setup
left at its data pin (separate session on the final database). A faster flavour of that buffer would take about
2 ps off; no stage of the flow changes a clock buffer's flavour, so it was not made.

On the same build, flat timing (``make flat-sta``, flow's files) gave setup -32.1 ps at SS on 64 endpoints (TNS
-490.4 ps), the ten reported of them from ``pop_client[0]`` through ``u_bank0``'s pop input to its response
registers (``rsp_data[28]`` worst), a path that the tile's sign-off reads on the bank's timing view as met. Hold
is met flat at every corner in both modes (+32.4, +16.2 and +2.0 ps at SS, TT and FF); TT and FF setup and the
shift mode pass. The scan shift simulation (``make scan-sim``) passes in 455 s, and the layout targets (``make
targets``) pass, with IR sums of 1.160% / 0.763% (bank) and 1.093% / 0.748% (client) against 3%, as in the
sixth pass.

5. Final Tile on the Seventh Pass
=================================

The final tile's change order (``eco/tile_eco.tcl``) was run on the tile of section 4 with the final bank's views.
The final views moved the tile's slack by less than 0.1 ps: setup +10.0 ps and hold +2.0 ps on the extraction,
as on the base's views. The partitions' clock pins plus their stated delays came out +25.6 to +67.6 ps (final
banks) and +11.7 ps (client) from the mean arrival at the top's registers, 702.5 ps. The change order now keeps
the routed tile when the final views leave setup above -30 ps and hold above -5 ps: a change order that routes
every net again cost the fifth pass's final tile 12 ps of setup and 13 ps of hold. It copies the routed database
as it was read. A first run had written the session's database after the extraction, which drops the detailed
router's patches; that database lacked one M2 wire in its GDS, and sign-off's LVS found it (``gds/wires``). The
repair path of the change order, not run here, now makes its placement estimate after the fillers' removal, as
the base's round does; made before it, the first repair command stopped with EST-0104 in a first run of this
pass, when electrical violations still forced the repair.

The swap stage then found no setup endpoint under its margin and no hold cell to slow, and the final stage wrote a
database equal byte for byte to the base's routed tile (``make final-tile-same``). Its GDS holds the final bank.

The final tile's sign-off run gave ``SIGNOFF FAIL lmt_tile_final``: 26 checks pass, among them slack (setup
+10.0 ps, hold +2.0 ps), LVS, DRC, bench (counted lookups 5.99 per cycle), gate simulation and mutants. Open are
the base tile's own slew pins (8 at SS, worst 354.1 ps) and port-register skew (50.017 ps), and the record; the
frozen check stopped with "frozen.start is the final layout itself", since the kept tile's database is the
base's. That is listed in ``signoff/pending`` as a tool item, and ``make final-tile-same`` stands in: it requires
the final tile's database to equal the base's byte for byte whenever the change order kept it, and rejects a
comparison with another database (``make final-tile-same-fails``). The mutant check passed with three survivors
noted: 8 (``lmt_combine_buffer.sv:128``, ``&valid`` stuck at 0 in ``drain_full``), 100 (the output buffer's late
``full_next``, listed for the base) and 104 (``lmt_subbank.sv:372``, ``inflight_scrub[1]`` stuck at 0 in
``result_rmw``).

``make handoff`` wrote and checked both revisions from these builds: ``HANDOFF PASS`` for every level and mode
of the base and of the final revision (12 checks). The final revision's own scripts (``make final-scripts``) gave:
scan shift simulation pass (538 s), layout targets pass for the three levels, frozen floorplan pass for the three
levels, ``make final-tile-same`` pass, IR sums of 1.141% / 0.836% (final bank) and 1.093% / 0.746% (client)
against 3%, and flat timing setup -19.6 ps at SS on 157 endpoints (TNS -1,281 ps), the ten reported of them from
``scan_en`` into the scan enables of ``u_client``'s port-7 skid registers, with hold met at every corner (+32.4,
+16.2 and +2.0 ps) and TT, FF and shift passing.

6. Not Done
===========

- The tile's slew pins need a buffer inside three long wires, which only another round can place; that round's
  new routes move the other nets again. A round that bounds each long net's slew on a pessimistic estimate of its
  wire, rather than on a margin for every net, is the next step.
- The port-register skew is 0.017 ps over on one register behind a delay buffer of the round; no stage swaps a
  clock buffer's flavour.
- Flat setup stays -32.1 ps on the path from ``pop_client[0]`` into ``u_bank0``'s response registers, which the
  bank's timing view reads as met; the view and the flat netlist were not reconciled.
- The final tile's survivors 8 and 104 have no new bench check yet.
- Release 1.0 needs one ``make signoff`` from a clean checkout, which rebuilds every level of both revisions; it
  was not run.

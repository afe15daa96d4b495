==========================
Run Record: Twelfth Pass
==========================

1. Output Buffer and Register Port
==================================

Two faults were found at the tile's ports on release 1.0 (51b6155), one in each revision's bank partition and one
in the top, and both were mended in ``rtl/`` (ee0aa4a). The final revision's patch does not touch either file, so
both revisions take the mend.

The output buffer wrote each response into its lowest free slot, and a pop took the lowest slot that held the
named client. A response in a high slot was passed over whenever its client had a newer one lower down, which a
client that keeps sending to a busy sub-bank always has. With clients 0 to 5 and 7 on sub-bank 4 and client 6 on
every sub-bank, a response of client 6 sat 1,447 cycles in slot 5 (1,491 cycles from acceptance), against the
round robin of interface section 8, under which none waits without bound. The buffer now keeps an age order, one
register per slot pair as in the issue window, and a slot is blocked while an older slot holds a response of the
same client. The blocking terms come from registers only, so the pop's client reaches the select through one gate
more than its compare. The other buffers that hold a client's items were read for the same fault: the request
queue is a FIFO, the issue window and the final revision's combining buffer already choose by age, and the update
queue holds no client's items.

The register port cut ``csr_ack`` at once with the port reset, but ``csr_rdata`` was a register that the
distributed reset cleared one ``reg_clk`` edge later. A reset that fell just before or inside the acknowledge cycle
therefore left ``csr_rdata`` at the read value with ``csr_ack`` low (interface 6.1). ``csr_rdata`` is now the held
read data gated by ``csr_ack``.

The bench gained a run and a monitor (cf6a6ca). ``hot_subbank`` runs eight rounds of 4,000 cycles, seven clients
on one hot sub-bank and the eighth on every sub-bank, and fails a lookup answered after more than 209 cycles (plan
4.2). A monitor in every run fails ``csr_rdata`` nonzero while ``csr_ack`` is low, and ``resets_core`` and
``resets_reg`` cut reads of STATUS and SCRUB_INTERVAL by their reset at 10 points around the acknowledge. The
figures before and after the mend are given below.

================================== ======================== ========================
Run                                13e4e75 (before)         ee0aa4a (after)
================================== ======================== ========================
``hot_subbank``, base, worst wait  fails at 311 cycles;     114 cycles, passes
                                   660 to 2,843 per round
                                   with the bound lifted
``hot_subbank``, final, worst wait fails at 261 cycles;     91 to 107 cycles, passes
                                   599 to 1,782 per round
``resets_reg``, base and final     fails at all 20 points   passes
``resets_core``, base              fails at 12 of 20 points passes
                                   and on 2 ID reads
bench, base / final                9 / 19 runs pass         10 / 20 runs pass
================================== ======================== ========================

Under the core reset the old fault showed at 6 of the 10 points of each read only, because a core reset that falls
more than about 1.5 ns before the acknowledge edge clears the read data in the core before the port captures it.
The old files are kept as ``tests/cases/bench_output_buffer_lowest_slot.patch`` and
``tests/cases/bench_csr_rdata_reset.patch``, and ``make bench-fails`` (12 of 12) and ``make final-bench-fails`` (34
of 34) reject them. The sweep takes every cut read to have the acknowledge edge of an uncut one, which holds
because the bench locks its two clocks at 5 to 1, and the monitor relies on Verilator's settled evaluation, where an
event-driven simulator could also report zero-width glitches. The latency bound is an estimate that takes a grant
in every cycle of the hot sub-bank.

2. Bank Partition
=================

The bank was run again from synthesis on its frozen floorplan. Synthesis gave 19,158 cells against 18,519 before
(+639, the age order and its blocking terms in 8 output buffers), and the top 17,240 against 17,166 (the 32 gates
on ``csr_rdata``).

The first route left sign-off setup at -3.5 ps at SS on ``req_sub[7]`` to a request queue's ``head_valid``, a path
through two hold buffers, and hold at -1.8 ps at FF on ``scan_in[2]`` to a scan input. The base bank had no swap
stage, and the release's bank had closed at +2.3 ps. The tile's swap stage, with the tile's margins (10 ps setup,
5 ps hold), now runs on the bank as well (bcbe339). It made 6 cells faster and 1 slower, and kept every wire.

That first swap run extracted the route inside the swap stage before it wrote its database. Extraction drops the
router's patches, so sign-off then failed routing, DRC and LVS: 7,420 minimum-area errors on M2, 10,670 V1
enclosures, corner spacings on M2 to M5, and six wires missing from the GDS. The eco stage of a level without
repair rounds now writes its database first and then the extraction, as the final stage does (da0d7f0). The
rebuilt bank made the same swaps, and its abstract, Liberty, latency and derate views equal those of the build
with the patches lost, byte for byte, so the tile's stages that had already read them stood.

========================== ==================== ====================
Figure                     release 1.0          da0d7f0
========================== ==================== ====================
sign-off                   ``SIGNOFF PASS``     ``SIGNOFF PASS``
setup at SS                +2.3 ps              +11.5 ps
hold at FF                 +7.6 ps              +2.0 ps
cell area                  4,292.9 um2          4,402.6 um2
routed cells               25,881               26,980
wire length                171,131 um           174,923 um
power at TT                29.13 mW             29.32 mW
mutant survivors           3, 104               3, 104
========================== ==================== ====================

3. Final Bank
=============

The final bank was built again from the patched RTL in its own tree, with the base's frozen floorplan, its
change-order round and now the swap stage after it. The swap stage first stopped in its hold pass (STA-2204): a
hold path from the ``clk`` port gave the two clock buffers on the port's net as the port pin's cell. A pin that
gives other than one cell is now passed over (2a1a8af), which changes no earlier decision, since a port with one
load gave that load, which the path's next pin names anyway. The base bank's swap stage, run again under it, wrote
its database byte for byte as before. The tree's copy of the flow was taken again, its change-order stamp restamped
(the stage reads none of the changed lines), and the swap stage run again. It made 9 cells faster and none slower:
the 2 hold endpoints under 5 ps are scan hops from a flop's output straight to the next flop's scan input, with no
cell to slow.

========================== ==================== ====================
Figure                     release 1.0          263e167
========================== ==================== ====================
sign-off                   ``SIGNOFF PASS``     ``SIGNOFF PASS``
setup at SS                +12.9 ps             +8.5 ps
hold at FF                 +8.1 ps              +1.5 ps
cell area                  4,721.5 um2          4,753.0 um2
synthesized cells          20,999               21,371
power at TT                29.79 mW             29.82 mW
mutant survivors           4, 24                4, 24
========================== ==================== ====================

The final client is the base's routed client, unchanged, and its sign-off passes with the new bench run.

4. Tile
=======

The tile was rebuilt from its floorplan with the rebuilt bank's views and the mended top, in one ``make -k -j4
signoff SIGNOFF_JOBS="8 --record"`` on main's build (started 15:46 on bcbe339, with the eco and swap stages of
da0d7f0 and 2a1a8af read when the tile reached them). The fourth job gave the tile's chain a slot beside the two
partitions' sign-offs and the final bank, and ``--record`` wrote each level's new figures into
``runs/signoff.csv``. The stage figures at SS and FF, from each stage's report, are given below.

=============================== ============ ============ ============ ==========
Stage                           setup WNS    setup TNS    hold WNS     cells
=============================== ============ ============ ============ ==========
placement                       +50.5 ps     0            +29.0 ps     24,059
clock tree                      +13.7 ps     0            +6.0 ps      26,795
global route                    -29.0 ps     -38.0 ps     -2.9 ps      26,795
route, repaired                 -52.5 ps     -4,834 ps    +5.7 ps      27,046
routed, extracted               -89.7 ps     -11,021 ps   +2.3 ps      27,046
change-order round, extracted   -32.8 ps     -214 ps      +2.3 ps      30,387
=============================== ============ ============ ============ ==========

The global route had no overflow (24.0% usage), and the detailed route ended with 0 violations. The worst paths
after the round were the allocator's grant loop (``u_alloc.g_grant_pass1[6].u_arbiter.request[5]``, -32.8 ps) and
``upd_tready`` (-11.2 ps), as in the seventh pass. The swap stage made 5 slew drivers and 36 other cells one
flavour faster and found no cell to slow on the one hold endpoint under 5 ps.

The fix stage buffered 5 nets over its slew bar (304 ps), made 51 cells faster on paths into partition inputs and
moved 25 port registers' delay chains to SLVT; it tapped no pin higher up a tree, and ``u_bank2/scan_en``, the
pin of release 1.0's flat miss, was not among the pins under its margin. Its route passes left 10, 3, 1, 2, 2 and 7
markers, all in the end at one load pin of ``fixbuf_227428`` (``bus_data[296]``, 8 loads at 314.3 ps) near
(231.5, 38.2) um: a short on M4, then end-of-line, cut and metal spacings on M3 and V3 against ``net18184`` and
``net20804``. Both are held wires of about 70 um, which the release window's 25 um length limit kept held, while
each pass's blockages crowded the pin further. The stage failed, and with it every later step of the tile and the
final tile.

A held wire at an earlier marker was then released whatever its length (740f80f), and the fix stage was started
again at 18:51. Its first pass left the same 10 markers, its second pass routed 168 released nets, with 32
violations left by the router and 224 markers on routed nets, and its third would have routed 1,979 nets. The run
was stopped in that pass, and the change was reverted (7037411).

The markers that stood to the end all lay on the net of one slew buffer, whose 8 loads read 314.3 ps, under the
specification's 320 ps and over the stage's bar of 304 ps. A net under the bar keeps its wires, so its sign-off
slew is the round's extraction. A scratch run of the fix stage with the bar at 1.5% of the limit (315.2 ps), on a
copy of the swap database, buffered only the 2 nets at 319.9 and 319.0 ps. Its passes left 10, 6 and 0 markers, and
the stage ended clean at 19:55. The bar is now 1.5% (2248df3). The scratch run read the same swap database and
extraction as main's build and the same flow files, but for a comment, so its fix database and extraction were
copied into main's build, the stage's stamp was written again, and the tile's final stage and views were started
from them at 20:00. The final stage's own report, on the partitions' views and the tile's extraction, reads setup
+10.3 ps, hold +3.3 ps, 30,389 cells and SLVT 6.7%; it is the flow's figure, not sign-off's. The session ended
before the tile's sign-off, flat timing, scan shift and the final tile could run. The bank's and client's GDS files
were written again by that make, from unchanged databases.

5. Benches, Coverage and Mutants
================================

Each level's sign-off, and for the tiles a run of ``--only lock,design,bench,coverage,mutants`` (the base tile's in
CI of 740f80f, the final tile's with its own ``--out``), ran the bench, coverage and the mutant check on the mended
RTL. The results are given below.

================== ============ ====================== ======================= =================================
Level              bench runs   coverage, lines and    mutants caught, all     survivors
                                branches               and control
================== ============ ====================== ======================= =================================
``lmt_tile``       14 items     686 of 686, 219 of 219 30 of 30, 18 of 20      99 and 103, as at the freeze
``lmt_bank``       13 items     304 of 304, 94 of 94   29 of 30, 19 of 20      3 and 104, as at the freeze
``lmt_client``     13 items     112 of 112, 33 of 33   26 of 30, 20 of 20      proved equal, as at the freeze
``lmt_tile_final`` 16 items     781 of 781, 266 of 266 30 of 30, 18 of 20      100 and 104, as in release 1.0
``lmt_bank_final`` 15 items     399 of 399, 141 of 141 28 of 30, 20 of 20      4 and 24, as in release 1.0
================== ============ ====================== ======================= =================================

The draws name the same survivors as before the mend. Two mutants fell in the new blocking terms (the bank's mutant
22 and the final bank's 31, a term stuck at 1), and both were caught by ``updates``. None fell in the age registers
or the ``csr_rdata`` gate, which the bench's runs and the planted faults of section 1 check instead. ``make
formal`` and ``make formal-fails`` ran in CI of 740f80f and gave every proof's expected verdict; the proofs do not
cover the output buffer.

6. Not Done and Noticed
=======================

- Not run on the mended RTL: the tile's and the final tile's sign-off, flat timing and scan shift of both
  revisions, the final tile's change order, the targets and IR sums, the final scripts and the hand-off. The
  mend is not signed off until they pass.
- The run was ``make -k -j4 signoff SIGNOFF_JOBS="8 --record"`` on main's build, stopped and continued by hand
  after the fixes above, not a clean checkout's ``make signoff``.
- The final tree's copy of the flow was taken before da0d7f0 and 2a1a8af for the final bank's stages up to its
  change order, whose stamp was written again, since those stages read none of the changed lines. A clean run
  would run them again.
- The swap stage judges the hold of a swapped cell at its output pins only. A flop made faster as a setup
  endpoint can lose hold at its own inputs: the final bank's flow figure went from +1.5 to +0.4 ps, and sign-off
  reads +1.5 ps.
- The final bank's scan hops from a flop's output straight to the next scan input hold +1.5 ps at sign-off, and
  the swap stage finds no cell on them to slow.
- The views and the hand-off Liberty still carry no derates and no slew axis (Integration, section 2.3).


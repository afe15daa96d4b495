============================
Run Record: Thirteenth Pass
============================

This pass continues the twelfth on main's build: the tile of the mended RTL from its fix stage on, its sign-off,
the final tile, flat timing, scan shift and the target scripts. Every sign-off run used ``signoff run --record``,
and ``runs/signoff.csv`` holds its figures.

1. Register Read Crossing
=========================

The tile's first sign-off on the mended RTL failed ``crossings``: 32 crossings from ``u_regs.read_data`` (``clk``)
to ``u_regs.u_port.read_hold`` (``reg_clk``) had no entry. The mend of ``csr_rdata`` moved the ``reg_clk`` register
that captures the core's read data from the port to the internal ``read_hold``, and the entry still named the
port. It now names ``read_hold`` and is judged as ``qualified``, since its load follows the acknowledge
synchronizer, which sign-off checks; the old entry, of scheme ``other``, was taken on its reason alone (3cdf175,
both revisions). ``signoff run --only crossings`` then passed 9 of 9.

2. Port-Register Skew at the Tile
=================================

The same run failed ``clocks``: six port registers were 64.6 to 66.4 ps after the mean clock arrival at SS
(``pop_valid[5]`` at 757.7 ps against 691.3 ps), over the limit of 50 ps, and one was 50.4 ps after it at TT. All
six hang on one delay buffer of the change-order round's register skew, ``clkreg_1``, already SLVT, so the fix
stage's only remedy, a faster flavour for the chain, was spent. The round had put them there for setup at their
inputs; after the swap stage those inputs had 80 to 95 ps of setup slack on the routed views.

The fix stage now swaps the chains first and times the registers again. A register still past its bar (45 ps)
moves its clock pin onto the input net of the nearest chain buffer that brings it within the bar, as long as its
input keeps 20 ps of setup and its launched paths the swap stage's hold floor (5 ps) once the arrival given up at
SS and FF is taken off. A chain buffer left without loads goes with its net, and the changed clock nets are routed
with the stage's other nets (82f0664).

On a scratch copy of main's swap database the stage moved 11 registers up their chains and removed 3 chain
buffers. Setup at the moved registers' inputs went from 43.0 to 94.6 ps to 22.1 to 54.4 ps, and hold at their
outputs from 32.1 to 62.2 ps to 13.7 to 48.5 ps, on the round's wires. It buffered the same 2 nets over its slew
bar as the twelfth pass's run, and its route passes left 11, 6 and 0 markers. The fix check then read setup
+10.3 ps, hold +5.7 ps and no pin over the slew limit, with 30,386 cells. The scratch run read the same swap
database, extraction and flow files as main's build, so its fix database was copied into main's build, the
stage's stamp written again, and the tile's final stage, GDS and views run from it. The final stage's report reads
setup +10.3 ps and hold +3.2 ps.

3. Partitions' GDS
==================

The tile's ``levels`` check failed next: no run of the bank or the client had judged their GDS. The restamping of
the twelfth pass had touched the partitions' final databases, and make then wrote their GDS again, equal but for
the date fields. ``lmt_bank``, ``lmt_client`` and ``lmt_client_final`` were judged again on those files, each
``SIGNOFF PASS`` with the same figures as in the twelfth pass. Stamps are now written without ``make -t``.

4. First Tile Sign-off and Flat Timing
======================================

``signoff run signoff/lmt_tile.toml -j 8 --record`` on main's build, with the fix stage of 82f0664, gave ``SIGNOFF
PASS``, 29 checks passed: setup +10.35 ps, hold +5.95 ps, port-register skew 47.3 ps, power 139.16 mW at TT.
``make scan-sim`` passed on it (2,910 shift cycles, 0 of 24 chains failed), and so did ``make targets``.

Flat timing failed. Setup missed by 8.2 ps at SS on three response registers of ``u_bank1`` (-8.2, -4.3 and
-0.2 ps), and every other session passed. The paths start at the top's ``pop_valid[2]``, whose INVx1 drives
``u_bank1/pop_valid[0]`` over a long wire at 165 ps of slew, and then pass the bank's input buffer, which takes
76 ps on that edge. The views read 60.8 ps of slack at the pin, and the bank's derate figure for the port is
40.9 ps. The fix stage asks a partition input over its slew bar (100 ps) for 40 ps of corrected slack, its margin
and the allowance for the edge that the view does not read, but it passed a pin over as soon as the corrected
slack reached the plain margin of 20 ps, and this pin read 21.2 ps at the stage. The allowance now counts in that
first test too (3f8daf0).

The final revision's flat timing at SS, on the final tile built from this base (section 6), read setup +2.7 ps
and hold +6.7 ps.

5. Tile Sign-off
================

On a scratch copy of main's swap database, the fix stage of 3f8daf0 took ``u_bank1/pop_valid[0]`` (62.1 to
104.4 ps on the views) and ``u_bank1/pop_client[2]`` (66.3 to 110.1 ps) as well, and made 55 cells faster where
it had made 51. It moved the same 11 port registers and buffered the same 2 nets, its route passes left 11, 6 and
0 markers as before, and the fix check read setup +10.3 ps and hold +5.7 ps. The fix database went into main's
build as in section 2. The final stage's report reads setup +10.3 ps and hold +3.2 ps, with 30,386 cells and 6.7%
SLVT.

``signoff run signoff/lmt_tile.toml -j 8 --record`` on that build gave ``SIGNOFF PASS``, 29 checks passed, with the
same sign-off figures as the run on 82f0664's fix stage: the paths that the new flavours sped up were not the
worst at any corner. Its figures against release 1.0's tile are given below.

========================== ==================== ====================
Figure                     release 1.0          3f8daf0
========================== ==================== ====================
sign-off                   ``SIGNOFF PASS``     ``SIGNOFF PASS``
setup at SS                +5.95 ps             +10.35 ps
hold at FF                 +2.1 ps              +5.95 ps
port-register skew         45.0 ps              47.3 ps
clock skew / clock slew    n/a                  91.2 ps / 52.8 ps
worst slew pin             n/a                  318.7 ps (limit 320)
IR drop, VDD / VSS         0.85% / 0.54%        0.85% / 0.54%
power at TT                138.4 mW             139.16 mW
cell area                  4,576.2 um2          4,533.3 um2
wire length                680,791 um           678,843 um
coverage, lines / branches n/a                  686 of 686, 219 of 219
mutants, all / control     n/a                  30 of 30, 18 of 20
========================== ==================== ====================

Flat timing of this build passed every session: setup +10.3 ps at SS (crossing paths +19.1 ps) and hold +6.0 ps at
FF, and the ``shift`` mode +771.1 ps and +6.1 ps. ``make scan-sim`` passed (2,910 shift cycles, 0 of 24 chains
failed). The mutant survivors are 99 and 103, as at the freeze.

The worst slew pin is ``_29936_/C1`` on ``fixnet_127422``, the net of the slew buffer that the fix stage put on
``bus_data[383]`` at 10% of the way from its driver, where the placement estimate read 177.6 ps. The buffer's long
wire to its loads stayed, and the pin reads 318.7 ps, where the net read 319.0 ps before it. The release's
figures marked n/a are not in its record.

6. Final Tile
=============

The final tile starts from the base's routed tile with the final bank's views. Its change order kept the routed
wires (setup 10.3 ps and hold 5.7 ps on the final views), and its swap stage made no cell faster. The fix stage
found no port register past its bar and moved none. It buffered one net, ``fixnet_127422`` (4 of 5 loads at
318.7 ps, over the bar of 315.2 ps), and made 2 cells faster on paths into partition inputs.

On the twelfth pass's base, that buffer's route left 6, 3, 1, 1, 1 and 1 markers in the first run of this pass, and
on 82f0664's base 6 markers after the first pass of a second run, which was stopped in its second. The marker that
stayed was a corner spacing on M2 between ``_00050_``, a net routed again beside the new buffer, and ``_14059_``, a
held net of a few micrometres, at a load pin's access. The blockage put there for the next pass was itself shorted
by ``_00050_`` in each later pass. ``fix_route.py`` can now route a short held net at an earlier marker again
instead of blocking its place (5de526d), a setting that is on for the final tile only (``eco/final_tile_fix.tcl``):
on the base tile's scratch run it gave 11, 4 and 3 markers before it was stopped, where the base had routed clean
without it. On a scratch copy of the final tile's stage the passes then left 6, 4 and 0 markers, and so did the
tree's own run on 82f0664's base (5de526d).

On 3f8daf0's base the final tile's stages repeated the run on 82f0664's base: the change order kept the routed
wires, and the fix stage's passes left 6, 4 and 0 markers. The final stage's report read setup +10.7 ps and hold
+3.1 ps with 30,387 cells. Flat timing of the final revision passed every session: setup +10.7 ps at SS (crossing
paths +26.6 ps) and hold +3.3 ps at FF.

Its sign-off failed ``grid`` and ``ir``, 28 checks passing: 217,836 supply pins of fillers were on no net. The
change order keeps the base's final database, which ``fix_check.tcl`` read back from the fix stage's DEF, and a
DEF carries no global connection rules, so the final tile's fix stage, the first to place fillers in that
database, connected none of them. The base's swap database has its two rules, the final tile's none. The fix stage
now gives the level's VDD and VSS rules again where the database has none (8565c2f). The base's fix stage does not
take that branch, and its stamp was written again.

Built again on 8565c2f, the final tile's change order kept the routed wires, its fix stage gave the rules
again and left 6, 4 and 0 markers, and all its fillers' supply pins are on their nets (293,124 pins, none left
over). The final stage's report again read setup +10.7 ps and hold +3.1 ps.

``signoff run signoff/final/lmt_tile.toml -j 14 --record`` gave ``SIGNOFF PASS``, 30 checks passed, among them
the frozen check against the base tile (no change to ports, pins, pin order, outline, logic or clock tree). Its
figures against release 1.0's final tile are given below.

========================== ==================== ====================
Figure                     release 1.0          8565c2f
========================== ==================== ====================
sign-off                   ``SIGNOFF PASS``     ``SIGNOFF PASS``
setup at SS                +10.1 ps             +10.68 ps
hold at FF                 +2.1 ps              +5.65 ps
port-register skew         n/a                  47.4 ps
IR drop, VDD / VSS         n/a                  0.85% / 0.54%
power at TT                140.9 mW             140.99 mW
cell area                  4,576.2 um2          4,533.6 um2
counted lookups per cycle  5.99                 5.99
coverage, lines / branches n/a                  781 of 781, 266 of 266
mutants, all / control     n/a                  30 of 30, 18 of 20
========================== ==================== ====================

The mutant survivors are 100 and 104, as in release 1.0.

7. Targets, Scripts and the Whole Layout
========================================

``make targets`` on the base's build of 3f8daf0 passed every level and the IR sums:

- ``lmt_bank``: utilization 51.9% (4,402.6 um2), SLVT 2.6% (695 of 26,980 cells).
- ``lmt_client``: utilization 59.1% (3,184.1 um2), SLVT 3.1% (646 of 20,813 cells).
- ``lmt_tile``: SLVT 6.7% (2,043 of 30,386 cells); channels 5.97 to 6.02 um; the keep-out holds no instance and no
  wire; ``clk`` at SS over 2,761 registers from 647.2 to 738.4 ps (mean 691.2 ps, skew 91.2 ps), and at FF 50.2 ps
  of skew; ``reg_clk`` 6.1 ps of skew at SS.
- IR sums: the bank 0.253% and the client 0.240% on VDD, plus the top's 0.852%, 1.105% and 1.092% against 3.0%.

The whole mended layout has 4 x 26,980 + 20,813 + 30,386 = 159,119 routed cells without taps, fill and decap
(release 1.0: 154,778), from each level's final report.

``make final-scripts`` on 8565c2f's final tree passed every part: flat timing of the final revision in every
session (setup +10.7 ps at SS, crossing paths +26.6 ps, hold +3.3 ps at FF; ``shift`` +771.1 ps and +3.3 ps), the
scan shift simulation (3,040 shift cycles, 0 of 24 chains failed), the target checks of the three final levels,
the frozen floorplan check of every level, the kept change order (the tree's change-order database equals the
base's routed tile byte for byte) and the IR sums (1.105% and 1.092% on VDD against 3.0%).

``make handoff WITH_FINAL=no`` on the base's build gave ``HANDOFF PASS`` for every level in both modes, each
with the writing session's slack: the bank setup +12.16 ps at SS and hold +1.74 ps at FF, the client +22.01 and
+6.05 ps, the tile +10.35 and +5.40 ps. The tile's GDS view had first been missing from the hand-off, because
the make that wrote it had been told to leave the views alone; it was copied and the tile's hand-off run again.

Every item of ``signoff/pending`` is closed: ``tile_rebuild`` by the sign-offs above, and ``flat_timing``, which
stood for release 1.0's base revision, since main's flat timing passes. The list now has no row.

8. Not Done and Noticed
=======================

- Not run: a ``make -k -j3 signoff`` from a clean clone of main, and ``signoff``'s ``--release`` bars on main's
  levels. Main's figures come from its build, continued stage by stage, and the base tile's fix stage came from
  scratch copies of its inputs whose databases were copied into the build with their stamps written again
  (sections 2 and 5); a clean run would make them itself.
- The final revision's hand-off (``make final-handoff``) was not written again, and the integration document's
  figures stay release 1.0's; it says so.
- The change-order round's register skew (``flow/lib/eco.tcl``) pays no heed to the port-register skew limit, and
  the fix stage moves such registers back afterwards. A limit in the round itself would leave the fix stage less
  to do, but would change the round and every stage after it.
- The fix stage chose the place of the slew buffer on ``bus_data[383]`` by the placement estimate (177.6 ps at 10%
  of the way against 188.3 ps halfway), and the routed pins read 318.7 ps, 1.3 ps under the limit, where the net
  had read 319.0 ps without the buffer. The final tile's fix stage then buffers that net again.
- The release of short held nets at markers is on for the final tile only. On the base tile it made the released
  set grow with each pass (10, then 13 nets at markers), and the run was stopped after three passes.
- The first final-tile run of this pass started from the twelfth pass's base and was stopped by its own failure;
  the second started from 82f0664's base and was stopped in its second route pass, once the cause was known. Their
  markers are given in section 6.
- The partitions' GDS were written again by the twelfth pass's restamping, which touched their databases, and
  their sign-offs had to run again (section 3).

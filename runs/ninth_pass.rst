=========================
Run Record: Ninth Pass
=========================

1. Causes
=========

The eighth pass left flat timing of the three levels together as the one open item: setup -10.6 ps at SS on
51 endpoints, from ``pop_client[4]`` into ``u_bank0`` and from ``scan_en`` into ``u_client``'s scan enables,
where the tile's sign-off, which reads the partitions' timing views, met every path. This pass looked for why
the views read paths across a partition pin with 43 to 60 ps more slack than flat timing.

The views are written by ``write_timing_model`` (``flow/lib/views.tcl``). Read back, and written again in
trial sessions of the routed client and bank at SS, they show two gaps:

- Every setup and hold arc of an input is one number, with no axis for the input's slew. The bank's view gives
  ``pop_client[4]`` a setup arc of 369.5 ps and a hold arc of 96.2 ps, written with the input driven by the
  constraints' BUFx2; written with no driving cell, they are 364.2 and 100.8 ps. At the tile an INVx1 drives
  that pin at 224.5 ps, and flat timing takes that edge through the bank's input buffer (104.5 ps there).
- The arcs leave the constraints' timing derates out. The client's ``scan_en`` setup arc is 140.7 ps when
  written with the derates of its constraints, with the derates set to 1.0, and in the view of the build; the
  worst path behind it, timed with the client's own constraints, loses 52.8 ps of slack to them.

``flow/lib/derate.tcl`` now measures the second gap on each routed partition, port by port, at SS: with the
clock port ideal and every other port constrained at zero against it, the slack at each port with and without
the derates of 0.95 early and 1.05 late on cells and nets. The bank's setup figures average 18.7 ps over 655
ports (at most 40.2 ps, at ``pop_valid[0]``), the client's 21.9 ps over 3,051 ports (at most 28.8 ps); the hold
figures reach 23.0 ps (bank) and 25.1 ps (client). The table below sets the views' slack less that figure against
flat timing on the eighth pass's build (flat timing of ``func`` at SS with a probe through each pin, the same
inputs as ``make flat-sta``).

============================ ============ ============ ============ ============ =============================
Pin                          Views        Figure       Views less   Flat         Slew at the pin (views)
============================ ============ ============ ============ ============ =============================
``u_bank0/pop_client[4]``    +49.4 ps     38.9 ps      +10.6 ps     -10.6 ps     224.5 ps, INVx1 driver
``u_bank3/pop_valid[1]``     +45.3 ps     39.0 ps      +6.3 ps      +3.7 ps      47.0 ps
``u_client/scan_en``         +45.8 ps     26.7 ps      +19.1 ps     -4.0 ps      25.8 ps
``u_bank2/scan_en``          +34.0 ps     27.6 ps      +6.4 ps      -2.5 ps      14.6 ps
``u_bank3/scan_en``          +54.9 ps     27.6 ps      +27.3 ps     +6.1 ps      62.1 ps
``u_bank0/scan_en``          +97.6 ps     27.6 ps      +70.0 ps     +58.0 ps     27.9 ps
``u_bank1/scan_en``          +129.8 ps    27.6 ps      +102.2 ps    +78.4 ps     104.8 ps
============================ ============ ============ ============ ============ =============================

The figure takes most of the gap away; what stays is up to 24 ps. On ``pop_client[4]`` it is the slow edge. On
the paths from the ``scan_en`` port the two analyses also start from different places: the tile's constraints
take every port budget from the register nearest the mean clock arrival, and the mean of the tile's sign-off
session counts the top's own registers (its reference register's late arrival is 730.7 ps at SS), while flat
timing counts every register of the three levels and picks a register of ``u_bank2`` (748.9 ps). Flat timing is
therefore 18.2 ps stricter on paths from and to the tile's ports. This pass leaves that as it is.

2. Fix Stage on Partition Inputs
================================

The fix stage (``flow/lib/fix.tcl``, run record Eighth Pass) judged a partition input by the views' slack
against a margin of 45 ps. It now reads each partition's derate table and takes the port's setup figure off the
views' slack; a pin under 20 ps so corrected gets, in this order, until it is over the margin:

- its path's top cells one flavour faster, as before, where a pin with a slew over 100 ps must reach 20 ps more;
- a slew buffer (BUFx12f), where the pin's slew is over 100 ps;
- a tap further up its buffer tree: where more than three nets of buffers lie between the pin and its tree's
  root, a new BUFx12f drives the pin alone from the highest net of the chain whose driver is within 50 um of the
  pin. The buffer goes in on the pin's own net and its input then moves to the higher net in the database, since
  ``insert_buffer`` stops (EST-0104) on a net whose pins ``connect_pin`` has changed.

The stage ran three times on the eighth pass's swap database. The route and check passes of each are listed
below (pass: blockages from earlier markers, routing violations that the router left, route time, markers on
routed nets).

======= ============================================== ==================================================
Run     Settings                                       Passes
======= ============================================== ==================================================
1       slew buffer and tap before the flavours, tap   1: 0, 2, 768 s, 52; 2: 52, 13, 819 s, 30;
        reach 120 um: a buffer behind                  3: 82, 25, 1,398 s, 15; stopped
        ``pop_client[4]``, taps for ``u_client`` and
        ``u_bank2``'s ``scan_en`` from tree nets 109
        and 108 um away
2       as 1, tap reach 50 um: ``u_bank2``'s           1: 0, 1, 502 s, 31; 2: 31, 7, 634 s, 15;
        ``scan_en`` gets no tap                        3: 46, 12, 736 s, 3; 4: 49, 10, 740 s, 3;
                                                       5: 52, 21, 780 s, 13; stopped
3       flavours first (the stage as committed):       1: 0, 0, 380 s, 32; 2: 32, 0, 361 s, 10;
        ``pop_client[4]`` reaches its margin by        3: 42, 0, 396 s, 4; 4: 46, 0, 413 s, 0
        flavours, one tap (``u_client``)
======= ============================================== ==================================================

In the first run the long tree nets of ``scan_en``, routed again through the band beside held wires, left
markers all along them, and the router itself left more violations pass after pass. In the second the slew
buffer behind ``pop_client[4]``, placed at the keep-out's edge 8 um under ``u_bank1``, left markers at the same
place pass after pass (M2 and M3 at x = 183 to 184 um, y = 65.4 to 66.4 um). Both were stopped. The third run
routed 19 changed nets and 64 beside new cells and kept 33,596 nets' wiring.

The third run's edits: the eighth pass's 8 slew buffers again; the port registers' chain ``clkreg_1`` in SLVT
again; 36 cells one flavour faster on paths into 12 partition inputs; ``u_client``'s ``scan_en`` moved from the
end of its eleven buffers to ``net21541`` (41.9 um away) through ``fixtap_027475``. Corrected slack on the views
after the flavours: ``u_bank0/pop_client[4]`` 10.6 -> 60.6 ps (target 40 ps), ``u_bank3/pop_valid[1]`` 6.3 ->
49.2 ps; ``u_client``'s ``scan_en`` 19.1 ps, then 143.7 ps on the placement estimate with the tap.
``u_bank2``'s ``scan_en`` stays at 6.4 ps: every cell of its path is SLVT and no net of its tree within 50 um
lies higher up. The stage's own figures on its extraction: setup +5.95 ps and hold +2.11 ps at SS and FF, no
pin over the slew limit, mean clock arrival 702.6 ps at SS.

3. Sign-off and Flat Timing of the Base
=======================================

The tile's sign-off on the third run's database (``signoff run signoff/lmt_tile.toml --record``, flow of 6bdeb33)
gave ``SIGNOFF PASS lmt_tile``: 29 checks pass, and frozen, antenna, rebuilt, faults and record do not apply. Its
figures are in ``runs/signoff.csv``; the table below sets them against the eighth pass.

============================== ============================== ==============================
Check                          Eighth pass                    Ninth pass
============================== ============================== ==============================
setup at SS                    +6.0 ps                        +5.95 ps
hold at FF                     +2.0 ps                        +2.1 ps
pins over the slew limit, SS   none                           none
clock-pin slew at TT           32.3 ps                        32.3 ps
port-register skew at SS       45.1 ps                        45.0 ps
routing, LVS, DRC              pass                           pass
IR drop, VDD / VSS             0.85% / 0.54%                  0.85% / 0.54%
power at TT                    138.4 mW                       138.4 mW
cells, tile alone              30,440                         30,441
============================== ============================== ==============================

Flat timing of the same build (``make flat-sta``, every mode and corner, 120 to 154 s a session) passes: setup
+1.3 ps at SS, +138.8 ps at TT and +188.9 ps at FF in ``func``, hold +32.4, +16.2 and +2.1 ps, and every ``shift``
session with more. The worst setup paths now run from ``scan_en`` into the scan enables of ``u_bank2``'s
write-slot registers (+1.3 to +2.8 ps), the pin that the stage left 6.4 ps under its margin; it had read -2.5 ps on
the eighth pass's build. Its path shares the port's buffer tree with ``u_client``'s pin, which the tap moved off
its end; where the 3.8 ps came from was not traced. ``pop_client[4]`` into ``u_bank0`` no longer shows among the ten worst paths. The scan shift
simulation passes on the new netlist (``make scan-sim``, 536 s), and so do the layout targets and the IR sums
(``make targets``: 1.160% / 0.763% bank, 1.093% / 0.748% client, against 3%). The routed picture written from
this pass's tile (``make lmt_tile-routed-image``, 800 x 360) is the eighth pass's byte for byte.

4. Final Tile on the Ninth Pass
===============================

The final tile was built again on the tile of section 3 (``make final-tile``). The change order read setup
+6.0 ps and hold +2.1 ps on the final views and kept the routed tile; the swap stage made 3 cells faster on the 3
endpoints under its 10 ps margin, and the fix stage, with the final bank's derate table, found nothing to change.
The final tile's sign-off (``signoff run signoff/final/lmt_tile.toml --record``) gave ``SIGNOFF PASS
lmt_tile_final``: 30 checks pass, among them frozen (6 of 6 against the ninth pass's base tile), slack (setup
+10.1 ps, hold +2.1 ps), electrical, clocks (port-register skew 45.0 ps), routing, LVS, DRC, IR drop (0.85% /
0.54%), bench (5.99 counted lookups per cycle) and mutants (30 of 30; 18 of 20 in control logic). Power at TT is
140.9 mW. The frozen table's reason now names the fix stage's edits.

Flat timing of the final revision's files (``make flat-sta`` on the final tree) misses setup by 7.5 ps at SS on
one endpoint, and passes every other session (hold +32.0, +16.2 and +2.1 ps). That endpoint is the enable of
``u_update``'s skid head clock gate, reached from the ``upd_tvalid`` port through the top alone, and the final
tile's sign-off meets the same path with +12.2 ps. The two runs time it against different references: the tile's
constraints take the port's 500 ps budget from the register nearest the mean clock arrival (the sign-off tool's
``at_mean_arrival``), which the sign-off session, where the partitions are views, finds among the top's registers
(``u_alloc.count[0][4]``), and flat timing among all registers of the three levels, a register of ``u_bank1``
whose late arrival is 768.1 ps at SS. On the eighth pass's files flat timing's reference register was at 748.9 ps on
the base and at 764.4 ps on the final revision, so the final bank's registers move the flat reference later; on
the base the difference between the two references is 18.2 ps (section 1). The path crosses no
partition pin, so the views' gaps play no part in it. The row ``flat_timing`` of ``signoff/pending`` stands for it.

The other scripts of the final revision pass on these files (``make final-scripts``): scan shift simulation
(584 s), layout targets of the three levels, the frozen floorplan of the three levels, ``make final-tile-same``
(the change order's copy equals the base's routed tile; the swap stage's three flavours then make the final
tile differ, which signoff's frozen check judges), and the IR sums of 1.141% / 0.836% (final bank) and
1.093% / 0.746% (client) against 3%.

``make handoff WITH_FINAL=no`` wrote and checked the base revision again from this pass's files: ``HANDOFF
PASS`` for the three levels in both modes (the tile's ``func`` slack equal to the writing session: setup +5.95 ps
at SS, hold +2.11 ps at FF). ``make final-handoff`` then wrote and checked the final revision:
``HANDOFF PASS`` for the three levels in both modes (the final tile's ``func`` slack: setup +10.07 ps at SS, hold
+2.11 ps at FF).

5. Release Runs
===============

Release 1.0 needs one ``make signoff`` from a clean checkout. Three were started in this pass, each on a clone
with an empty build folder and an empty home folder:

- On e378e19 with ``make -j2``: it stopped within two seconds, since the fix stage's inputs name the eco stage's
  extraction (``5_eco.spef``), which no rule made; a serial make had always made the eco stage first. 7859f72
  gives it a rule behind the eco stage's database; the inputs' hash is unchanged, so no stage reran.
- On 7859f72 with ``make -j2``: synthesis, placement and the clock trees of the bank and the client took about
  12 minutes; the client's route was then killed for memory, while the fix stage's route of this pass (20 GB) ran
  beside both partitions' routes. It was stopped.
- On 6bdeb33 with ``make -j1``: started at the end of this pass and still running when the pass was landed.
  Its bank, rebuilt from synthesis to views in 41 minutes, equals this pass's build byte for byte in the
  synthesized netlist, the placed database, the routed netlist and DEF, the SS Liberty view and the abstract; its
  GDS has the same size and differs in 1,168 bytes, starting at the library header's date (the other differing
  bytes were not looked at one by one). The client's route was running at landing.

6. Not Done and Noticed
=======================

- Flat timing of the final revision misses by 7.5 ps on a path of the top alone (section 4). Reading the
  hand-off's stand-alone constraints in the flat run, whose reference registers are those of the tile's own
  session, would time the ports as sign-off does; it was not done.
- The views themselves are not corrected: they still carry no slew axis and no derates, and so do the hand-off's
  Liberty files (Integration, section 2.3). The fix stage uses the setup figures of the derate tables only; hold
  across partition pins (up to 25 ps in the tables) rests on flat timing, which meets it at +2.1 ps at FF.
- Flat setup of the base is +1.3 ps at ``u_bank2``'s ``scan_en``, which the fix stage left 6.4 ps under its
  margin, with no faster flavour and no tap within 50 um.
- The views are written with the bank's and client's inputs driven by a BUFx2: without the driving cell the bank's
  hold arc at ``pop_client[4]`` is 4.6 ps longer and its setup arc 5.3 ps shorter.
- ``flow/lib/derate.tcl`` stops on a port that gains slack under the derates and on a block with no timed port;
  neither stop has been seen to trigger on a bad input.

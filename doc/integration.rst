=============================================
Cutworm-LMT Lookup-Memory Tile: Integration
=============================================

1. Design
=========

The tile ``lmt_tile`` is delivered as a hard block of 490 x 197 um in ASAP7. It contains four bank partitions
``lmt_bank`` in a row along its north edge, the client-port partition ``lmt_client`` as a strip along its south
edge, and the top band between them. The eight client ports face the forwarding pipelines on the south edge, and
the update, register, clock, reset and scan ports are on the west edge. The chip places 32 of these tiles.

Every level is delivered with its own views, so that the tile can be timed from its Liberty views alone or flat
with the netlists and parasitics of all three levels. The base revision is delivered first. The final revision
keeps the outline, the pins and the macro positions of the base.

The figures of this document come from one ``make -k -j3 signoff`` from a clean checkout of main (commit 01f1b26,
run record Fourteenth Pass), which rebuilt every level of both revisions to GDS and views and judged them, and from
``make handoff`` on that run's databases, which wrote and checked both revisions' hand-off. Every level of both
revisions gave ``SIGNOFF PASS``, the project's scripts passed and every level of the hand-off gave ``HANDOFF
PASS``, so both revisions are signed off. The final revision is covered in section 9. Every figure names its run.

2. Hand-off Views
=================

2.1 Files
---------

``make handoff`` writes the files below for each level of the base revision into ``build/handoff/LEVEL``, and
those of the final revision into ``build/handoff_final/LEVEL`` (section 9). The rule fails when any file is
missing or empty or when the check of section 2.5 fails.

======================== =============================================== ==================================
File                     Contents                                        Written by
======================== =============================================== ==================================
``LEVEL.gds``            layout with the kit's cells and the             ``flow/lib/gds.py`` on the final
                         partitions merged in                            DEF
``LEVEL.lef``            abstract with pins, supply pins and             ``flow/lib/views.tcl``, SS session
                         obstructions
``LEVEL_SS.lib``,        timing model of the ``func`` mode at one        ``flow/lib/views.tcl``, one
``_TT.lib``, ``_FF.lib`` corner                                          session a corner
``LEVEL.v``              routed netlist without supply connections       ``flow/lib/final.tcl``
``LEVEL_SS.spef``,       parasitics of the final stage                   ``flow/lib/final.tcl``, copied
``_TT.spef``,                                                            under each corner's name
``_FF.spef``
``LEVEL_func.sdc``,      constraints of each mode with every value       ``flow/handoff.tcl``
``LEVEL_shift.sdc``      resolved
======================== =============================================== ==================================

The GDS holds the 16 SRAMs as empty cells named ``fakeram_256x128``, because the kit's SRAM has no layout. The
netlist with supply connections (``final_pg.v``) is written by the flow but is not part of the hand-off.

2.2 Corners and Parasitics
--------------------------

The three corners are given below.

====== ==================== ========================== ==========================
Corner Standard cells       SRAM                       Parasitics
====== ==================== ========================== ==========================
SS     0.63 V, 100 C        typical view, 0.70 V, 25 C the single extraction
TT     0.70 V, 25 C         typical view, 0.70 V, 25 C the single extraction
FF     0.77 V, 0 C          typical view, 0.70 V, 25 C the single extraction
====== ==================== ========================== ==========================

The SRAM's delays carry derates of 0.90 early and 1.10 late at every corner, twice those of the standard cells.

The kit has one set of extraction rules and therefore one process corner. The final stage extracts each level once,
and the hand-off writes that SPEF under each corner's name, so that a flow which expects one file a corner finds
it. The three files of a level are identical. Sign-off extracts again from the layout with the same rules, so its
slacks differ slightly from those found with the delivered SPEF. The bank's setup slack at SS is +11.53 ps in its
sign-off and +12.16 ps in the hand-off check (section 2.5), both of the release run.

2.3 Timing Views and Abstracts
------------------------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session of its own, with only its corner
loaded, because with several corners loaded every view takes the slow corner's clock-to-output. The session reads
the routed database, the ``func`` constraints and the extracted parasitics, and propagates the clocks. The clock
port is ideal in these sessions and has no driving cell, because the model would count the driver's delay into
every arc. Every other input is driven by a BUFx2_ASAP7_75t_R, and every output drives 5 fF. The arcs therefore
contain the level's own clock insertion delay. There is no view of the ``shift`` mode.

What the views leave out. ``write_timing_model`` in this release writes every setup and hold arc of an input as
one number, with no axis for the input's slew, taken with the input driven by the BUFx2 above: a level that
drives a partition input with a slow edge reads the arc as if the edge were sharp (the eighth pass's INVx1 drove
the bank's ``pop_client[4]`` at 211 ps, and flat timing read that path 60 ps worse than the views). It also
leaves the constraints' timing derates (0.95 early, 1.05 late) out of every arc: the client's ``scan_en`` setup
arc reads 140.7 ps at SS in the release run's view, with or without them (run record Ninth Pass, section 1, on
the same client layout), while the worst path behind it, timed with the client's own constraints, loses 52.8 ps
of slack to them there (26.7 ps of it inside the client by the table below, the rest on the clock latency that
the client's input delays are referenced to). The part of each arc that the derates would add is measured port
by port by ``flow/lib/derate.tcl`` on the routed block (``build/LEVEL/views/LEVEL_SS.derate``): with the clock
port ideal and every other port constrained at zero, each port's slack with and without the derates. On the
release run's partitions the bank's setup figures average 19.0 ps over the 655 ports that have one (at most
40.9 ps, at ``pop_valid[0]``) and the client's 21.9 ps over 3,051 ports (at most 28.8 ps); the hold figures
reach 24.7 ps (bank) and 25.1 ps (client). A level that times a partition by its views therefore reads paths
across the partition's pins with that much more slack than the layout has, on both setup and hold. The tile's
fix stage takes each partition input's setup figure off the views' slack (``flow/lib/fix.tcl``), and flat timing
of the three levels together (``make flat-sta``) is the check of the crossing paths. The tables are not part of
the hand-off files. Flat timing reads, for each mode and corner, the tile's constraints with the reference
registers that the tile's own session finds at that corner (``flow/flat_sdc.tcl``), because a session of the
flat netlist would find the mean clock arrival among every level's registers, not among the top's own as
sign-off and the hand-off do (section 2.4).

The mean insertion delay at SS of each level's views is given below.

============== ============== ==============================================================
Level          Insertion      Run
============== ============== ==============================================================
``lmt_bank``   246.4 ps       release run of 01f1b26 (run record Fourteenth Pass)
``lmt_client`` 334.9 ps       release run of 01f1b26
``lmt_tile``   664.3 ps       release run of 01f1b26
============== ============== ==============================================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers`` in the SS session. It obstructs every
layer from M1 to M9 over the whole outline and lists the signal pins and the supply shapes as pins.

2.4 Stand-alone Constraints
---------------------------

The project's constraints take every port budget from a procedure of the sign-off tool, which names the clock pin
of the register nearest the mean clock arrival as the reference pin of each port delay. They cannot be read
without that tool, so the hand-off writes them out resolved. ``flow/handoff.tcl`` loads the level's routed
database with the views of SS, TT and FF and the parasitics of each, reads the mode's constraints as the flow
does, propagates the clocks and writes them with OpenSTA's ``write_sdc``. Each port delay then names one fixed
reference register, the one nearest the mean arrival at all three corners. The file starts with
``set_units -time ps -capacitance fF``, so that a session whose first Liberty uses other units reports the
mismatch.

The written constraints need the delivered netlist, because the reference pins are register pins. They keep the
boundary of the project's constraints as sign-off reads them, with a BUFx2_ASAP7_75t_R on every input including
the clock, which differs from the timing views (section 2.3). The comments of the project's constraints are not
carried over, and the reason for each exception stands beside it in ``constraints/LEVEL.MODE.sdc``.

2.5 Hand-off Check
------------------

Each level and mode is checked in a fresh OpenSTA session (``flow/handoff_check.tcl``). The check fails on any of
the faults below.

* A file of section 2.1 is missing or empty, or the LEF, Liberty, netlist or SPEF names another design. The GDS is
  checked for presence only.
* The constraints source a file.
* The netlist does not link with the kit's Liberty, the SRAM's, and at the tile the partitions' hand-off Liberty.
  Tap, fill and decap cells are the only cells allowed without a timing view.
* Reading the constraints or a SPEF gives a warning or an error.
* At any corner, for setup or hold, the worst slack or the 50 worst endpoint slacks of any path group (all paths,
  paths from inputs, paths to outputs) differ by more than 0.05 ps from those of the writing session, which used
  the project's constraints.

``make handoff-fails`` runs the check with each of four cases in ``tests/cases``. Each case spoils a copy of one
file of the bank's ``func`` hand-off, and the check must fail on that fault. The results are given below.

=================================== =============================================== ===============================
Case                                Spoiled input                                   Fault raised
=================================== =============================================== ===============================
``handoff_empty_spef``              empty FF parasitics                             ``spef_FF``, missing or empty
``handoff_sdc_source``              constraints that source the sign-off helper     ``sdc_func``, sources a file
``handoff_sdc_stale_pin``           a reference register the netlist does not have  ``sdc_func``, pin not found
``handoff_sdc_no_reference_pin``    port delays without their reference pins        ``slack``, FF hold -148.41 ps
                                                                                    against +1.74 ps
=================================== =============================================== ===============================

The cases ran on the release run's bank hand-off. ``make handoff`` on the release run's databases wrote and checked
every level of both revisions, the partitions first, so that the tile's check read their Liberty from the hand-off
folder. Every session gave ``HANDOFF PASS``, and the slacks of the fresh sessions equalled the writing sessions' at
every corner. The worst slacks are given below. They rest on the SRAM's typical view and are estimates.

==================== ====== ============== ============= ============= ============= =========
Level                Mode   Setup SS       Setup FF      Hold SS       Hold FF       Check
==================== ====== ============== ============= ============= ============= =========
``lmt_bank``         func   +12.16 ps      +116.62 ps    +10.87 ps     +1.74 ps      pass
``lmt_bank``         shift  +5,414.87 ps   +5,686.99 ps  +36.13 ps     +11.53 ps     pass
``lmt_client``       func   +22.01 ps      +114.93 ps    +9.96 ps      +6.05 ps      pass
``lmt_client``       shift  +1,725.81 ps   +1,814.93 ps  +8.44 ps      +11.07 ps     pass
``lmt_tile``         func   +10.35 ps      +189.83 ps    +6.50 ps      +5.40 ps      pass
``lmt_tile``         shift  +771.12 ps     +891.92 ps    +27.28 ps     +9.13 ps      pass
``lmt_bank`` final   func   +6.10 ps       +117.09 ps    +11.51 ps     +1.52 ps      pass
``lmt_bank`` final   shift  +5,430.55 ps   +5,692.24 ps  +42.18 ps     +11.70 ps     pass
``lmt_client`` final func   +22.01 ps      +114.93 ps    +9.96 ps      +6.05 ps      pass
``lmt_client`` final shift  +1,725.81 ps   +1,814.93 ps  +8.44 ps      +11.07 ps     pass
``lmt_tile`` final   func   +10.68 ps      +189.82 ps    +7.32 ps      +5.71 ps      pass
``lmt_tile`` final   shift  +771.12 ps     +891.92 ps    +27.28 ps     +9.13 ps      pass
==================== ====== ============== ============= ============= ============= =========

The tile's ``func`` setup slack at SS equals its sign-off's in both revisions (+10.35 and +10.68 ps); its hold
slack at FF is 0.55 ps under sign-off's in the base revision and 0.06 ps over it in the final, from the delivered
SPEF (section 2.2). The final client's files are the base
client's.

3. Outline and Pins
===================

3.1 Tile
--------

The tile's outline is 490 x 197 um with its origin at the lower-left corner, and its core reaches from y = 0 to
y = 196.46 um. The pins are placed as listed below. Each group is spread evenly over the free tracks of its
stretch of edge.

=========================================== ====== ====== ===== ================================================
Ports                                       Pins   Edge   Layer Position (um)
=========================================== ====== ====== ===== ================================================
``lk_req_*``, ``lk_rsp_*``                  1,688  south  M5    y = 0, each under the client pin that it feeds,
                                                                client c from x = 8.488 + 59.375 c to
                                                                65.863 + 59.375 c
``upd_*``, ``csr_*``                        245    west   M4    y = 15.58 to 55.69
``clk``, ``rst_n``, ``reg_clk``,            53     west   M4    y = 56.69 to 72.88
``reg_rst_n``, ``scan_en``, ``scan_in``,
``scan_out``
=========================================== ====== ====== ===== ================================================

The west-edge positions follow from the floorplan script (the band between the client strip and the bank row, less
1 um at each end, split at 70% of its height). The tile's LEF gives every pin's exact shape. The meaning of each
port is given in the interface specification, section 2.

3.2 Partitions
--------------

The partitions are placed in the tile as listed below, all in orientation R0.

=============================== ===================== ================== =================================
Instance                        Size (um)             Origin (um)        Signal pins
=============================== ===================== ================== =================================
``u_bank0`` to ``u_bank3``      116 x 122.58          x = 4 + 122 b,     666, all on the south edge (M5)
                                                      y = 73.88
``u_client``                    475 x 11.88           7.488, 2.7         3,052 (below)
=============================== ===================== ================== =================================

A bank's pins form three groups along its south edge: sub-bank 0's responses, notices, pops, credits and errors at
x = 2 to 36 um, the request and update buses, the scrub interval, ``clear_done`` and the clock, reset and scan pins
at 38 to 78 um, and sub-bank 1's at 80 to 114 um. The client's lookup pins are on its south edge (M5), each client
within its eighth. Its issue, credit and crossbar pins are on the north edge (M5) within the same eighth. Its
clock, reset, ``table_ready`` and ``scan_en`` enter at the middle of the north edge (x = 237.5 um), scan chain k at
x = 59.375 (2k + 1) um, and the seed folds on the west edge (M4). The partition ports are specified in the
interface specification, section 10.

4. Clocks and Port Budgets
==========================

4.1 Clocks
----------

The clocks of the tile are listed below. Both modes use a setup uncertainty of 30 ps and a hold uncertainty of
8 ps, and derates of 5% early and late on cells and nets (10% on the SRAM).

============ ========= ========== ======================================================================
Clock        Mode      Period     Notes
============ ========= ========== ======================================================================
``clk``      func      1,000 ps   core clock, SS at 0.63 V and 100 C for setup, hold also at FF
``reg_clk``  func      5,000 ps   register port, asynchronous to ``clk``
both         shift     10,000 ps  ``scan_en`` held at 1, chains 0 to 22 on ``clk``, chain 23 on
                                  ``reg_clk``
============ ========= ========== ======================================================================

Every path between the two clocks is bounded at 1,000 ps, except ``scan_en`` into the register clock's scan
flip-flops, bounded at 2,000 ps from its reference arrival, without a hold check, because the register port crosses
only through its four-phase handshake (plan, section 9.1). ``scan_en`` must be held at 0 in functional operation.

4.2 Port Budgets
----------------

The tile's port budgets in ``func`` are given below. A delay counts from the clock edge as it arrives at the
reference register, whose arrival is the tile's mean insertion delay (section 2.3). The chip's clock must
therefore reach the tile's ``clk`` pin that much earlier than the chip's own registers that exchange data with
it.

================================================ =========== ============ ============ ===========================
Ports                                            Clock       Input max    Output max   Notes
================================================ =========== ============ ============ ===========================
``lk_req_*`` in, ``lk_rsp_*``, ``lk_req_ready``  ``clk``     400 ps       400 ps       client ports
``upd_tvalid``, ``upd_tdata``, ``upd_tready``    ``clk``     500 ps       500 ps       update stream
``csr_*``                                        ``reg_clk`` 2,500 ps     2,500 ps     register port
``scan_in[22:0]``, ``scan_out[22:0]``            ``clk``     250 ps       200 ps       scan data
``scan_in[23]``, ``scan_out[23]``                ``reg_clk`` 250 ps       200 ps       scan chain 23
``scan_en``                                      ``clk``     50 ps                     reaches every partition
``rst_n``, ``reg_rst_n``                         none        1,000 ps                  maximum delay to the
                                                                                       synchronizers, no hold
================================================ =========== ============ ============ ===========================

Every minimum delay is 0 ps, so hold at the boundary is the tile's own. Each input is driven by a
BUFx2_ASAP7_75t_R, each output drives 5 fF, and every net of the top is held to a slew of 320 ps. In ``shift``
every port has 4,000 ps in and out on its clock, and the resets are bounded at 10,000 ps. The budgets between the
partitions and the top are derived in the plan, section 8.2.

5. Resets
=========

Both resets are asynchronous inputs, active low. Each asserts its synchronizer at once and is released two edges
of its clock later. No port accepts a transfer while the logic behind it is in reset. The lengths and the
behaviour after release are given below and are specified in the interface specification, section 9.

============== ======================== ============================================================
Reset          Minimum low time         After release
============== ======================== ============================================================
``rst_n``      16 ``clk`` cycles        each sub-bank clears its 512 rows, ``lk_req_ready`` and
                                        ``upd_tready`` rise about 260 cycles later and no later
                                        than 300
``reg_rst_n``  8 ``reg_clk`` cycles     the register port takes no request until it has sampled
                                        ``csr_req`` low
============== ======================== ============================================================

The requester on the chip must hold ``csr_req`` low while ``reg_rst_n`` is low.

6. Monitor Keep-out
===================

The chip's process and temperature monitor sits inside the tile, between the client strip and the bank row. Its
keep-out is given below, in the tile's coordinates.

=============== ========================== ===================================================
Item            Value                      Implementation
=============== ========================== ===================================================
box             x 140 to 160, y 30 to 50   placement blockage, rows split at its sides
cells           none                       no standard cell, tap or rail
layers kept     M1 to M5                   routing obstructions on each layer, including
free                                       the supply straps
layers above    M6 to M9                   the top band's M6 signals and the grid's M6 to M9
                                           straps cross it
=============== ========================== ===================================================

``make lmt_tile-targets`` checks the routed tile for cells, signal wires and supply shapes in the box, and
``make targets-fails`` shows it rejecting each. On the release run's routed tile it found no instance and no net
with routed or supply shapes on M1 to M5 in the box. The tile's LEF
obstructs every layer over the whole outline (section 2.3), so the box does not show in the abstract, and the
chip's placement of the monitor must take it from this section.

7. Supplies
===========

7.1 Tile Supply Pins
--------------------

The tile's supply pins are its M9 straps, which run north to south over the height of the core. They are listed
below, for k = 0 to 22, from the tile's LEF of the release run (the pins are frozen and equal the earlier passes').

====== ====== ========== ====================================== ==============
Net    Layer  Width      x (um)                                 Straps
====== ====== ========== ====================================== ==============
VSS    M9     1.6 um     3.2 + 21.6 k to 4.8 + 21.6 k           23
VDD    M9     1.6 um     5.6 + 21.6 k to 7.2 + 21.6 k           23
====== ====== ========== ====================================== ==============

Below M9 the tile's grid has M8 straps of 1.6 um at 10.8 um, M7 straps of 0.544 um at 5.4 um, M6 and M5 straps at
5.4 um and M1 and M2 rails. The M7 straps take up the partitions' grid pins, which are given below.

============== ====== =============== ========================================== ==========
Partition      Layer  Width           y (um, local)                              Pairs
============== ====== =============== ========================================== ==========
``lmt_bank``   M6     0.288 um        VSS 0.909 + 5.4 k, VDD 1.293 + 5.4 k       23
``lmt_client`` M6     0.288 um        VSS 0.639 + 5.1 k, VDD 1.023 + 5.1 k       3
============== ====== =============== ========================================== ==========

Each partition's M6 straps run the partition's full width. The banks' M5 straps over the SRAMs join the SRAMs'
M4 supply pins.

7.2 IR Drop and Power
---------------------

The specification allows 3% of static drop per rail. It is shared out as 1.0% inside each partition, from its M6
grid pins to its worst cell, and 2.0% in the top, from the M9 straps to the worst partition pin or top cell. The
tile's analysis takes every M9 strap as an ideal source, so the chip's own drop down to the M9 straps comes on
top of the tile's 3%.

The measured drops and powers of the base revision are given below, from the sign-off runs of the release run of
01f1b26 and ``make targets-ir`` on them. All of them count the SRAMs at their typical view plus 3 mW each and are
estimates.

================================ ================================== ==========================================
Figure                           Value                              Run
================================ ================================== ==========================================
bank drop, VDD / VSS             0.25% / 0.24%, against 1.0%        bank sign-off, release run
client drop, VDD / VSS           0.24% / 0.21%, against 1.0%        client sign-off, release run
tile drop, VDD / VSS             0.85% / 0.54%, against 2.0%        tile sign-off, release run
bank and tile, VDD / VSS         1.105% / 0.774%, against 3.0%      IR sum on the runs above
client and tile, VDD / VSS       1.092% / 0.746%, against 3.0%      IR sum on the runs above
bank power at TT                 29.32 mW                           bank sign-off, release run
client power at TT               10.00 mW                           client sign-off, release run
tile power at TT                 139.16 mW, 127.20 mW of it in the  tile sign-off, release run
                                 partitions
================================ ================================== ==========================================

The final revision's figures are in section 9.

8. Estimates from the SRAM's Typical View
=========================================

The SRAM ``fakeram_256x128`` has a Liberty view at the typical corner only, which serves SS and FF with a 10%
derate. The figures that rest on it are estimates, as listed below.

================================================ ============================================================
Figure                                           Reason
================================================ ============================================================
bank timing through the SRAM pins                read of about 240 ps, setup and hold at the SRAM inputs
bank Liberty views at SS, TT and FF              their arcs through the SRAM
tile timing and tile Liberty views               they rest on the bank's views
bank hold buffers at the SRAM inputs             about 50 ps of hold asked at every corner
SRAM power, partition power, IR drop             the SRAM's power at its typical view
================================================ ============================================================

The tile's figures also rest on the partitions' timing views and abstracts, and are estimates in the same sense
until flat timing (``make flat-sta``) confirms them. The final revision's views and figures rest on the same SRAM
view and are estimates for the same reasons.

9. Final Revision
=================

9.1 Levels
----------

The final revision adds hit counting in the bank partition and changes no port. Its outline, pins, SRAM positions
and supply grid are the base's, so sections 3 to 6 and 7.1 hold for it unchanged. Each final level's sign-off
configuration compares its ports, pin shapes, pin order and outline with the base's routed layout, and the
frozen floorplan check (``make final-frozen``) compares rows, tracks, macros, supply grid and blockages. The levels
are built by the base's rules and scripts in a tree of their own, ``build/final/tree``, as listed below.

============== ============================================= ===============================================
Level          Routed database                               Views
============== ============================================= ===============================================
``lmt_bank``   synthesized again from the patched RTL, every written in the tree by the sessions of
               stage with the base's floorplan scripts       sections 2.3 and 2.4
``lmt_client`` the base's routed client, copied into the     the base's, unchanged
               tree
``lmt_tile``   the base's routed tile, kept as it is where   written in the tree as for the bank, with the
               the final views leave timing within the swap  final bank's Liberty
               stage's reach (otherwise a change order),
               then the swap, fix and final stages
============== ============================================= ===============================================

In the release run the final bank's abstract is identical byte for byte to the base bank's, and its timing views
give a mean insertion delay of 263.8 ps at SS against the base bank's 246.4 ps. The tile's clock tree was balanced
against the base bank's delay, and neither the change order nor the swap stage edits a clock net. On the final
views the tile's own slack read setup +10.3 ps and hold +5.7 ps, within the change order's bars, so the change
order kept the routed tile. The fix stage then buffered the one net over its slew bar and made 2 cells one flavour
faster on paths into partition inputs, and moved no port register.

9.2 Hand-off
------------

``make final-handoff`` first builds every final level that is out of date as far as its views (``make
final-views``). It then runs the hand-off rule of section 2 inside the tree, which writes and checks the files of
section 2.1 for each level in ``build/handoff_final/LEVEL``, with the logs in ``build/handoff_final/logs``. The
partitions go first, so the tile's check reads the final bank's Liberty from ``build/handoff_final``. The final
client's files are written from the same database and views as the base client's.

``make handoff`` runs ``make final-handoff`` after the base's levels whenever it reads the base's own routed
databases (``HANDOFF_INPUTS`` left at ``build``), and fails when either revision fails. It can therefore start the
final revision's physical build, which takes hours. ``make handoff WITH_FINAL=no`` writes the base revision
alone.

9.3 Status
----------

In the release run of 01f1b26 (run record Fourteenth Pass) the final bank, the final client and the final tile
give ``SIGNOFF PASS``, with the figures of ``runs/signoff.csv``. The figures are given below. The timing figures
rest on the SRAM's typical view and are estimates.

======================================== ================================ ========================================
Figure                                   Value                            Run
======================================== ================================ ========================================
final bank setup and hold                +8.52 ps at SS, +1.52 ps at FF   final bank sign-off, release run
final bank utilization, routed           56.1%, at least 54%              final target check, release run
final client setup and hold              +19.26 ps at SS, +6.05 ps at FF  final client sign-off, release run
counted lookups per cycle                5.99, at least 5.0               final bank sign-off bench, release run
final tile setup and hold                +10.68 ps at SS, +5.65 ps at FF  final tile sign-off, release run
final tile power at TT                   140.99 mW                        final tile sign-off, release run
final tile drop, VDD                     0.852%, against 2.0%             final tile sign-off, release run
hand-off of both revisions               HANDOFF PASS, every level and    ``make handoff`` on the release run's
                                         mode                             databases (section 2.5)
======================================== ================================ ========================================

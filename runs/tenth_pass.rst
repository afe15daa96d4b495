=========================
Run Record: Tenth Pass
=========================

1. Flat Timing's Reference Registers
====================================

The ninth pass left flat timing of the final revision 7.5 ps short at SS on one path of the top alone, from the
``upd_tvalid`` port into the enable of ``u_update``'s skid head clock gate, which the final tile's sign-off meets
with +12.2 ps. The tile's constraints take every port budget from the register nearest the mean clock arrival
(the sign-off tool's ``at_mean_arrival``). That procedure averages over the registers of the session and leaves
instances of hardened blocks out. Sign-off reads the tile with its partitions as views, one corner a session, so
its reference is one of the top's own registers, chosen at that corner. ``flow/flat_sta.tcl`` read the same
constraints in a session of the three levels' netlists, where the procedure averages over every level's
registers. On the final revision's files it chose a register of ``u_bank1`` whose late arrival is 768.1 ps at SS;
the top's own registers sit near 749 ps in the same flat session (``u_xbar.g_client[3].data_q[126]`` at 749.3 ps,
``u_alloc.count[0][4]`` at 748.4 ps), so every input budget started 18.8 ps later than sign-off's.

Flat timing now writes, before each session, the tile's constraints of that mode with the reference registers
that the tile's own session finds at that corner (``flow/flat_sdc.tcl``: the routed tile with the partitions'
views of the one corner and the final stage's parasitics, the constraints read as the flow reads them, then
``write_sdc``), and the session reads that file. A file that sources another is refused (new case
``flat_sta_sdc_source``). The chosen registers are printed with each session. On the ninth pass's base tile they are, in ``func``,
``u_alloc.count[0][4]`` and ``u_regs.hold_wdata[18]`` at SS, ``u_xbar.g_client[3].data_q[110]`` and
``u_regs.hold_wdata[1]`` at TT, and ``err_row_mid[17]`` and ``u_requester_reset.u_stage1`` at FF (``clk``, then
``reg_clk``): at each corner the pins that the constraints of the ninth pass's tile sign-off name
(``build/signoff/lmt_tile/timing/func/CORNER/effective.sdc``, read for this comparison).

Two intermediate runs on the ninth pass's files are recorded too. Reading the hand-off's constraints instead,
whose one reference register serves all three corners (``u_xbar.g_client[3].data_q[126]``), gave the final
revision setup +10.1 ps at SS, with the ``upd_tvalid`` path at +11.3 ps, and the base -2.9 ps; that register is
0.9 ps later at SS in flat timing than the one that the SS session chooses. The first run of the per-corner
files on the final tree failed in every session, because the tree's copy of the flow, taken in the ninth pass,
had no ``flow/flat_sdc.tcl``: each session reported the missing constraints and failed, as it should. The
Makefile now runs the checkout's copy of the script inside the tree (3b05f29).

Flat timing on the ninth pass's files with the constraints of each corner (``make flat-sta``, 88 to 118 s a
session after the constraints):

====================== ==================== ==================== ==================== ====================
Session                Base, ninth pass     Base, tenth pass     Final, ninth pass    Final, tenth pass
====================== ==================== ==================== ==================== ====================
func SS setup          +1.3 ps              -2.0 ps, 14 ends     -7.5 ps, 1 end       +10.1 ps
func SS crossing setup +1.3 ps              -2.0 ps              +9.0 ps              +28.7 ps
func SS hold           +32.4 ps             +32.4 ps             +32.0 ps             +21.0 ps
func FF hold           +2.1 ps              +2.1 ps              +2.1 ps              +2.1 ps
other sessions         pass                 pass                 pass                 pass
====================== ==================== ==================== ==================== ====================

"Crossing" is the worst path through a partition pin. The final revision's worst setup path is now the
allocator's grant loop inside the top (+10.1 ps, as its sign-off reads it); the ``upd_tvalid`` path is no longer
among the ten worst. Its hold at SS falls by 11.0 ps on ``scan_in[2]`` into ``u_bank0``, whose budget now counts
from an earlier register.

The base's flat setup now misses by 2.0 ps at SS on 14 endpoints, every one of them a scan enable of ``u_bank2``'s
write slot reached from the ``scan_en`` port (``u_bank2/g_subbank[1].u_subbank.u_write_slot.encoded[95]``: the
top's eight SLVT buffers bring the port's edge to the bank's pin 316 ps after the port, and the bank's own tree
of ten R and L buffers takes 425 ps more to the scan enable). On the old reference it had read +1.3 ps, since
that register (``u_client/g_port[6].u_port.u_skid.spill_data[51]``, 745.1 ps) happened to arrive 3.3 ps earlier
than sign-off's. The ninth pass's fix stage had left that pin 6.4 ps under its 20 ps margin with no faster
flavour and no tap within 50 um (run record Ninth Pass, section 6). The miss stands in ``signoff/pending`` as
``flat_timing``. ``make flat-sta-fails`` rejects all five cases on these files, the new one with ``constraints
constraints/lmt_tile.func.sdc source /opt/signoff/sdc.tcl``.

2. Sign-off in Steps
====================

Release 1.0 needs one ``make signoff`` from a clean checkout, which rebuilds both revisions and judges every
level. Run serially it could not finish in one working session: the ninth pass's release run of 6bdeb33 (``make
-j1``) started at 07:29 and had rebuilt the bank and the client and reached the tile's detailed route by 08:56,
and its tile then needs its route, change order, swap and fix stages, the base's three sign-offs and scripts, and
the whole final revision after that. ``make signoff`` is now a set of steps (Makefile, section "Sign-off and
hand-off"). Each step runs one sign-off or one script (``signoff-lmt_bank`` to ``signoff-final-scripts``), writes
its exit status to ``build/signoff_status/STEP`` and never stops make; the ``signoff`` target prints every
step's status and fails if any is not 0 or is missing. The dependencies between steps are the real ones: a tile
after its partitions' sign-offs (the levels check reads their verdicts), the targets after every level of their
revision (the IR sums read the sign-off reports), the final bank once the base's routed client exists, the
final tile once the base's routed tile and the final bank exist. Only the final steps touch the final tree, one
after another; ``final-tile-only`` (eco/flow.mk) builds the final tile without taking the tree's copy of the flow
again while the final bank is being judged.

Under ``make -j3`` the first run (a7df517) gave its three jobs to the partitions' sign-offs and the final bank
while the tile's change order, the longest chain, waited; 4a1ea76 names the levels' files before the steps, and
its run still started the client's sign-off and the final bank beside the bank's derate table, so that the tile's
change order began only when the client's sign-off ended, 11.5 minutes later (section 3). Make's order among
jobs that are ready at once is not a priority.

3. Release Run
==============

The ninth pass's release run of 6bdeb33 (clean clone, empty build and home folders, ``make -j1 signoff``) was
resumed at 09:12 on its checkout; make took up the stages that its content stamps showed as done. It routed the
tile with no violation by 10:00. The tile's change order then read setup -35.8 ps (TNS -976.5 ps) on 25,995
cells, where the build of main had read -50.5 ps (TNS -323.6 ps) on 27,578: another layout. A second make on the
same checkout (``make final-bank``) rebuilt the final bank beside it from 09:19. Both were stopped at 10:17 and
the checkout moved to a7df517, whose files differ from 6bdeb33 only in the Makefile's sign-off and flat timing
rules, ``eco/flow.mk``, the flat timing scripts, a test case and the records (no file that a stage's stamp hashes),
and the run went on as ``make -k -j3 signoff`` (section 2), then on 4a1ea76 from 10:22:

================================ ==================== ==================== =================================
Step                             Started              Ended                Result
================================ ==================== ==================== =================================
``lmt_client`` sign-off          10:22                10:33                ``SIGNOFF PASS``, 27 passed
``lmt_bank`` sign-off            10:22                10:34                ``SIGNOFF PASS``, 28 passed
final bank, rebuilt to views     10:22                11:09                (the build step)
final ``lmt_client`` sign-off    11:09                11:21                ``SIGNOFF PASS``, 28 passed
final ``lmt_bank`` sign-off      11:09                11:23                ``SIGNOFF PASS``, 29 passed
tile change order                10:34                11:27                setup -32.7 ps, hold +6.0 ps
tile swap stage                  11:27                11:32                4 endpoints left under 10 ps
tile fix stage                   11:32                stopped 11:40        see below
================================ ==================== ==================== =================================

The rebuilt bank and client equal the ninth pass's build byte for byte (run record Ninth Pass, section 5). The
final bank equals the final tree of main through its routed database; its change order differs (29,643 cells
against 29,641, setup +12.3 against +17.2 ps), and main's final bank change order dates from a run of 25
December whose stamp was renewed after later edits of its scripts, so whether that stage repeats itself was not
settled. The tile's fix stage found partition inputs that no remedy reached: ``u_bank3/scan_en`` at -32.8 ps on
the views (-60.4 ps less its derate figure, slew 88.9 ps, no faster flavour, no slew buffer, no tap within
50 um), and ``u_bank0/pop_valid[0]``, ``u_bank0/pop_client[2]``, ``u_bank3/pop_client[3]``, ``[4]``, ``[5]`` and
``pop_valid[1]`` between -16.2 and -2.8 ps corrected; it tapped ``u_bank1``'s, ``u_bank2``'s (-23.3 ps on the
views) and ``u_client``'s ``scan_en`` higher up their trees. That tile would not pass sign-off, and the run was
stopped during the fix stage's first route pass. Its reports are kept beside the run.

The cause of the other layout was the tile's floorplan. Run again on the same inputs in a scratch checkout, the
floorplan stage wrote a third database; the three differ only in the places of the 88 registers of the error
events' second stage (``err_*_mid``), which ``flow/lmt_tile/floorplan.tcl`` fills into rows in the order of
``lsort -dictionary`` over their instance handles, whose text is a memory address. The bank's and client's
floorplans have no such step and repeat byte for byte. 35eb2ad writes the order out
(``flow/lmt_tile/error_stage.tcl``, generated by ``flow/lmt_tile/error_stage_order.tcl`` from the floorplan of
main's build, on which every tile pass since has been closed) and stops if the netlist's ``err_*_mid`` registers
are not the listed ones. Two runs of the stage in the scratch checkout and one in main's build then wrote main's
floorplan database byte for byte, and the release checkout, moved to 35eb2ad, rebuilt the tile from there
(``make build/lmt_tile/final.gds build/lmt_tile/views/lmt_tile.lef``, from 11:41):

============================ ==================== ==================================================
Stage database               Ended                Against main's build
============================ ==================== ==================================================
``2_floorplan.odb``          11:41                equal, byte for byte
``3_place.odb``              11:48                equal, byte for byte
``4_cts.odb``                12:04                equal, byte for byte
``5_route.odb``              12:57                equal, byte for byte (same violation counts in
                                                  every detailed-route iteration)
``5_eco.odb`` and SPEF       13:47                equal, byte for byte (the SPEF from line 5 on,
                                                  below its date)
``5_swap.odb``               13:57                equal, byte for byte
``5_fix.odb``                14:30                equal, byte for byte (edit report and the markers
                                                  of each route pass too: 32, 10, 4, 0)
final database, DEF, netlist 14:32                equal, byte for byte; SPEF below its date
views (abstract, Liberty)    14:34                equal, byte for byte (SS, TT, FF and latency)
``final.gds``                14:33                same size, 1,476 bytes differ, from the library
                                                  header's date at byte 18 on (not read one by one)
============================ ==================== ==================================================

So the committed flow now rebuilds the tile that the ninth pass signed off, from a clean checkout and its own
floorplan, to the same databases, parasitics and views; its sign-off and the final revision's steps were not run
again on the release checkout in this pass.

4. Not Done and Noticed
=======================

- Release 1.0 is not made: no ``make signoff`` from a clean checkout has run to its end. The next run should
  start from a clean clone at the beginning of a working session with ``make -k -j3 signoff``.
- Flat setup of the base misses by 2.0 ps at ``u_bank2``'s scan enables on the ninth pass's files (section 1). The
  path's top part is all SLVT and its long segments are wire-limited (four buffers of 48 to 60 ps each); a faster
  route for the ``scan_en`` tree (higher layers) or the bank's own tree (ten R and L buffers, 425 ps) would be the
  places to gain it. Neither was tried.
- Make's order among ready jobs is no priority: under ``-j3`` the tile's change order waited 11.5 minutes for the
  client's sign-off (section 2).
- The final bank's change order of the release run differs from main's final tree (section 3); main's dates from
  a run whose stamp was renewed after later script edits, and no second run on the same inputs was made to show
  whether the stage repeats itself.
- The ninth pass's record gives the reference register's late arrival in the tile's sign-off session as 730.7 ps
  at SS (its section 1, on the eighth pass's build); the ninth pass's sign-off report gives that register 748.4 ps,
  as flat timing does. The earlier figure was not traced.

===========================
Run Record: Eleventh Pass
===========================

1. Base Flat Timing at ``u_bank2``'s Scan Enable
================================================

Flat timing of the base revision misses by 2.0 ps at SS on the scan enables of ``u_bank2``'s write slot, reached
from the ``scan_en`` port (run record Tenth Pass, section 1). The fix stage (``flow/lib/fix.tcl``) had left that
pin 6.4 ps under its 20 ps margin, corrected for the bank's derate figure: its path's top cells are all SLVT, and
no driver higher up its buffer tree lies within the tap's reach of 50 um. The geometry, read from the ninth pass's
routed tile: the port sits at (0.0, 57.9) um and the bank's pin at (304.4, 73.7) um; the tree runs east along the
band through eight SLVT buffers (``hold22642``, ``input14134``, ``wire21680`` at x = 95 um, ``wire21679`` at
179 um, ``fanout21675``, ``wire21678``, ``fanout21670`` at (268.9, 58.0), ``wire21672`` at (274.9, 50.5),
``fanout21668``, ``wire21669``), and the nearest drivers higher up than the pin's own two nets are
``fanout21670`` (net ``net21665``, 51.2 um from the pin) and ``wire21672`` (52.7 um).

Two taps from ``net21665`` were tried on the ninth pass's swap database, each in a checkout of its own with copies
of main's build (the stage's edit step, then its route and check passes run by hand as the Makefile runs them).
Neither is in the flow.

=================== ========================================= ============================================
Run                 Tap                                       Route and check passes (routing violations
                                                              that the router left, markers on routed nets)
=================== ========================================= ============================================
A: reach 55 um      ``fixtap`` at 50% of the way, moved to    1: 0, 34; 2: 2, 9; 3: 4, 6; 4: 10, 4;
                    the keep-out's edge under ``u_bank2``     5: 12, 3; stopped in pass 6
                    (287.0, 65.6) um; slack at the pin on
                    the views 34.0 -> 76.1 ps (placement
                    estimate)
B: as A, and a      at 25% of the way, clear of the keep-out, 1: 0, 40; 2: 3, 20; 3: 6, 9; 4: 10, 8;
place clear of the  (278.2, 62.1) um; 34.0 -> 77.0 ps         5: 12, 5; 6: 14, 4: the stage would fail
keep-out first
C: as B, release    as B                                      1: 1, 124; stopped
window 1.0 um
=================== ========================================= ============================================

``u_client``'s tap stayed as it was in every run (``net21541``, 41.9 um, placed at (230.15, 23.76) um), and so
did every other edit of the stage. The columns give, for each pass, the routing violations that the router left
and the markers that ``flow/lib/fix_check.tcl`` found on routed nets; the Makefile allows six passes.

In run A the last three markers stood at the same place in passes 4 and 5, beside the tap buffer at the keep-out's
edge: corner spacing on M2 between ``_14242_`` and ``_14253_`` and between ``_14242_`` and ``_14248_``, and a
short on M3 between ``_14242_`` and ``net18636``, at (290.0, 65.75) um. ``_14242_`` is a net near the new
buffer that the route takes up again (within 0.25 um of a new cell's pins), and the blockage written at each
marker did not move it. The ninth pass's second fix run had left markers at the same kind of place, under
``u_bank1`` beside a slew buffer on the keep-out's edge. Run B therefore took a place clear of the keep-out where
one of the shares gives it (a setting ``fix_retap_near_shares {0.25}``, tried when every share of
``fix_retap_shares`` lands in a keep-out; ``u_client``'s tap, whose every share does, is judged as before). Its
markers fell more slowly than those of the ninth pass's committed run (32, 10, 4, 0, the same in this pass's
release run): after six passes four were left, all beside the new buffer (270.7 to 283.3 um, 61.7 to 63.6 um:
corner spacing on M2 between ``_12538_`` and ``_13304_`` and between ``_12290_`` and ``_12509_``, and two shorts on
M2 of ``_12290_``), while the router's own violations grew from pass to pass (0 to 14). Run C routed the nets
within 1.0 um of a new cell's pins again instead of 0.25 um: 318 such nets against 81, and 124 markers after its
first pass; it was stopped there.

The three runs took their edit step's database from copies of main's build and ran beside the release run
(section 2), with 47 GB for both: the fix stage's check pass holds 24 to 29 GB, its route pass about 16 GB at 8
threads. The runs' processes were marked to be taken first by the out-of-memory killer, which took them several
times; each step so ended was started again. Runs B and C ran their route passes at 2 and 4 threads, and their
check in six strips of the checked box, to fit; the strips are a shortcut of these runs and not the flow. The
code of the three runs is not committed: none of them gave a stage that passes, and the flow stays as the release
run used it.

With the attempts of the ninth pass (a tap from a net 108 um up the tree with a reach of 120 um, whose route did
not converge; faster flavours, of which none was left on the path), this miss has now had five attempts at the
pin, three of them this pass's taps from 51.2 um, and none closed it. It stays in ``signoff/pending``. What was
not tried: a place for the tap chosen by the free room round it rather than by a share of the way; a route of the
new nets on higher layers before the rest; the bank's own ``scan_en`` tree (ten R and L buffers, 425 ps), which
would rebuild the bank and every level after it.

2. Release Run
==============

The release run started at 15:13 on a clean clone of 51b6155 with empty build and home folders, as
``make -k -j3 signoff`` (the build folder a link to a folder of its own; ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` as ``.ci/run`` sets them). Its checkout was not moved during the run. It ended at 21:16 with
every step's status 0 except flat timing's (2), and so ``make signoff`` failed. The steps:

================================ ==================== ==================== =================================
Step                             Started              Ended                Result
================================ ==================== ==================== =================================
bank and client, to views        15:13                15:45 / 16:09        (build)
``lmt_client`` sign-off          15:46                15:59                ``SIGNOFF PASS``, 27 passed
final bank, to views             15:46                17:39                (the build step)
``lmt_bank`` sign-off            16:10                16:24                ``SIGNOFF PASS``, 28 passed
tile, floorplan to views         16:10                19:59                (build)
final ``lmt_client`` sign-off    17:39                17:57                ``SIGNOFF PASS``, 28 passed
final ``lmt_bank`` sign-off      17:39                17:59                ``SIGNOFF PASS``, 29 passed
final tile, change order to      19:59                20:07                change order kept the routed
views                                                                      wires; fix stage: no edit
``lmt_tile`` sign-off            20:00                20:38                ``SIGNOFF PASS``, 29 passed
flat timing                      20:00                20:17                fails: setup -2.0 ps at SS,
                                                                           every other session passes
scan shift simulation            20:07                20:18                passes
final ``lmt_tile`` sign-off      20:17                20:51                ``SIGNOFF PASS``, 30 passed
targets and IR sums              20:38                20:39                pass
final revision's scripts         20:51                21:16                pass: flat timing, scan shift,
                                                                           targets, frozen check, kept
                                                                           tile, IR sums
================================ ==================== ==================== =================================

Sign-off's figures are those of the recorded runs on main's build: the bank setup +2.3 ps and hold +7.6 ps, the
client +19.3 and +6.1 ps, the tile +5.95 and +2.1 ps with port-register skew 45.0 ps, clock-pin slew 32.3 ps, IR
drop 0.85% and power 138.4 mW at TT, the final client as the client, and the final tile +10.1 and +2.1 ps (power
140.90 mW against 140.91 mW). The final bank reads setup +12.9 ps and hold +8.1 ps, where the recorded run on
main's final tree read +16.3 and +8.6 ps; the two banks differ (below). Flat timing of the final revision gives
setup +10.1 ps at SS (crossing paths +27.1 ps) and hold +2.1 ps at FF, every session passing.

Every database of the base revision equals main's build byte for byte (``cmp``), and so do the results of its
scripts:

- bank and client: every stage database from the floorplan to the final one, and the final netlists;
- tile: floorplan, placement, clock tree, route, change order (its SPEF below the date line), swap, the fix
  stage's edit report and its markers in each route pass (32, 10, 4, 0), the final database, DEF, netlist and
  SPEF (below its date), the abstract and the SS, TT and FF Liberty files and latency; the GDS has the same size;
- flat timing: the six sessions' summary gives the same slacks as the tenth pass's run on main's build (setup
  -2.0 ps at SS on 14 endpoints, hold +2.1 ps at FF).

The final tree's tile (change order, swap, fix stage and final database) equals main's final tree. The final bank
does not: it has 29,643 cells after its change order, where main's final tree has 29,641, and it equals byte for
byte the final bank that the tenth pass's release checkout built (route, change order and final database). So the
stage repeats itself, and main's final tree holds a change order made before later edits of its scripts (run record
Tenth Pass, section 3). The final tile's SS, TT and FF Liberty files therefore differ from main's final tree (its
latency file does not), and its sign-off here judges the repeatable final bank.

3. Not Done and Noticed
=======================

- The release's sign-off runs in ``make signoff`` use no ``--release`` (the sign-off tool's release bars, under
  which an open item fails). Run again with it on the release checkout after the run, each with a folder of its
  own (``--out``): ``lmt_client``, ``lmt_bank`` and ``lmt_tile`` give ``SIGNOFF PASS`` (the tile's from 21:01 to
  21:57, 29 passed, setup +5.95 ps and hold +2.1 ps), each report marked as a release run. The final levels were
  not run with it.
- ``make handoff`` on the release checkout after the run wrote both revisions' hand-off; its check gives
  ``HANDOFF PASS`` for every level, mode and revision (12), with the views' slack equal to the writing session's.
- The base revision is not signed off: flat timing misses by 2.0 ps (section 1). The code of the three tap runs
  is not committed.
- The final tree's copy of the flow and its stage stamps in main's build date from the tenth pass; main's final
  bank holds the older change order (29,641 cells). It was not rebuilt there: the release checkout holds the
  repeatable one.
- ``make -k -j3 signoff`` took 6 h 02 min (15:13 to 21:16), more than this pass's estimate of 5 to 6 hours. The
  tile's detailed route took 75 min against 53 min in the tenth pass's release checkout, with the bank's route,
  the final bank and this pass's experiments beside it; make's order among ready jobs is no priority.
- The experiments of section 1 were killed by the out-of-memory killer several times while the release run's
  route, change order and fix stages held up to 33 GB; the release run's own processes were never taken
  (``dmesg`` lists only the experiments' processes).
- The views (and the hand-off Liberty) still carry no derates and no slew axis (Integration, section 2.3).

4. Report Excerpts
==================

From the release run's build of 51b6155: the verdict lines of ``signoff`` (its log), then flat timing's summary
of each revision (``build/flat_sta/lmt_tile/summary.txt`` and ``build/final/flat_sta/lmt_tile/summary.txt``).

::

    SIGNOFF PASS lmt_client: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lmt_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lmt_client_final: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lmt_bank_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS lmt_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS lmt_tile_final: 30 passed; not applicable: lock, antenna, rebuilt, faults

    flat timing of lmt_tile from the flow files under build
    worst slack, total negative slack and crossing slack in ps, ends with negative slack
    level      mode  corner     setup    setup_tns   ends  crossing      hold     hold_tns   ends  crossing  unann seconds verdict
    lmt_tile   func  SS          -2.0        -12.0     14      -2.0      32.4          0.0      0      43.9      0     162 FAIL
    lmt_tile   func  TT         138.0          0.0      0     187.6      16.2          0.0      0      28.8      0     146 PASS
    lmt_tile   func  FF         198.8          0.0      0     275.5       2.1          0.0      0      16.1      0     140 PASS
    lmt_tile   shift SS         781.0          0.0      0    5307.2      32.4          0.0      0      43.9      0     146 PASS
    lmt_tile   shift TT         856.0          0.0      0    5438.9      16.2          0.0      0      28.8      0     152 PASS
    lmt_tile   shift FF         894.9          0.0      0    5527.9       2.1          0.0      0      16.1      0     125 PASS

    flat timing of lmt_tile from the flow files under build/final/tree/build
    worst slack, total negative slack and crossing slack in ps, ends with negative slack
    level      mode  corner     setup    setup_tns   ends  crossing      hold     hold_tns   ends  crossing  unann seconds verdict
    lmt_tile   func  SS          10.1          0.0      0      27.1      23.3          0.0      0      23.3      0     111 PASS
    lmt_tile   func  TT         138.0          0.0      0     196.1      16.2          0.0      0      20.2      0     109 PASS
    lmt_tile   func  FF         198.8          0.0      0     281.0       2.1          0.0      0      15.6      0     110 PASS
    lmt_tile   shift SS         781.0          0.0      0    5317.6      23.8          0.0      0      23.8      0      97 PASS
    lmt_tile   shift TT         856.0          0.0      0    5447.4      16.2          0.0      0      19.8      0     115 PASS
    lmt_tile   shift FF         894.9          0.0      0    5533.4       2.1          0.0      0      15.6      0     110 PASS

The base revision's worst path in flat timing, ``func`` at SS
(``build/flat_sta/lmt_tile/func_SS/setup_crossing.rpt``: the data path from the port's external delay on, and the
capture clock's end; the clock paths are left out here):

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_bank2/g_subbank[1].u_subbank.u_write_slot.encoded[95]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
                           50.0  798.4 v input external delay
         1    1.3   14.0    4.4  802.8 v scan_en (in)
         1    2.4    9.2   17.5  820.3 v hold22642/Y (BUFx6f_ASAP7_75t_SL)
         2   16.3   11.1   17.2  837.5 v input14134/Y (BUFx12f_ASAP7_75t_SL)
         2   19.4   19.8   59.6  897.1 v wire21680/Y (BUFx16f_ASAP7_75t_SL)
         2    9.8   16.4   48.3  945.4 v wire21679/Y (BUFx16f_ASAP7_75t_SL)
         4    6.5   12.0   29.6  975.0 v fanout21675/Y (BUFx12f_ASAP7_75t_SL)
         3   26.7   14.2   22.5  997.5 v wire21678/Y (BUFx16f_ASAP7_75t_SL)
         2    5.5   14.7   51.1 1048.6 v fanout21670/Y (BUFx12f_ASAP7_75t_SL)
         2    8.2   12.2   24.2 1072.7 v wire21672/Y (BUFx16f_ASAP7_75t_SL)
         2    4.3   10.1   25.3 1098.1 v fanout21668/Y (BUFx12f_ASAP7_75t_SL)
         2    6.2   11.4   20.9 1118.9 v wire21669/Y (BUFx16f_ASAP7_75t_SL)
         4   13.7   46.2   44.7 1163.7 v u_bank2/input3427/Y (BUFx3_ASAP7_75t_L)
         4   16.6   25.4   50.4 1214.1 v u_bank2/wire6002/Y (BUFx16f_ASAP7_75t_R)
         4    8.9   45.9   53.4 1267.4 v u_bank2/fanout6000/Y (BUFx2_ASAP7_75t_L)
        12   17.3   25.0   53.1 1320.6 v u_bank2/wire6001/Y (BUFx16f_ASAP7_75t_R)
         9   11.1   33.3   41.3 1361.9 v u_bank2/fanout5998/Y (BUFx3_ASAP7_75t_SL)
        15   17.2   24.7   43.4 1405.2 v u_bank2/load_slew5999/Y (BUFx16f_ASAP7_75t_R)
         4    5.9   31.8   45.6 1450.8 v u_bank2/fanout5996/Y (BUFx2_ASAP7_75t_L)
         9   11.0   38.2   42.4 1493.2 v u_bank2/fanout5994/Y (BUFx3_ASAP7_75t_L)
        16   17.6   24.0   48.0 1541.2 v u_bank2/load_slew5995/Y (BUFx16f_ASAP7_75t_R)
                    24.8    2.5 1543.6 v u_bank2/g_subbank[1].u_subbank.u_write_slot.encoded[95]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_R)
                                1543.6   data arrival time
    ...
                    13.6    0.2 1633.3 ^ u_bank2/g_subbank[1].u_subbank.u_write_slot.encoded[95]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                          -30.0 1603.3   clock uncertainty
                            0.0 1603.3   clock reconvergence pessimism
                          -61.7 1541.6   library setup time
                                1541.6   data required time
    -------------------------------------------------------------------------
                                1541.6   data required time
                                -1543.6   data arrival time
    -------------------------------------------------------------------------
                                  -2.0   slack (VIOLATED)

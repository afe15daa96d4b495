=============================
Run Record: Fourteenth Pass
=============================

This pass is the release run of main: one ``make -k -j3 signoff`` from a clean clone of 01f1b26, which rebuilt
both revisions of the mended RTL from synthesis to GDS and views and judged every level, and the hand-off of both
revisions from that run's databases. No file that a stage reads was changed in this pass.

1. Release Run
==============

The run started at 02:52 on a clean clone of 01f1b26 with empty build and home folders, as ``make -k -j3 signoff``
(the build folder inside the clone, under ``/var/cache``; ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` as
``.ci/run`` sets them, ``env -i`` otherwise). Its checkout was not moved during the run. It ended at 09:55 with
every step's status 0, and so ``make signoff`` passed (7 h 03 min). The steps:

================================ ==================== ==================== =================================
Step                             Started              Ended                Result
================================ ==================== ==================== =================================
client, synthesis to views       02:52                03:28                (build)
bank, synthesis to views         02:52                04:02                (build; detailed route 03:00 to
                                                                           about 03:55)
``lmt_client`` sign-off          03:29                03:41                ``SIGNOFF PASS``, 27 passed
final bank, synthesis to views   03:29                05:39                (the build step)
``lmt_bank`` sign-off            04:03                04:19                ``SIGNOFF PASS``, 28 passed
tile, floorplan to route         04:03                05:52                (build; detailed route 52 min)
tile change order                05:52                06:50                (build)
tile swap and fix stages         06:50                07:30                fix route passes: 11, 6, 0
                                                                           markers
tile final stage, GDS, views     07:30                07:37                (build)
final ``lmt_client`` sign-off    05:39                05:54                ``SIGNOFF PASS``, 28 passed
final ``lmt_bank`` sign-off      05:39                05:57                ``SIGNOFF PASS``, 29 passed
final tile, change order to      07:35                08:11                change order kept the routed
views                                                                      wires; fix route passes: 6, 4, 0
                                                                           markers
``lmt_tile`` sign-off            07:37                08:38                ``SIGNOFF PASS``, 29 passed
flat timing                      07:37                08:02                passes, every session
scan shift simulation            08:02                08:17                passes, 0 of 24 chains failed
targets and IR sums              08:38                08:41                pass
final ``lmt_tile`` sign-off      08:11                09:15                ``SIGNOFF PASS``, 30 passed
final revision's scripts         09:15                09:55                pass
================================ ==================== ==================== =================================

The times of the build steps are those of the stage databases and of make's step lines in the run's log. Beside
the run, from 06:01, ``signoff run --release`` (section 3) and from 07:43 the hand-off (section 4) shared the
machine.

2. Against Main's Build
=======================

Every stage database of the run was compared with ``cmp`` against main's build, on which the thirteenth pass
judged every level (run record Thirteenth Pass):

- bank, client and tile: every stage database from the floorplan to the final one, the final netlists, the
  abstracts, the SS, TT and FF Liberty views and the latency files are equal byte for byte, and so are the stage
  stamps, except the tile's fix and final stamps, which hash the change order's SPEF and the partitions' GDS
  views, whose headers carry the date of writing. Every final SPEF equals main's below its header, and each GDS
  differs from main's in its header dates;
- the tile's fix stage: the edit database and report equal main's, and the route passes left 11, 6 and 0 markers,
  as the scratch copy that main's build took its fix database from (run record Thirteenth Pass, section 5), whose
  database the run's equals;
- final tree: the final bank's stage databases from synthesis to the final one, its views, and the final tile's
  change order, swap, fix and final databases, netlist and views equal main's final tree byte for byte.

So the committed files of 01f1b26 give the layout that the thirteenth pass judged, at every level of both
revisions. The detailed route of the tile gave the same violation counts in each iteration (17,525 down to 0) as
main's build.

3. Figures
==========

Sign-off's figures of the run (``build/signoff/NAME/report.json``) are given below. Setup is the worst at any
corner of either mode (SS), hold likewise (FF); port skew is the port registers' largest distance from the mean
clock arrival at SS. Every figure equals the thirteenth pass's on main's build (``runs/signoff.csv``), and so the
``record`` check passed at every level.

==================== ============= ========= ========= ========= =========== ========== ========= ==========
Level                Verdict       Checks    Setup ps  Hold ps   Port skew   Power mW   IR VDD    Cells
==================== ============= ========= ========= ========= =========== ========== ========= ==========
``lmt_bank``         PASS          28        +11.53    +2.03     19.8 ps     29.32      0.253%    26,980
``lmt_bank_final``   PASS          29        +8.52     +1.52     26.9 ps     29.81      0.301%    29,670
``lmt_client``       PASS          27        +19.26    +6.05     32.7 ps     10.00      0.240%    20,813
``lmt_client_final`` PASS          28        +19.26    +6.05     32.7 ps     9.93       0.240%    20,813
``lmt_tile``         PASS          29        +10.35    +5.95     47.3 ps     139.16     0.852%    30,386
``lmt_tile_final``   PASS          30        +10.68    +5.65     47.4 ps     140.99     0.852%    30,387
==================== ============= ========= ========= ========= =========== ========== ========= ==========

The project's scripts of the base revision passed:

- flat timing, every session: setup +10.3 ps at SS (crossing paths +19.1 ps) and hold +6.0 ps at FF in ``func``,
  +771.1 ps and +6.1 ps in ``shift`` (section 5);
- scan shift: 2,910 shift cycles, 0 of 24 chains failed, 29,590 scan flip-flops on the chains;
- targets: bank utilization 51.9% (4,402.6 um2) and SLVT 2.6%, client 59.1% and 3.1%, tile SLVT 6.7% (2,043 of
  30,386 cells); the keep-out holds no instance and no wire on M1 to M5; IR sums 1.105% / 0.774% (bank and top)
  and 1.092% / 0.746% (client and top) against 3.0%.

The final revision's scripts passed: flat timing in every session (setup +10.7 ps at SS, crossing paths +26.6 ps,
hold +3.3 ps at FF; ``shift`` +771.1 ps and +3.3 ps), scan shift (3,040 shift cycles, 0 of 24 chains failed,
30,630 scan flip-flops), the target checks of the three final levels (final bank utilization 56.1%), the frozen
floorplan check of every level, the kept change order and the IR sums.

The whole layout has 4 x 26,980 + 20,813 + 30,386 = 159,119 routed cells without taps, fill and decap, as in the
thirteenth pass.

``signoff run --release`` (the sign-off tool's release bars, under which an open item fails), each with a folder of
its own, on the run's build: ``lmt_bank`` (06:01 to 06:27), ``lmt_client`` (to 06:45), ``lmt_bank_final`` (to
07:15) and ``lmt_client_final`` (to 07:37) gave ``SIGNOFF PASS``, each report marked as a release run. ``lmt_tile``
(08:49 to 09:56, with 6 jobs) gave ``SIGNOFF PASS``, 29 passed. ``lmt_tile_final`` was not run with them.

4. Hand-off
===========

The hand-off was written from the run's databases, in two makes beside the run's last steps, each with make's
``-o`` for every routed database, GDS and view that it reads, so that neither could start a stage of the run:
``make WITH_FINAL=no handoff`` in the release checkout (07:43), and the hand-off rule in the final tree with the
same arguments as ``make final-handoff`` gives it (``make -C build/final/tree ... handoff
HANDOFF=build/handoff_final``, 08:29), since ``make final-handoff`` takes the tree's copy of the flow again
first, which the run's final steps were reading.

The first base make gave ``HANDOFF PASS`` for the bank and the client in both modes and failed the tile in both
modes: ``build/lmt_tile/views/lmt_tile.gds`` was missing. ``make signoff`` does not need the tile's GDS view, and
the ``-o`` for it told make not to write it. It was then written by its rule (a copy of ``final.gds``), and the
tile's hand-off run again (``HANDOFF_LEVELS=lmt_tile``, 08:26 to 08:36): ``HANDOFF PASS`` in both modes. A ``make
handoff`` without ``-o`` writes that copy itself.

Every level, mode and revision gave ``HANDOFF PASS`` (12 sessions), each with the writing session's slack. The
worst slacks (``build/handoff/logs``, ``build/handoff_final/logs``):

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

``make handoff-fails`` on the run's bank hand-off rejected its four cases, the last with FF hold -148.41 ps against
+1.74 ps in the writing session.

5. Report Excerpts
==================

The verdict lines of ``signoff`` in the run's log, then flat timing's summary of the base revision
(``build/flat_sta/lmt_tile/summary.txt``) and of the final revision
(``build/final/flat_sta/lmt_tile/summary.txt``).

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
    lmt_tile   func  SS          10.3          0.0      0      19.1       6.6          0.0      0      49.0      0     174 PASS
    lmt_tile   func  TT         136.8          0.0      0     204.0       7.4          0.0      0      30.4      0     167 PASS
    lmt_tile   func  FF         189.8          0.0      0     298.7       6.0          0.0      0      17.1      0     220 PASS
    lmt_tile   shift SS         771.1          0.0      0    5315.2      26.4          0.0      0      57.5      0     225 PASS
    lmt_tile   shift TT         849.9          0.0      0    5452.5      16.6          0.0      0      30.4      0     229 PASS
    lmt_tile   shift FF         891.9          0.0      0    5539.4       6.1          0.0      0      17.1      0     253 PASS

    flat timing of lmt_tile from the flow files under build/final/tree/build
    worst slack, total negative slack and crossing slack in ps, ends with negative slack
    level      mode  corner     setup    setup_tns   ends  crossing      hold     hold_tns   ends  crossing  unann seconds verdict
    lmt_tile   func  SS          10.7          0.0      0      26.6       6.7          0.0      0      25.4      0     216 PASS
    lmt_tile   func  TT         136.6          0.0      0     204.0       7.4          0.0      0      18.0      0     176 PASS
    lmt_tile   func  FF         190.0          0.0      0     298.3       3.3          0.0      0      12.3      0     163 PASS
    lmt_tile   shift SS         771.1          0.0      0    5304.0      16.7          0.0      0      34.3      0     148 PASS
    lmt_tile   shift TT         849.9          0.0      0    5438.6       8.9          0.0      0      23.6      0     158 PASS
    lmt_tile   shift FF         891.9          0.0      0    5523.5       3.3          0.0      0      14.1      0     182 PASS

6. Not Done and Noticed
=======================

- The hand-off was written beside the run with make's ``-o`` on its inputs, and the final revision's by the tree's
  hand-off rule, not by ``make final-handoff``, which would have taken the tree's copy of the flow again while the
  run's final steps read it (section 4). The tile's first base hand-off failed on the missing GDS view, which that
  ``-o`` had kept make from writing.
- ``make signoff`` uses no ``--release`` bars; they were run beside it on the partitions of both revisions
  (section 3) and on the base tile, which passed; ``lmt_tile_final`` was not run with them.
- The change-order round's register skew (``flow/lib/eco.tcl``) pays no heed to the port-register skew limit; the
  fix stage moved 11 port registers back up their chains in the base tile.
- The fix stage's slew buffer on ``bus_data[383]`` leaves the sign-off pin ``_29936_/C1`` at 318.7 ps, 1.3 ps under
  the limit of 320 ps, as in the thirteenth pass (same layout).
- The partitions' views and the hand-off Liberty still carry no derates and no slew axis (Integration, section
  2.3).
- The release run took 7 h 03 min (the eleventh pass's 6 h 02 min). The bank's detailed route took about 55
  minutes beside the final bank's, the tile's 52 minutes; make's order among ready jobs is no priority.

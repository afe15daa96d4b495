======================
Cutworm-LMT: Run Table
======================

1. Runs
=======

Every run that decided something is listed below, newest last. Timing is at the SS corner with 5% OCV and 30 ps
setup uncertainty, with ideal clocks and placement parasitics, scan flip-flops swapped and chains stitched. No
run has reached the clock tree, so hold repair and the FF corner have not run. Overflow and DRC stay empty until
a run reaches global or detailed routing. Area is the placed standard-cell area (SRAMs excluded).

======== =========== ============ ======== ========= ======== ========== ===== ========== =====================
Level    Stage       Commit       WNS ps   TNS ps    Hold ps  Overflow   DRC   Area um2   Record
======== =========== ============ ======== ========= ======== ========== ===== ========== =====================
bank     synthesis   f0876ec                                                   2,821      synthesis_first
client   synthesis   f0876ec                                                   2,194      synthesis_first
tile     synthesis   f0876ec                                                   2,260      synthesis_first
bank     placement   f0876ec      -40.9    -1,800    +14.6                                bank_place
bank     placement   e76a733      -19.2    -94.3     +14.9                     3,523      bank_place
bank     placement   126b03c      -19.2    -94.3     +14.9                     3,523      bank_place
client   placement   d4ac161      +1.7     0         +16.1                     2,668      client_place
tile     placement   d4ac161      -411.5   -7,841.9  -229.2                    3,114      tile_place
tile     global rte  d4ac161                                  104,524                     tile_place
tile     placement   caee774      -413.7   -7,634    -229.7                    n/a        tile_place
tile     global rte  caee774                                  102,531                     tile_place
======== =========== ============ ======== ========= ======== ========== ===== ========== =====================

The bank row of 126b03c is the placement that ``make ci`` ran on a clean clone of that commit, whose bank RTL,
flow and constraints equal those of e76a733. It gave the same figures and cell count (18,901), so the run repeats
exactly with 8 threads.

The tile rows of caee774 are its second floorplan. The tile netlist and the partition abstracts of that run are
those of d4ac161.

The commit named is the one whose RTL, constraints and flow the run used. The placement runs of d4ac161 ran on the
flow scripts of that commit before a renamed variable and reworded comments, which change no command.

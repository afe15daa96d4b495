======================
Cutworm-LMT: Run Table
======================

1. Runs
=======

Every run that decided something is listed below, newest last. Up to the placement rows, timing is at the SS
corner with 5% OCV and 30 ps setup uncertainty, with ideal clocks and placement parasitics, scan flip-flops
swapped and chains stitched. Overflow and DRC stay empty until a run reaches global or detailed routing. Area is
the standard-cell area without SRAMs, taps, fill and decap.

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
bank     routed      00d86b6      -28.9    -1,118.3  +0.8     0          0     3,937      partitions_routed
client   routed      00d86b6      +4.9     0         +0.5     0          0     2,963      partitions_routed
bank     routed      00d86b6 +    +1.0     0         -0.2     0          0     3,950      partitions_routed
client   routed      cde2be6      -14.0    -174.6    -2.5     0          0     2,965      partitions_routed
bank     routed      landing      -0.2     -0.2      +2.9     0          0     4,100      partitions_routed
client   routed      landing      -38.5    -1,089.5  -4.3     0          0     3,039      partitions_routed
client   sign-off    landing      -38.5    -1,089.5  -1.9     0          0     3,039      partitions_routed
tile     placement   landing      -112.6   -2,074.8  -190.8                    3,503      tile_routed
tile     global rte  landing                                  0                           tile_routed
tile     tree        landing      +0.3     0         -48.3                     3,715      tile_routed
tile     route repr  landing      -20.8    -268.0    -38.7    0                3,779      tile_routed
tile     routed      landing      -83.9    -248.6    -60.5    0          0     3,779      tile_routed
bank     routed      landing      +2.8     0         +2.9     0          0     4,217      partitions_routed
bank     sign-off    landing      +2.8     0         +6.0     0          0     4,217      partitions_routed
bank     placement   bb35fae      +14.8    0         +16.0                     3,732      second_pass
bank     routed      bb35fae      +3.6     0         +2.4     0          0     4,293      second_pass
bank     sign-off    bb35fae      +2.3     0         +7.6     0          0     4,293      second_pass
client   routed      bb35fae      +19.7    0         -4.7     0          0     3,281      second_pass
client   placement   bb35fae      +15.0    0         +38.8                     2,873      second_pass
client   routed      bb35fae      +20.1    0         +2.8     0          0     3,312      second_pass
tile     placement   bb35fae      -0.5     -0.5      +26.4                     3,879      second_pass
tile     tree        bb35fae      +0.2     0         +6.5                      4,041      second_pass
tile     global rte  bb35fae      -187.4   -15,325   -39.1    0                4,041      second_pass
tile     route repr  bb35fae      -97.7    -22,711   +6.3     0                4,109      second_pass
tile     routed      bb35fae      -150.0   -15,601   -38.7    0          0     4,109      second_pass
tile     sign-off    bb35fae      -150.0             -10.2    0          0     4,109      second_pass
client   placement   ba5bc85      -19.0    -25.2     +39.1                     2,872      third_pass
client   tree        ba5bc85      +13.9    0         +11.9                     3,177      third_pass
client   global rte  ba5bc85      -11.2    -145.1    +8.7     0                3,177      third_pass
client   route repr  ba5bc85      +15.1    0         +12.0    0                3,184      third_pass
client   routed      ba5bc85      +11.8    0         +3.2     0          0     3,184      third_pass
client   sign-off    ba5bc85      +19.3    0         +6.1     0          0     3,184      third_pass
tile     placement   7143f4f      +0.2     0         +9.6                      4,010      third_pass
tile     tree        7143f4f      +0.2     0         -46.4                     4,302      third_pass
tile     global rte  7143f4f      -64.1    -13,281   -32.2    0                4,302      third_pass
tile     route repr  7143f4f      -108.7   -23,845   -46.3    0                4,347      third_pass
tile     routed      7143f4f      -148.5   -31,855   -48.0    0          0     4,347      third_pass
tile     sign-off    7143f4f      -148.5             -47.2    0                4,347      third_pass
tile     placement   8240d38      -0.2     -0.2      +31.5                     3,973      fourth_pass
tile     tree        8240d38      -1.8     -2.2      +6.1                      4,140      fourth_pass
tile     global rte  8240d38      -117.5   -15,608   -2.4     0                4,140      fourth_pass
tile     route repr  8240d38      -89.9    -10,459   -7.7     0                4,189      fourth_pass
tile     routed      8240d38      -136.0   -20,510   -7.4     0          0     4,189      fourth_pass
tile     change ord  8240d38      -85.5    -8,857    -8.8     0          0     4,205      fourth_pass
tile     sign-off    8240d38      -85.5              -8.8     0          fail  4,205      fourth_pass
tile     change ord  0444a2a ~    -73.0    -1,591    -13.5    0          0     4,275      fifth_pass
tile     placement   0444a2a      +46.4    0         +31.5                     3,992      fifth_pass
tile     tree        0444a2a      +9.3     0         +5.8                      4,278      fifth_pass
tile     global rte  0444a2a      -53.9    -5,292    -20.7    0                4,278      fifth_pass
tile     route repr  0444a2a      -47.5    -479      +4.9     0                4,332      fifth_pass
tile     routed      0444a2a      -50.5    -324      +0.1     0          0     4,332      fifth_pass
tile     change ord  0444a2a      -17.6    -179      -4.7     0          0     4,382      fifth_pass
tile     sign-off    0444a2a      -17.6    -170      -4.7     0          0     4,382      fifth_pass
bank     sign-off    0444a2a      +2.3     0         +7.6     0          0     4,293      fifth_pass
client   sign-off    0444a2a      +19.3    0         +6.1     0          0     3,184      fifth_pass
bank     routed      9c650b9      -12.8    -36.6     +2.7     0          0     4,713      final_partitions
bank     sign-off    9c650b9      -13.0    -37.9     +5.8     0          0     4,713      final_partitions
bank     change ord  26d1f4c      +17.2    0         +7.6     0          0     4,722      final_partitions
bank     sign-off    26d1f4c      +16.3    0         +8.6     0          0     4,722      final_partitions
client   sign-off    26d1f4c      +19.3    0         +6.1     0          0     3,184      final_partitions
bank     sign-off    e44bcfc +    +16.3    0         +8.6     0          0     4,722      fifth_pass
client   sign-off    e44bcfc +    +19.3    0         +6.1     0          0     3,184      fifth_pass
tile     change ord  e44bcfc +    -44.3    -1,087    -18.7    0          0     n/a        fifth_pass
tile     swap        cfbed72 ~    +10.9    0         -4.8     0          0     4,382      sixth_pass
tile     sign-off    cfbed72 ~    +10.9    0         -4.7     0          0     4,382      sixth_pass
tile     change ord  cfbed72      -103.1   -1,145    -4.7     0          0     4,410      sixth_pass
tile     swap        cfbed72      -18.7    -131      -4.9     0          0     4,410      sixth_pass
tile     sign-off    cfbed72      -18.7    -130      -4.7     0          0     4,410      sixth_pass
bank     sign-off    fa4e7f1      +16.3    0         +8.6     0          0     4,722      sixth_pass
tile     change ord  738c3d1 ~    -108.5   -26,214   +3.0     0          0     4,540      seventh_pass
tile     change ord  738c3d1      -64.0    -676      +2.0     0          0     4,574      seventh_pass
tile     swap        738c3d1      +10.0    0         +1.3     0          0     4,574      seventh_pass
tile     sign-off    738c3d1      +10.0    0         +2.0     0          0     4,574      seventh_pass
tile fin change ord  738c3d1      +10.0    0         +2.0     0          0     4,574      seventh_pass
tile fin sign-off    738c3d1      +10.0    0         +2.0     0          0     4,574      seventh_pass
tile     fix         eedcba9 ~    +5.4     0         +2.0     0          26    4,576      eighth_pass
tile     fix         eedcba9      +6.0     0         +2.0     0          0     4,576      eighth_pass
tile     sign-off    eedcba9      +6.0     0         +2.0     0          0     4,576      eighth_pass
tile fin swap        eedcba9      +10.1    0         +1.2     0          0     4,576      eighth_pass
tile fin sign-off    eedcba9      +10.1    0         +2.0     0          0     4,576      eighth_pass
tile     fix         6bdeb33      +6.0     0         +2.1     0          0     4,576      ninth_pass
tile     sign-off    6bdeb33      +6.0     0         +2.1     0          0     4,576      ninth_pass
tile     flat        6bdeb33      +1.3     0         +2.1                                 ninth_pass
tile fin swap        6bdeb33      +10.1    0         +1.4     0          0     4,576      ninth_pass
tile fin sign-off    6bdeb33      +10.1    0         +2.1     0          0     4,576      ninth_pass
tile fin flat        6bdeb33      -7.5     -7.5      +2.1                                 ninth_pass
tile     flat        a7df517      -2.0     -12.0     +2.1                                 tenth_pass
tile fin flat        a7df517      +10.1    0         +2.1                                 tenth_pass
bank     sign-off    51b6155      +2.3     0         +7.6     0          0     4,293      eleventh_pass
bank fin sign-off    51b6155      +12.9    0         +8.1     0          0     4,722      eleventh_pass
client   sign-off    51b6155      +19.3    0         +6.1     0          0     3,184      eleventh_pass
tile     sign-off    51b6155      +6.0     0         +2.1     0          0     4,576      eleventh_pass
tile     flat        51b6155      -2.0     -12.0     +2.1                                 eleventh_pass
tile fin sign-off    51b6155      +10.1    0         +2.1     0          0     4,576      eleventh_pass
tile fin flat        51b6155      +10.1    0         +2.1                                 eleventh_pass
tile     fix         51b6155 ~                                           3                eleventh_pass
tile     fix         51b6155 ~~                                          4                eleventh_pass
bank     synthesis   ee0aa4a                                                   8,652      twelfth_pass
bank     routed      ee0aa4a      -4.8     -4.8      -1.3     0          0     4,403      twelfth_pass
bank     sign-off    ee0aa4a      -3.5     -3.5      -1.8     0          0     4,403      twelfth_pass
bank     sign-off    bcbe339 ~                                0          7,420 4,403      twelfth_pass
bank     sign-off    da0d7f0      +11.5    0         +2.0     0          0     4,403      twelfth_pass
client   sign-off    bcbe339      +19.3    0         +6.1     0          0     3,184      twelfth_pass
bank fin sign-off    263e167      +8.5     0         +1.5     0          0     4,753      twelfth_pass
tile     placement   bcbe339      +50.5    0         +29.0                     3,943      twelfth_pass
tile     change ord  da0d7f0      -32.8    -213.7    +2.3     0          0     n/a        twelfth_pass
tile     fix         2a1a8af                                             7                twelfth_pass
tile     fix         740f80f                                             224              twelfth_pass
tile     fix         2248df3                                             0                twelfth_pass
tile     final       2248df3      +10.3    0         +3.3                      4,534      twelfth_pass
tile     fix         82f0664                                             0                thirteenth_pass
tile     sign-off    82f0664      +10.3    0         +5.95    0          0     4,533      thirteenth_pass
tile     flat        82f0664      -8.2     -12.7     +6.0                                 thirteenth_pass
tile fin fix         2248df3                                             1                thirteenth_pass
tile fin fix         5de526d                                             0                thirteenth_pass
tile fin flat        5de526d      +2.7     0         +6.7                                 thirteenth_pass
tile fin sign-off    3f8daf0 ~                                0          0                thirteenth_pass
tile     fix         3f8daf0                                             0                thirteenth_pass
tile     sign-off    3f8daf0      +10.3    0         +5.95    0          0     4,533      thirteenth_pass
tile     flat        3f8daf0      +10.3    0         +6.0                                 thirteenth_pass
tile fin sign-off    8565c2f      +10.7    0         +5.65    0          0     4,534      thirteenth_pass
tile fin flat        8565c2f      +10.7    0         +3.3                                 thirteenth_pass
bank     sign-off    01f1b26      +11.5    0         +2.0     0          0     4,403      fourteenth_pass
client   sign-off    01f1b26      +19.3    0         +6.1     0          0     3,184      fourteenth_pass
bank fin sign-off    01f1b26      +8.5     0         +1.5     0          0     4,753      fourteenth_pass
tile     fix         01f1b26                                             0                fourteenth_pass
tile     sign-off    01f1b26      +10.3    0         +5.95    0          0     4,533      fourteenth_pass
tile     flat        01f1b26      +10.3    0         +6.0                                 fourteenth_pass
tile fin fix         01f1b26                                             0                fourteenth_pass
tile fin sign-off    01f1b26      +10.7    0         +5.65    0          0     4,534      fourteenth_pass
tile fin flat        01f1b26      +10.7    0         +3.3                                 fourteenth_pass
======== =========== ============ ======== ========= ======== ========== ===== ========== =====================

The thirteenth pass's final-tile fix row of 2248df3 is the run on the twelfth pass's base, and its flat row of
5de526d is the ``func`` session at SS only, on 82f0664's base. ``3f8daf0 ~`` is the final tile's sign-off that
failed ``grid`` and ``ir`` on 217,836 filler supply pins left on no net.

The bank row of 126b03c is the placement that ``make ci`` ran on a clean clone of that commit, whose bank RTL,
flow and constraints equal those of e76a733. It gave the same figures and cell count (18,901), so the run repeats
exactly with 8 threads.

The tile rows of caee774 are its second floorplan. The tile netlist and the partition abstracts of that run are
those of d4ac161.

From the routed rows on, timing is at SS and FF together with propagated clocks, the routed partitions' final stage
uses parasitics extracted with the kit's rules, and the sign-off row is sign-off's own. ``00d86b6 +`` is that
commit with the RTL and pop-budget changes of cde2be6's parent, and ``landing`` is the commit that lands this pass,
with the 12 ps hold margin and the tile's clock trunks. The first bank row of ``landing`` is the build before the
SRAM clock fix (runs/partitions_routed.rst); the last two are its rebuild.

The rows of bb35fae are the second pass on the outline of plan 6.6 (``runs/second_pass.rst``). The first client
row of bb35fae is its build on the 11.61 um strip, the second on 12.69 um.

``cfbed72 ~`` is the swap stage of that commit on the fifth pass's change-order database, whose round is that of
0444a2a. The bank row of fa4e7f1 is the final bank's sign-off on that commit's final bench.

The rows of 738c3d1 are the seventh pass (``runs/seventh_pass.rst``), each from the sixth pass's routed tile.
``738c3d1 ~`` is its round A, with the slew margin of 30% instead of 15% and no partition-pin buffers; its swap
stage was stopped, and it has no sign-off row. The other tile rows are its round B, which is that commit's flow.
The ``tile fin`` rows are the final tile on it: the change order kept the routed tile, and its sign-off failed
only through the tile's own open items and the frozen check's refusal of a start equal to the final layout.

The rows of eedcba9 are the eighth pass (``runs/eighth_pass.rst``), the fix stage on the seventh pass's swap
database. ``eedcba9 ~`` is its first run, with neither the partition-input margin nor the marker passes: its
sign-off met slack, slew and clocks and failed routing on 26 corner-spacing markers (the DRC column). The
last fix passes ran on the scripts of that commit before a reworded message and the release settings moved into
``flow/lmt_tile/fix.tcl``, which change no command. The ``tile fin`` rows are the final tile on it.

The rows of 6bdeb33 are the ninth pass (``runs/ninth_pass.rst``): the fix stage's third run on the eighth pass's
swap database, its sign-off, and flat timing of the three levels (``flat``, worst of every mode and corner); its
first two runs were stopped in their route passes and have no row. The ``tile fin`` rows are the final tile on
it.

The flat rows of a7df517 are the tenth pass (``runs/tenth_pass.rst``): flat timing of the ninth pass's files with
each port budget counted from the register that the tile's own session chooses at the corner. The final tree's
run followed ``make final-tree``, which gave the tree's copy of the flow the new script; 3b05f29 runs the
checkout's copy instead.

The rows of 51b6155 are the eleventh pass (``runs/eleventh_pass.rst``): release 1.0's ``make -k -j3 signoff`` on a
clean clone of that commit, each level's sign-off and flat timing of both revisions. The final bank's row is the
repeatable build of its change order (29,643 cells). ``51b6155 ~`` and ``~~`` are the fix
stage with a tap for ``u_bank2``'s ``scan_en`` from 51.2 um, at the keep-out's edge (stopped in its sixth pass) and
clear of it (six passes); the DRC column gives the markers left on routed nets. Their code is not committed.

The rows of the twelfth pass (``runs/twelfth_pass.rst``) follow the mend of the output buffer and the register port
in ee0aa4a. ``bcbe339 ~`` is the bank's first swap stage, which extracted its route before writing its database and
so lost the router's patches: its DRC column gives the minimum-area errors on M2 alone, and sign-off also failed
LVS, while its timing passed. The bank rows of ee0aa4a are its first route, before the swap stage. The tile's fix
row of 2a1a8af gives the markers left after the sixth pass of its route, and the row of 740f80f those after the
second pass of its rerun, which releases held wires at markers (stopped in its third pass and reverted). The row of
2248df3 is the stage with the slew bar at 1.5%, run on a scratch copy of the swap database, whose fix database
main's build then took.

The commit named is the one whose RTL, constraints and flow the run used. The placement runs of d4ac161 ran on the
flow scripts of that commit before a renamed variable and reworded comments, which change no command.

The rows of 01f1b26 are the fourteenth pass (``runs/fourteenth_pass.rst``): the release run of main, one ``make
-k -j3 signoff`` on a clean clone of that commit. Its databases equal main's build of the twelfth and thirteenth
passes byte for byte, and so do its figures.

The rows of ba5bc85 are the third pass (``runs/third_pass.rst``): the client on its 11.88 um strip with its own
clock spine, and the tile with its band spine, the error events' second stage and the denser M7 and M8 straps.


The rows of 8240d38 are the fourth pass (``runs/fourth_pass.rst``): the tile rebuilt from its floorplan with the
``scan_en`` bound into the register clock, and one change-order round on extracted parasitics (clock balance,
slew, hold and setup repair, then the whole tile routed again). The stages up to the routed database ran on the
files of 10c60fb, which differ from 8240d38 only in the change-order stage and its settings.

The rows of 0444a2a are the fifth pass (``runs/fifth_pass.rst``). ``0444a2a ~`` is its change-order round run on
the fourth pass's routed database, with register shifts of up to three steps and no kept slack on the launched
side (the settings before that commit's last edit); its sign-off row is left out, since that run was stopped
after routing, LVS and timing. The other tile rows are the rebuild with a 70 ps setup margin at placement and
after the tree, and the partitions' rows repeat their sign-off on GDS files written again by the tile's make.

The rows of ``final_partitions`` are the final revision's partitions (``runs/final_partitions.rst``). The bank
rows of 9c650b9 are its build from the patch of 4b81a2c, the rows of 26d1f4c its rebuild with one change-order
round, and the client row is the base's routed client under the final configuration.

``e44bcfc +`` is that commit with the bench's count_update drawing rows clear of its last case's fixed rows: the
final bank and client repeated on that bench, and the final tile's change order on the fifth pass's tile. The final
rows of the fifth pass are in its record, section 5.

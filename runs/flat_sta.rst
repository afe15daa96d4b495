==========================
Run Record: Flat Timing
==========================

1. Run
======

``make flat-sta`` times a level flat in OpenSTA (``sta`` 3.1.0), one session for each mode (``func``, ``shift``)
and corner (SS, TT, FF), because several corners in one session mix the clock latencies that the port budgets
refer to. Each session reads the kit Liberty of its corner for the RVT, LVT and SLVT cells, the SRAM's typical
view, and the final netlist of the level. For the tile, the netlists of ``lmt_bank`` and ``lmt_client`` are read
as well, so that ``u_bank0`` to ``u_bank3`` and ``u_client`` link as modules instead of timing views. The tile's
SPEF is read first, then each partition's SPEF under its instance (``read_spef -path``). The level's SDC of the
mode is read with the clock tree taken as built, and every clock is propagated.

A session fails, with a line ``FLAT STA FAIL:``, when any of the following holds:

- an input is missing or empty, or a level has no SPEF listed
- the design does not link, or a cell other than tap, fill and decap has no timing view
- ``read_spef`` warns, which means that the SPEF does not match the netlist
- a driver of a connected net has no parasitics or only part of them (the limit ``FLAT_UNANNOTATED_LIMIT`` is 0)
- ``check_setup`` finds an unclocked register or an unconstrained endpoint
- any setup or hold slack is negative, or no check is timed at all

The inputs are the flow's ``build/LEVEL/final.v`` and ``build/LEVEL/final.spef`` by default, or with
``FLAT_SOURCE=signoff`` the layout netlist and the per-corner SPEF of the last sign-off run of every level.
Reports go to ``build/flat_sta/LEVEL/MODE_CORNER/`` and the table of all sessions to
``build/flat_sta/LEVEL/summary.txt``. Every report of the worst paths marks each path that crosses a partition
pin and names the instances that it passes, and a second report lists the worst paths through any partition
pin. The sessions run one after the other on 4 threads.

2. Clock Gates in Shift
=======================

The first shift sessions of the client alone passed with a hold slack of 9.2 ps at FF, where sign-off had
0.69 ps on the same netlist. ``check_setup`` then showed 4,224 unconstrained endpoints in shift and none in
``func``, 3,148 of them scan inputs, and the tag arrivals stopped at every clock gate::

  == g_port[3].u_port.u_skid.u_head_gate.u_icg/CLK
    4 default ^max clk ^ (clock prop) clk_src clk ... arr=1.403e-10
  == g_port[3].u_port.u_skid.u_head_gate.u_icg/GCLK

Every kit ICG passes the falling edge of ``CLK`` to ``GCLK`` under the condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held at 1 by case analysis, OpenSTA drops that arc, and no clock leaves a gate, so every register
behind a gate went untimed. OpenROAD 26Q2 behaves the same. The condition is true whenever the gate is open,
and shift holds every gate open, so the flat run reads the sequential views with that one condition removed
(written by make under ``build/flat_sta/kit/``, one line in each of the 10 ICG cells). The script now also fails on
any unconstrained endpoint or unclocked register, so that a gate that stops the clock cannot pass again.

The client alone (netlist and SPEF of 00:05) in ``shift`` is compared below.

=============================== ================ ================ ===========================
Shift at FF                     Before           After            Sign-off of the same files
=============================== ================ ================ ===========================
hold WNS                        +9.2 ps          +0.7 ps          +0.69 ps
unconstrained endpoints         4,224            0                not reported
=============================== ================ ================ ===========================

3. Partitions Alone
===================

Each partition was timed alone with its own SDC as a check of the script. The client files of 00:05 are the
ones that sign-off judged at 00:07, and every figure agrees with sign-off's to the 0.1 ps shown, in both modes
and at all three corners. The same run on sign-off's own layout netlist and SPEF (``FLAT_SOURCE=signoff``) gave
identical figures.

The client of 00:05 is given below, slack in ps.

====== ====== ========= ========= ================ ===============
Mode   Corner Setup     Hold      Sign-off setup   Sign-off hold
====== ====== ========= ========= ================ ===============
func   SS     +4.9      +7.4      +4.93            +7.38
func   TT     +76.8     +6.4      +76.80           +6.40
func   FF     +111.6    +0.7      +111.57          +0.69
shift  SS     +1723.2   +7.4      +1723.20         +7.38
shift  TT     +1789.9   +6.4      +1789.86         +6.40
shift  FF     +1822.1   +0.7      +1822.13         +0.69
====== ====== ========= ========= ================ ===============

Later partition builds were timed the same way. No sign-off run exists for them, so their setup slack at SS is
compared with the flow's own final report, which agrees, while its hold figure comes from a session that holds
SS and FF together and differs by a few ps.

================ ================= ============== ============== ============== =================
Level            Files             func SS setup  func FF hold   shift FF hold  Flow final report
================ ================= ============== ============== ============== =================
``lmt_bank``     00:14             -34.6          +2.8           +2.8           -28.9 / +0.8
``lmt_bank``     01:07             +1.0           +3.9           +3.9           +1.0 / -0.2
``lmt_client``   01:00             -14.0          -3.8           -3.8           -14.0 / -2.5
``lmt_client``   01:55             -38.5          -1.9           -1.9           -38.5 / -4.3
================ ================= ============== ============== ============== =================

Each session took 12 to 19 s for the client and 15 to 22 s for the bank, of which about 5 s is Liberty.

4. Tile
=======

No routed tile existed while the script was written, so the tile has not been timed flat with its own
parasitics. The hierarchy was tried on a tile netlist written from the placed tile database (no clock tree),
with the bank and client files of 00:14 and 00:05 and a tile SPEF that holds one net. The design linked with
its five partition instances, the partitions' SPEF read under their instances without a warning, and their
parasitics joined the tile's nets at the partition pins (those nets showed as partly annotated, with the tile's
part missing). The crossing reports named paths such as::

   slack ps  crosses  startpoint                                          endpoint                                ...
     -479.2  yes      u_bank3/g_subbank[0].u_subbank.err_uncorrectable... u_regs.u_file.uncorrectable_index[10]... u_bank3 > lmt_tile

Its figures (setup -1382.9 ps, hold -1059.1 ps at SS) have no meaning, because the placed tile has ideal
wires and no tree. That session took 197 s, of which 53 s went to the SDC, whose port budgets ask for the mean
clock arrival over every register of the tile.

5. Rejected Inputs
==================

``make flat-sta-fails`` runs one ``func`` session at SS for each case in ``tests/cases/`` and expects its fault.
The cases were run on the client alone, where they change the client's own files.

============================== ======================================== =================================================
Case                           Input spoiled                            Fault raised
============================== ======================================== =================================================
``flat_sta_missing_spef``      last partition's SPEF taken off the list ``no parasitics are listed for lmt_client``
``flat_sta_lost_net``          SPEF copy without net ``_00000_``        ``1 drivers unannotated and 0 partly, more than 0``
``flat_sta_cut_net``           netlist copy with ``_12972_/A`` cut      ``... does not match the netlist: Warning 1651``
``flat_sta_wide_uncertainty``  SDC copy with 700 ps setup uncertainty   ``setup slack func SS is -665.1 ps at 8708 endpoints``
============================== ======================================== =================================================

6. Not Run
==========

- The routed tile has not been timed flat, so the boundary between the partitions and the top is not yet
  checked by this run.
- The cases have not been run at the tile level.
- In the flat tile, the port budgets of the tile's SDC count from the mean clock arrival over all registers,
  partitions included, while sign-off's tile run counts the top's registers only. Port paths can therefore
  differ from sign-off by the difference of the two means.

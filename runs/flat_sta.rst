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
- a driver of a loaded net has no parasitics or only part of them (``FLAT_UNANNOTATED_LIMIT``, 0), except
  on an abutted net (section 4)
- ``check_setup`` finds an unclocked register or an unconstrained endpoint
- any setup or hold slack is negative, or no check is timed at all

The inputs are the flow's ``build/LEVEL/final.v`` and ``build/LEVEL/final.spef`` by default, or with
``FLAT_SOURCE=signoff`` the layout netlist and the per-corner SPEF of the last sign-off run of every level.
Reports go to ``build/flat_sta/LEVEL/MODE_CORNER/`` and the table of all sessions to
``build/flat_sta/LEVEL/summary.txt``. The reports hold the 10 worst endpoints of each path group for setup
and for hold, and a table of them marks each path that crosses a partition pin and names the instances that it
passes. A second pair of reports lists the worst paths through any partition pin. The sessions run one after
the other on 4 threads.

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

Later partition builds were timed the same way. Their setup slack at SS is compared with the flow's own final
report, which agrees, while its hold figure comes from a session that holds SS and FF together and differs by a
few ps.

================ ================= ============== ============== ============== =================
Level            Files             func SS setup  func FF hold   shift FF hold  Flow final report
================ ================= ============== ============== ============== =================
``lmt_bank``     00:14             -34.6          +2.8           +2.8           -28.9 / +0.8
``lmt_bank``     01:07             +1.0           +3.9           +3.9           +1.0 / -0.2
``lmt_client``   01:00             -14.0          -3.8           -3.8           -14.0 / -2.5
``lmt_client``   01:55             -38.5          -1.9           -1.9           -38.5 / -4.3
================ ================= ============== ============== ============== =================

Sign-off later judged the client of 01:55 and gave -38.52 ps setup at SS and -1.90 ps hold at FF, as the flat
run did.

Each session took 12 to 19 s for the client and 15 to 22 s for the bank, of which about 5 s is Liberty.

4. Tile
=======

The routed tile was timed flat on the flow's final files (tile netlist and SPEF written at 03:24, bank at 03:12,
client at 01:55), with the script and constraints of the working tree at ed03495::

  make flat-sta FLAT_INPUTS=build/flat_sta/inputs_tile FLAT_OUT=build/flat_sta/tile_0324

The results are given below, slack in ps. Crossing is the worst slack of the paths through any partition pin.

====== ====== ========= ========= ====== ========= ======== ========= ====== ========= =======
Mode   Corner Setup     Setup TNS Ends   Crossing  Hold     Hold TNS  Ends   Crossing  Time s
====== ====== ========= ========= ====== ========= ======== ========= ====== ========= =======
func   SS     -115.1    -7,658.5  226    -115.1    -31.1    -4,239.9  438    -31.1     160
func   TT     +86.8     0         0      +204.6    -30.3    -10,579.9 1,171  -30.3     161
func   FF     +182.9    0         0      +311.8    -29.1    -16,062.7 1,470  -29.1     162
shift  SS     +770.2    0         0      +5,269.9  -31.1    -4,239.9  438    -31.1     178
shift  TT     +853.3    0         0      +5,418.1  -30.3    -10,579.9 1,171  -30.3     166
shift  FF     +894.4    0         0      +5,511.8  -29.1    -16,062.7 1,470  -29.1     172
====== ====== ========= ========= ====== ========= ======== ========= ====== ========= =======

The six sessions took 16.7 minutes in all, on a machine shared with flow runs. Every driver of a loaded net is annotated. The 1,688 drivers of the
``lk_*`` nets show as partly annotated, because the client strip abuts the south edge, each ``lk_*`` pin of
``u_client`` lies on its tile port, and the tile's SPEF holds no wire for those nets. The script counts a driver
of a net that joins exactly one port and one partition pin, with no cell of the tile, as abutted and not as
unannotated (1,688 in every session). A further 2,068 drivers take no load (clock tree dummy loads, and unused
inputs such as ``csr_addr[1:0]`` and ``upd_tdata[159:147]``).

The worst setup path crosses from ``u_bank3`` into the register file. The tile's own final report, which times
the bank by its SS view, has the same endpoint at -83.9 ps, so the view is 31.2 ps optimistic here. The flat
path reaches the bank's output buffer at 984.2 ps, where the view's clock-to-output arc gives 954.2 ps::

     7    8.8   19.4   28.1  810.8 ^ u_bank3/clkbuf_6_22__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
                21.2    3.2  814.1 ^ u_bank3/g_subbank[1].u_subbank.err_uncorrectable$_SDFF_PN0_/CLK
     2    2.9   55.4  103.8  917.9 v u_bank3/g_subbank[1].u_subbank.err_uncorrectable$_SDFF_PN0_/QN
     1   11.9   80.3   48.6  984.2 ^ u_bank3/output3330/Y (BUFx2_ASAP7_75t_L)
     ...
                            -115.1   slack (VIOLATED)

Every hold violation at SS crosses into ``u_client``. The top's ``seed_fold`` registers, clocked at 543.8 ps,
feed the client's port registers, clocked at 745.6 ps, through four cells::

                21.5    3.1  543.8 ^ seed_fold[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                35.8    1.7  699.3 v u_client/g_port[0].u_port.seed_fold[29]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                19.8    0.7  745.6 ^ u_client/g_port[0].u_port.seed_fold[29]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                             -31.1   slack (VIOLATED)

The client's constraints assume 50 ps of hold from the top on these inputs, which the top does not deliver
against the client's later clock. Hold is the same in both modes, because the data inputs keep their
unconditional hold arcs when the scan enable is held.

4.1 Against Sign-off
--------------------

The same six sessions on sign-off's layout netlists and per-corner SPEF of the three levels
(``FLAT_SOURCE=signoff``, 14.8 minutes) gave every figure of the table above unchanged. Sign-off's own tile run
on those files times the partitions by their views, and its ``func`` figures are compared below with the flat
ones, slack in ps. Its ``shift`` setup (-3,729.5 ps at SS) came from constraints that have since moved scan
chain 23 onto ``reg_clk`` and is not compared.

====== =============== ============== ============== =============
Corner Sign-off setup  Flat setup     Sign-off hold  Flat hold
====== =============== ============== ============== =============
SS     -83.9           -115.1         -60.8          -31.1
TT     +149.3          +86.8          -49.1          -30.3
FF     +219.3          +182.9         -40.1          -29.1
====== =============== ============== ============== =============

The views are optimistic for setup by 31 to 63 ps and pessimistic for hold by 11 to 30 ps on this tile.

The bank alone on its sign-off files agreed with sign-off's bank run within 0.2 ps at every corner and mode
(setup +2.8, +73.0, +104.5 ps at SS, TT and FF in ``func``, against +2.79, +72.99 and +104.38).

5. Rejected Inputs
==================

``make flat-sta-fails`` runs one ``func`` session at SS for each case in ``tests/cases/`` and expects its fault.
Each case spoils the last partition's files, or the level's own for a partition alone. All four were rejected on
the client alone and on the routed tile (7.8 minutes). The faults raised at the tile are listed below.

============================== ========================================== ==============================================
Case                           Input spoiled                              Fault raised
============================== ========================================== ==============================================
``flat_sta_missing_spef``      client SPEF taken off the list             ``no parasitics are listed for lmt_client``
``flat_sta_lost_net``          client SPEF copy without net ``_00000_``   ``1 drivers unannotated and 0 partly``
``flat_sta_cut_net``           client netlist copy with ``_12972_/A`` cut ``... Warning 1651: ... _12972_ not connected
                                                                          to net u_client/_00228_``
``flat_sta_wide_uncertainty``  SDC copy with 700 ps setup uncertainty     ``setup slack func SS is -785.1 ps``
============================== ========================================== ==============================================

The tile already misses setup at SS, so the last case shows its fault only on the client, where it turned a
passing run (+4.9 ps) into -665.1 ps at 8,708 endpoints.

6. Not Run
==========

- In the flat tile, the port budgets of the tile's SDC count from the mean clock arrival over all registers,
  partitions included, while sign-off's tile run counts the top's registers only. Port paths (``upd_tvalid``
  at -97.7 ps, for example) can therefore differ from sign-off by the difference of the two means.
- An abutted net is accepted without a wire in the tile by its connections alone. The script does not measure
  that the port and the partition pin coincide.
- The SRAM has a typical view only, and it is derated in the SDC. Figures through its pins are estimates.

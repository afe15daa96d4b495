=================================
Run Record: Scan Shift Simulation
=================================

1. Run
======

``make scan-sim`` simulates the tile as gates with both clocks at 100 MHz and ``scan_en`` held at 1. It shifts a
pseudo-random pattern into all 24 chains at once and compares every ``scan_out`` bit with the pattern delayed by
the chain's length. Lengths and polarity are traced from the netlists through buffers, inverters and partition
ports, not taken from the stitch report. A bit is compared once the chain has flushed, so an unknown there is a
failure. Kit cells are modelled from their Liberty functions at build time and the SRAM comes from the project's
own models.

The run recorded here used the routed partition netlists (``build/lmt_bank/final.v`` and
``build/lmt_client/final.v``) and a tile netlist written by ``make scan-netlists`` from the tile's placed
database, because no routed tile existed yet. It ran on the working tree on cde2be6::

  make scan-sim SCAN_TILE=build/scan_sim/lmt_tile_placed.v

2. Result
=========

Every chain passed, and no unknown reached ``scan_out`` after the flush::

  shifted 2882 cycles, 0 of 24 chains failed
  SCAN PASS

The traced chains are given below. Chains 0 to 15 are those of ``u_bank0`` to ``u_bank3`` in order (tile bits
4k to 4k+3 on bank k), 16 to 19 those of the client partition. Each scan flip-flop inverts, and the chains hold
no other inversion, so a chain of odd length reaches ``scan_out`` inverted.

=========== =========== ============= ========== ============= ==============
Chains      Clock       Flip-flops    Polarity   Bits compared Result
=========== =========== ============= ========== ============= ==============
4k, 4k+2    ``clk``     1,408 each    true       1,474 each    pass, 0 wrong
4k+1, 4k+3  ``clk``     1,409 each    inverted   1,473 each    pass, 0 wrong
16 to 18    ``clk``     916 each      true       1,966 each    pass, 0 wrong
19          ``clk``     917           inverted   1,965         pass, 0 wrong
20          ``clk``     860           true       2,022         pass, 0 wrong
21, 22      ``clk``     861 each      inverted   2,021 each    pass, 0 wrong
23          ``reg_clk`` 84            true       2,798         pass, 0 wrong
=========== =========== ============= ========== ============= ==============

All 28,867 scan flip-flops lie on a chain. Earlier netlists of the bank, with one scan flip-flop fewer, gave
chains of 1,408, 1,408, 1,408 and 1,409 in each bank and also passed, on the placed partitions, on the
partitions after their clock trees and on the routed partitions. A last run with the tile's netlist after its
clock tree (written from ``build/lmt_tile/4_cts.odb`` by the same script) and the routed partitions also gave
``SCAN PASS`` with the lengths above, so the tile's clock tree and gates take every chain's clock through.

3. Simulator
============

A first build with Verilator and with Icarus on the same netlists (placed partitions, floorplan tile) decided the
simulator. Verilator is the fastest, but it is two-state and would turn every unknown on ``scan_out`` into 0 or
1, so it cannot make the check after the flush. Icarus with expression models of the cells took ten minutes.
Single-output gates were then written as table primitives whose rows are the prime implicants of each output
value, which halved the run and keeps an output known wherever its function allows. The figures are wall times
on one thread, except the Verilator build on three.

================================================ ============ ============
Build                                            Compile s    Run s
================================================ ============ ============
Verilator, expression models                     139          2
Icarus, expression models                        12           592
Icarus, table models, partitions after CTS       6            361
Icarus, table models, routed partitions          10           517
Icarus, table models, tile after CTS             9            419
================================================ ============ ============

The last two runs shared the machine with routing and mutant runs of the flow, so their times are not a fair
comparison with the run before them.

``make scan-sim`` on the routed netlists of all three levels (``build/lmt_tile/final.v`` of the routed tile,
with the bank rebuilt after the SRAM clock fix) ended with::

  shifted 2882 cycles, 0 of 24 chains failed
  SCAN PASS
  scan-sim: ran in 663 s

4. Rejected Netlists
====================

``make scan-sim-fails`` runs the same check on netlist copies with faults put in by ``scan_faults.awk`` in
``tests/cases``, and passes only if both are rejected. On the netlists of section 1:

- With the first scan flip-flop of the client's netlist cut from its scan input, the trace stops at chain 16
  (``ends after 457 flip-flops without reaching scan_out[16]``, 459 flip-flops on no chain) and the simulation
  does not start.
- With the scan enable of the bank's first scan flip-flop tied low and that of the client's first left open, the
  simulation failed chains 1, 5, 9 and 13 with 716 to 753 wrong bits each (first at cycle 1,409 to 1,412,
  because that flip-flop lies near the end of each bank chain) and chain 16 with 1,346 unknown bits, and no
  other chain.

5. Not Run
==========

The simulation has no delays, so it shows that every chain is connected, enabled and clocked, not that shift meets
hold. Shift timing is left to the sign-off timing of the ``shift`` mode.

====================================
Run Record: Bank Partition Placement
====================================

1. Run
======

``make lmt_bank-place`` places the bank on its floorplan of 116 x 112 um, with the four SRAMs upright along the
north edge, each pair facing its datapath column, and the request, arbiter and output-buffer band along the south
edge (picture ``doc/images/lmt_bank_placed.png``). Timing is at SS with ideal clocks and placement parasitics.

2. First Placement
==================

The first placement missed by 41 ps. The worst endpoints were the update queue's head and tail registers, fed
from the partition pins through the (128,120) encoder and the injection mask::

  upd_data[*] -> u_update_encode -> g_subbank[*].u_subbank.u_update_queue.head_entry   slack -40.9 ps
  scrub_interval[*] -> g_subbank[*].u_subbank.u_scrubber.units                          slack about -30 ps

The port budget gives a bank input 400 ps after its 600 ps arrival, so the encode cannot follow the wire from the
top in the same cycle.

3. Fix
======

The update beat and the scrub interval are registered at the partition edge (``lmt_bank``, commit e76a733). This
adds one cycle to an update's path and none to a lookup's. The bench still passes every run; update acceptance
under back-to-back beats fell from 0.98 to 0.90 beats per cycle, because the top's two update credits now cover
one more stage. The specification sets no update rate beyond one beat in 16 cycles.

4. Result
=========

The figures before and after the fix are given below.

============== ============ ============ ========== ============= ============== =======
Commit         WNS ps       TNS ps       Hold ps    Cells         Utilization    SLVT
============== ============ ============ ========== ============= ============== =======
f0876ec        -40.9        -1,800       +14.6      about 19,200  47 to 49%      9%
e76a733        -19.2        -94.3        +14.9      18,901        48.8%          3.0%
============== ============ ============ ========== ============= ============== =======

The remaining misses are the ``err_row`` and ``clear_done`` output registers, whose inverted output also feeds
internal logic and so sits away from the pin::

  err_row[9]$_SDFF_PN0_/QN -> _17764_ (INVx1) -> output3384 (BUFx2) -> err_row[9]   slack -19.2 ps
  g_subbank[0].u_subbank.g_sram[1].u_sram.u_mem/ce_in                                slack  -8.3 ps

Both are within the 50 ps allowed at this stage. A dedicated output register for each error output is the fix
for the next RTL change. Utilization is 48.8% against the specification's 54% with the final netlist, which the
outline derivation at RTL freeze takes up. The clock tree, hold repair and the FF corner have not run.

======================================
Run Record: Client Partition Placement
======================================

1. Run
======

``make lmt_client-place`` places the client strip of about 475 x 11 um, client 0 to 7 west to east, with the
``lk_*`` pins of each client within its eighth of the south edge and the request, credit and crossbar pins on the
north edge (picture ``doc/images/lmt_client_placed.png``). Timing is at SS with ideal clocks and placement
parasitics, commit d4ac161.

2. Result
=========

The figures of the run are given below.

============ ============ ========== =========== ============== =======
WNS ps       TNS ps       Hold ps    Cells       Utilization    SLVT
============ ============ ========== =========== ============== =======
+1.7         0            +16.1      16,988      54.7%          2.3%
============ ============ ========== =========== ============== =======

The worst endpoints are the issue window's sub-bank fields of client 0, after the credit-loop select::

  g_port[0].u_port.u_window.entry_subbank[13]$_DFF_P_/D    slack +1.70 ps

The synthesized 14,432 cells grew by 18% in placement, mostly buffers on the reset distribution register, which
drives about 2,850 pins along the strip. Utilization is 54.7% against the specification's 58%. The routed
utilization by the plan's definition is measured once the partition is routed.

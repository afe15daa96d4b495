=========================
Run Record: RTL Freeze
=========================

1. Declaration
==============

The base revision's RTL is frozen at this pass. A later change to ``rtl/`` needs a reason from a timing or layout
report, a review finding or a failing test, and names it in its commit.

The last changes before the freeze came from the first routed bank, whose timing report showed two paths that
the flow could not close (``runs/partitions_routed.rst``):

============================== ============================================= ====================================
Change                         Report                                        Result
============================== ============================================= ====================================
request queue slot gate        ``u_gate.u_icg/ENA`` slack -28.9 ps: the gate  bank repaired to +1.7 ps at global
enabled by registers alone     is clocked 140 ps early and its enable         route with the pop budget below
                               followed the client's request at 600 ps
``clear_done`` registered at   output slack -37.0 ps at global route, an     met after the change
the bank edge                  AND of flags from both sub-banks
============================== ============================================= ====================================

The pop's input budget at the bank moved from 300 to 250 ps, a constraint and not an RTL change, because the
allocator's pop register in the top band is at most about 150 um from any bank.

Six changes followed the freeze, each for the reason given in the table below.

============================== ============================================= ====================================
Change                         Reason                                        Effect at the ports
============================== ============================================= ====================================
error events registered once   routed tile setup -83.9 ps (flat -115.1 ps):  counters and LAST_UNCORRECTABLE
in the band (``lmt_tile``)     ``u_bank3/err_uncorrectable`` to the register  change one cycle later
                               block, about 480 um in one cycle
seed folds copied into each    client setup -38.5 ps: synthesis merged the   a SEED write takes effect one
port (``lmt_port``, kept from  equal seed registers into one, in port 0,      cycle later, still long before
merging)                       which fed all eight ports along the strip      its acknowledge
register port takes a request  second review of the plan, case 3: a write    a request held through a register
only after ``csr_req`` was     cut by a register reset was executed again     reset is not accepted until
seen low after a register      when ``csr_req`` stayed high through it        ``csr_req`` falls (interface 9.2)
reset (``lmt_csr_port``)
error events registered a      sign-off setup -150.0 ps at SS on the second  counters and LAST_UNCORRECTABLE
second time, halfway along     pass, from ``err_uncorrectable_q[6]`` under   take an event in the second cycle
the band (``lmt_tile``)        ``u_bank3`` to                                after its response (interface 6.3)
                               ``u_regs.u_file.uncorrectable_index``, still
                               about 480 um in one cycle
output buffer pops the         failing test at the ports: with seven clients a response of one client from one
client's oldest response, by   on one sub-bank and one on all, a response     sub-bank leaves in write order, and
an age order among its eight   sat 1,447 cycles in slot 5 while newer ones   every lookup of hot_subbank is
slots (``lmt_output_buffer``,  of its client left from lower slots, against   answered within 114 cycles (209
both revisions)                interface 8 and 3.4                            allowed)
``csr_rdata`` gated by         failing test at the ports: a reset falling    ``csr_rdata`` is 0 whenever
``csr_ack`` (``lmt_csr_port``) just before or inside the acknowledge cycle   ``csr_ack`` is low (interface 6.1)
                               cut ``csr_ack`` at once but left
                               ``csr_rdata`` at the read value until the
                               next ``reg_clk`` edge
============================== ============================================= ====================================

After the second stage the bench ran all 9 tests to BENCH PASS with the figures of the freeze, and the four-state
check passed. The bench model needed no change, because it reads the counters only after its traffic has drained.
The ``registers`` run now also clears the counters while two clients read a corrected and an uncorrectable word in
every cycle, and reads them as soon as the last response is out. The counts fell inside the window that the
interface gives (CORRECTED_COUNT 45 against 39 to 53, UNCORRECTABLE_COUNT 50 against 41 to 59). Two planted
faults, a clear held until the next register transfer and events delayed by 16 cycles, are each rejected by that
check (``bench_clear_held`` and ``bench_events_late`` under ``make bench-fails``). The routed timing of the change
is not yet known, because the tile has not been rebuilt.

2. Verification at the Freeze
=============================

The bench runs 9 tests, all BENCH PASS, in about 5.4 s of Verilator CPU: latency 9 cycles, 6.95 lookups per cycle,
8.00 on the permutation. Coverage at the tile is 100% of lines (647) and branches (209), and runs in CI with the
mutants. The mutant check caught 30 of 30 at the tile, 29 of 30 at the bank and 26 of 30 at the client (at least
85% needed). Six RTL faults in ``tests/cases/bench_*.patch`` are each rejected by ``make bench-fails``.

3. Surviving Mutants
====================

The mutant check was run again on each level after the second error-event stage, with ``signoff run
signoff/NAME.toml --only mutants``. It caught 30 of 30 and 18 of 20 in control logic at the tile, 29 of 30 and 19 of
20 at the bank, and 26 of 30 and 20 of 20 at the client, which leaves the eight survivors below. The numbers are
those of that draw. Seven are proved equal to the original where the tile uses them by ``make formal``
(``tb/formal.mk``, SymbiYosys and Yosys). The eighth is listed with its reason.

Each proof compares the original module with the mutant, given as a patch in ``tests/cases/mutant_*.patch``, or
checks a property of the unchanged RTL that the argument needs. The table below gives what each proof shows.

============================== =================================================== ==========================
Survivor                       Proof                                               Result
============================== =================================================== ==========================
client 4, reset value of data  ``response_register``: ``out_valid`` equal in every  proved (abc pdr)
bit 115 inverted in            cycle, tag and data equal while it is high. These
``lmt_response_register``      are the client's ``lk_rsp_*`` ports, whose tag and
                               data are defined only with valid (interface 3.4).
client 13, 29 and 30 in        ``count_flag_cone``: in the flattened tile, with     proved (Yosys)
``lmt_issue_window``:          logic without load removed and the 96 count wires
``select_count`` stuck at 0,   of the issue windows kept, none lies in the input
entry 2's ``count_q`` stuck at cone of any tile port. The client's own bar still
1, ``iss_count`` inverted      counts them, as ``iss_count`` is a client output.
bank 3, inverted clock at the  ``request_queue``: ``head_valid`` equal, head        proved (abc pdr, clocks
gate of request-queue slot 1   fields equal while it is high, in every cycle with   and latches modelled)
                               ``rst_n`` high. In a reset cycle the mutant slot
                               resets half a cycle early, while every register of
                               the sub-bank resets at the next edge and the SRAM
                               at most reads. ``subbank_arbiter``: a lookup grant
                               goes only to a valid head.
bank 104, reset term missing   ``update_queue``: ``head_ready`` and                 proved (abc pdr)
from the update queue's head   ``position1_waiting`` equal, head fields equal
gate enable                    while ready, given that a pop comes only with a
                               ready head (``subbank_arbiter``). The SRAM write
                               data pins also carry ``head_word`` in other
                               cycles, and the SRAM writes it only at a full-mask
                               grant.
tile 103, scrub read result    ``ecc_rewrite``: for every 128-bit word read, the    proved (abc bmc3, depth 3
taken as a read-modify-write   word written back equals a clean word, and an        is complete)
in ``lmt_subbank``             uncorrectable word keeps its entry bits and decodes
                               again as uncorrectable with no bit corrected. That
                               a row is read only through the syndrome and
                               correction of the read stage is taken from the RTL.
tile 99, ``~reserve`` inverted see below                                           survivor
in ``lmt_output_buffer``'s
``full_next``
============================== =================================================== ==========================

``make formal`` ran all six proofs to PASS in 82 s. ``make formal-fails`` gives each proof a changed design that
differs at its ports (``tests/cases/formal_*.patch``): a response valid set by the reset, a queue slot that takes the
push bus in every cycle, an update head loaded in every cycle, an update grant without a ready head, poison on one
check bit, and a bank that reads the count flag. Each proof failed on its changed design, in 54 s for all six. The
arbiter, ECC and cone proofs check the RTL itself, so they also fail when a later change of it breaks their premise.

The output buffer's mutant keeps ``room`` low for one more cycle after a pop from a full buffer without a grant. Once
a buffer is full, a sub-bank's grants follow its pops, so the mutant moves one grant by a cycle and leaves the
sustained rate of the sub-bank to the pops. Its buffer then runs one slot emptier, which can even help the
allocator. A scratch run of the bench, not kept, with two clients sending random lookups to two sub-banks gave 1.81
lookups per cycle on the original and 1.87 on the mutant. Deterministic traffic with a shared sub-bank, and with one
client whose buffered responses lie in every sub-bank, never filled a buffer and gave equal rates. The interface
leaves latency under conflicts free, and no rate was found that the original meets and the mutant misses, so no
bench check kills it and it stays a survivor at the tile.

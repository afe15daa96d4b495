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

Four changes followed the freeze, each for the reason given in the table below.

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

No check that the specification allows can see the survivors below. Each is argued from the RTL, and the one
marked proved was shown by a tool.

=========================================== ============================================================
Survivor                                    Argument
=========================================== ============================================================
client ``lmt_response_register.sv``, reset  ``lk_rsp_data`` is defined only while ``lk_rsp_valid`` is high
value of one data bit inverted              (interface 3.4), and the data and valid registers load at the
                                            same edges. Argued.
client ``lmt_issue_window.sv``, three       The count flag reaches only the banks' ``req_count``, which the
mutants of the count flag                   base revision never reads. Yosys, flattening the tile and
                                            removing logic without load, removes every count-flag register
                                            and keeps the window's other fields. Proved for the tile's
                                            ports. The client's own bar still counts them, since
                                            ``iss_count`` is a client output.
bank, inverted clock on one request-queue   The free slot then captures the registered push bus half a
slot gate                                   cycle early, only while empty, and is read only once valid.
                                            A zero-delay simulation cannot see it. Argued.
bank, reset term missing from the update    The head entry is used only while its valid bit is set, and
queue head gate's enable                    every load rewrites the whole entry. Argued.
tile, output buffer's ``full_next``         Keeps a full buffer's room low one cycle longer after a pop
computed one cycle late                     without a grant. No slot is over-reserved and no response is
                                            lost, only delayed, and the interface leaves timing under
                                            conflicts free. Argued.
tile, scrub read result taken as a          A clean word is written back unchanged, an uncorrectable one
read-modify-write                           with two check bits inverted, which still decodes as
                                            uncorrectable with no bit flip. That every encoded word decodes
                                            clean was shown on the 121 basis vectors of the linear code in
                                            Icarus. The rest is argued.
=========================================== ============================================================

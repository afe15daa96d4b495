# ============================================================================
# lmt_tile.toml : sign-off configuration of the final tile top level
# ============================================================================

include = "signoff/lmt_tile.limits.toml"
name    = "lmt_tile_final"
design  = "designs/final/lmt_tile.json"

# The tile's own RTL is the base's. Its layout is the base's routed tile
# after the change order of eco/tile_eco.tcl onto the final partitions' views.
[files]
synth = "build/lmt_tile/synth.v"
odb   = "build/final/tree/build/lmt_tile/final.odb"
gds   = "build/final/tree/build/lmt_tile/final.gds"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Routed base tile
# ----------------------------------------------------------------------------

[frozen]
start  = "build/lmt_tile/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "no pin changes between the revisions, so ports, pin shapes, pin order and outline stay the base's; the change order keeps the routed tile where the final views leave no miss beyond the swap stage's reach, and otherwise only sizes cells, adds buffers, clones gates and swaps like pins on the base netlist, the swap stage only changes data cells' threshold-voltage flavour, and the fix stage only buffers data nets, feeds a partition input from higher up its buffer tree through a new buffer, and changes data cells' flavour or, where a port register is past the skew bar, its delay chain's flavour or the net of its clock pin (in the final tile it has found no such register); none of them changes the logic, and in the final tile none edits a clock net, so the logic and the clock tree stay the base's too"

# ----------------------------------------------------------------------------
# Final revision targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_counted_lookups_per_cycle"
min    = 5.0

[[mode]]
name = "func"
sdc  = ["constraints/lmt_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmt_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the ports that the specification leaves to the tile
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.05]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and chained by location after placement"

# Hardened partitions: the final bank of the final tree and the base's
# client, each judged by its own final sign-off run.
[[macro]]
name   = "lmt_bank"
lef    = "build/final/tree/build/lmt_bank/views/lmt_bank.lef"
gds    = "build/final/tree/build/lmt_bank/views/lmt_bank.gds"
lib    = { slow = "build/final/tree/build/lmt_bank/views/lmt_bank_SS.lib", typical = "build/final/tree/build/lmt_bank/views/lmt_bank_TT.lib", fast = "build/final/tree/build/lmt_bank/views/lmt_bank_FF.lib" }
report = "build/signoff/lmt_bank_final/report.json"

[[macro]]
name   = "lmt_client"
lef    = "build/lmt_client/views/lmt_client.lef"
gds    = "build/lmt_client/views/lmt_client.gds"
lib    = { slow = "build/lmt_client/views/lmt_client_SS.lib", typical = "build/lmt_client/views/lmt_client_TT.lib", fast = "build/lmt_client/views/lmt_client_FF.lib" }
report = "build/signoff/lmt_client_final/report.json"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words, so the register port decodes address bits 15 to 2"

[[allow]]
what   = "unread_input"
names  = ["upd_tdata[147]", "upd_tdata[148]", "upd_tdata[149]", "upd_tdata[150]", "upd_tdata[151]",
          "upd_tdata[152]", "upd_tdata[153]", "upd_tdata[154]", "upd_tdata[155]", "upd_tdata[156]",
          "upd_tdata[157]", "upd_tdata[158]", "upd_tdata[159]"]
reason = "bits 159 to 147 of an update beat are ignored by the interface's definition"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge", "u_regs.request"]
reason = "the register transfer's request and acknowledge levels, each into an lmt_sync of the other clock"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.u_stage1", "u_reg_reset.u_stage2", "u_requester_reset.u_stage1", "u_requester_reset.u_stage2"]
reason = "an outside pin, asynchronous by the specification, into the register clock's two reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_stage1", "u_core_reset.u_stage2", "u_reg_reset.u_stage1", "u_reg_reset.u_stage2"]
reason = "an outside pin, asynchronous by the specification, into both reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_reg_reset.u_stage2"]
reason = "the register port's reset, brought into the core half of the crossing through an lmt_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "held on reg_clk from the request until the acknowledge, and captured on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_regs.u_port.read_hold"]
reason = "the core's read data register is loaded before the acknowledge level rises and held until the request falls; the port's read_hold loads it only when the request meets the acknowledge out of its synchronizer, and csr_rdata is read_hold gated by csr_ack"

[[crossing]]
scheme = "static"
from   = ["u_bank*.rsp_data[123]", "u_bank*.rsp_data[124]", "u_bank*.rsp_data[125]", "u_bank*.rsp_data[126]",
          "u_bank*.rsp_data[127]", "u_bank*.rsp_data[251]", "u_bank*.rsp_data[252]", "u_bank*.rsp_data[253]",
          "u_bank*.rsp_data[254]", "u_bank*.rsp_data[255]"]
reason = "reserved response bits, constant zero in the bank, so its timing view gives them no clock"

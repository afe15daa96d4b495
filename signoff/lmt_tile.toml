# ============================================================================
# lmt_tile.toml : sign-off configuration of the tile top level
# ============================================================================

include = "signoff/lmt_tile.limits.toml"
design  = "designs/lmt_tile.json"

[files]
synth = "build/lmt_tile/synth.v"
odb   = "build/lmt_tile/final.odb"
gds   = "build/lmt_tile/final.gds"

[[macro]]
name = "fakeram_256x128"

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

# Hardened partitions. Their abstracts and timing views come from the
# partitions' own runs.
[[macro]]
name = "lmt_bank"
lef  = "build/lmt_bank/views/lmt_bank.lef"
gds  = "build/lmt_bank/views/lmt_bank.gds"
lib  = { slow = "build/lmt_bank/views/lmt_bank_SS.lib", typical = "build/lmt_bank/views/lmt_bank_TT.lib", fast = "build/lmt_bank/views/lmt_bank_FF.lib" }

[[macro]]
name = "lmt_client"
lef  = "build/lmt_client/views/lmt_client.lef"
gds  = "build/lmt_client/views/lmt_client.gds"
lib  = { slow = "build/lmt_client/views/lmt_client_SS.lib", typical = "build/lmt_client/views/lmt_client_TT.lib", fast = "build/lmt_client/views/lmt_client_FF.lib" }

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

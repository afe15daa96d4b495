# ============================================================================
# lmt_bank_clock_on_port.tcl : bank with one register clocked from the port
# ============================================================================

set block [ord::get_db_block]
set port  [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $port
    break
  }
}

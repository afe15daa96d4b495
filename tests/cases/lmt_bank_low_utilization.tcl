# ============================================================================
# lmt_bank_low_utilization.tcl : bank with half of its logic cells removed
# ============================================================================

set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}

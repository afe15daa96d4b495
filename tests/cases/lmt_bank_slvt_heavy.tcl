# ============================================================================
# lmt_bank_slvt_heavy.tcl : bank with every second logic cell on SLVT
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
  }
}

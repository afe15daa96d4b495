# ============================================================================
# lmt_tile_cell_in_keepout.tcl : tile with one tap cell in the keep-out
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu 150.0] [ord::microns_to_dbu 40.0]
    break
  }
}

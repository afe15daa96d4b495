# ============================================================================
# lmt_tile_wide_channel.tcl : tile with a 13 um channel west of u_bank3
# ============================================================================

set block [ord::get_db_block]
foreach {name shift} {u_bank2 -3.0 u_bank3 3.9} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu $shift]}] $y
}

# ============================================================================
# lmt_bank_bad_floorplan.tcl : bank floorplan with planned faults
# ============================================================================

# The western SRAM of sub-bank 0 is turned back to R0, so that its pins face
# the partition edge, and one response pin moves to the north edge.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_subbank\D*0\D.*g_sram\D*0\D} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
  }
}

set pin [lindex [[$block findBTerm {rsp_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 50012 [expr {[$die yMax] - 400}] 50036 [$die yMax]

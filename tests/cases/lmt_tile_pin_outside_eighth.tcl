# ============================================================================
# lmt_tile_pin_outside_eighth.tcl : tile with client 0's valid pin under client 5
# ============================================================================

set block [ord::get_db_block]
set pin   [lindex [[$block findBTerm {lk_req_valid[0]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x     [ord::microns_to_dbu 340.0]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 400

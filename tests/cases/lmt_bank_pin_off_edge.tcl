# ============================================================================
# lmt_bank_pin_off_edge.tcl : bank with one response pin on the north edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm {rsp_data[0]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 50012 [expr {[$die yMax] - 400}] 50036 [$die yMax]

# ============================================================================
# lmt_tile_strap_in_keepout.tcl : tile with a VDD strap on M5 in the keep-out
# ============================================================================

set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbSBox_create $swire $layer [ord::microns_to_dbu 149.94] [ord::microns_to_dbu 20.0] \
  [ord::microns_to_dbu 150.06] [ord::microns_to_dbu 60.0] STRIPE

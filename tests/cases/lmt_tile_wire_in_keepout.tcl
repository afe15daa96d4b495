# ============================================================================
# lmt_tile_wire_in_keepout.tcl : tile with a signal wire across the keep-out
# ============================================================================

# An M3 wire runs north through the keep-out and turns east on M4 inside it.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set net     [odb::dbNet_create $block case_keepout_wire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [ord::microns_to_dbu 150.0] [ord::microns_to_dbu 20.0]
$encoder addPoint [ord::microns_to_dbu 150.0] [ord::microns_to_dbu 40.0]
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint [ord::microns_to_dbu 152.0] [ord::microns_to_dbu 40.0]
$encoder end

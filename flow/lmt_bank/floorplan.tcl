# ============================================================================
# floorplan.tcl : bank partition outline, SRAMs, pins and grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core stands two rows clear of the south and north edges, so that the
# outer rails get their vias to the straps.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The four SRAMs stand upright along the north edge. The two SRAMs of a
# sub-bank face each other across its datapath column (the kit's SRAM has all
# its pins on its west edge, so the western one is mirrored), and the two
# pairs stand back to back in the middle:
#
#   | sram 0.0 MY | column 0 | sram 0.1 R0 || sram 1.0 MY | column 1 | sram 1.1 R0 |
#
set core           [[ord::get_db_block] getCoreArea]
set core_width     [ord::dbu_to_microns [$core xMax]]
set core_top       [ord::dbu_to_microns [$core yMax]]
set sram_width     16.72
set sram_height    84.0
set row_height     0.27
set column_width   [expr {($core_width - 4 * $sram_width) / 2}]
set sram_y         [expr {$core_top - ceil($sram_height / $row_height) * $row_height}]

set sram_x(0,0)    0.0
set sram_x(0,1)    [expr {$sram_width + $column_width}]
set sram_x(1,0)    [expr {2 * $sram_width + $column_width}]
set sram_x(1,1)    [expr {3 * $sram_width + 2 * $column_width}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {g_subbank\D*(\d).*g_sram\D*(\d)} [$inst getName] -> sub sram
  set orient [expr {$sram == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $sram_x($sub,$sram) $sram_y] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Grid pins are the M6 straps, which the top joins from M7. M5 straps cross
# the SRAMs and take up their M4 supply rails.
set m5_strap       {0.3 5.4 0.312}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin is on the south edge, next to the band that holds the queues and
# the output buffers. Each sub-bank's responses sit under its own half, and the
# request and update buses common to both sub-banks in the middle.
foreach sub {0 1} {
  set tag_bits    [expr {$sub * 6}]
  set data_bits   [expr {$sub * 128}]
  set sub_ports($sub) {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend sub_ports($sub) "rsp_tag\[[expr {$tag_bits + $bit}]\]"
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend sub_ports($sub) "rsp_data\[[expr {$data_bits + $bit}]\]"
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend sub_ports($sub) "notice_client\[[expr {$sub * 3 + $bit}]\]" \
                            "pop_client\[[expr {$sub * 3 + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend sub_ports($sub) "req_credit\[[expr {$sub * 8 + $bit}]\]"
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend sub_ports($sub) "err_row\[[expr {$sub * 9 + $bit}]\]"
  }
  foreach name {notice_valid pop_valid upd_credit err_corrected err_uncorrectable} {
    lappend sub_ports($sub) "$name\[$sub\]"
  }
}

set common_ports [ports_matching {req_valid* req_sub* req_row* req_tag* req_count* req_rsvd*
                                  upd_valid upd_sub upd_row* upd_data* upd_mask* upd_inject*
                                  scrub_interval* clear_done clk rst_n scan_*}]

place_pin_row $sub_ports(0)   bottom 2.0  36.0  $pin_layer_vertical $m5_strap
place_pin_row $common_ports   bottom 38.0 78.0  $pin_layer_vertical $m5_strap
place_pin_row $sub_ports(1)   bottom 80.0 114.0 $pin_layer_vertical $m5_strap

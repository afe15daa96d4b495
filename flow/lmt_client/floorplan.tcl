# ============================================================================
# floorplan.tcl : client-port strip outline, pins and grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core stands one row clear of the south and north edges, so that the
# outer rails get their vias to the straps.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Grid pins are the M6 straps, which the top joins from M7. Their pitch of
# 5.1 um fits three pairs into the 11.34 um core.
# The first M5 strap stands half a pitch in from the west edge, because its
# M2 to M5 via stacks would otherwise short the M4 pins there.
set m5_strap       {2.7 5.4 0.312}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.1 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Client c owns the c-th eighth of the strip: its lookup port on the south
# edge, facing the tile's pins, and its issue, credit and crossbar pins on the
# north edge, facing the top band. The north edge keeps a 2 um gap at each
# slice boundary. Clock, reset, table ready and scan enable enter at the
# middle gap, so that none travels more than half the strip, and scan chain k
# has its pins at the gap in the middle of the strip quarter that it covers.
# The seeds come from the register block at the west end.
set slice [expr {$die_width / 8}]

proc slice_bits {names first width} {
  set bits {}
  foreach name $names {
    for {set bit $first} {$bit < $first + $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}

for {set client 0} {$client < 8} {incr client} {
  set south [concat \
    [slice_bits {lk_req_valid lk_req_ready lk_req_count lk_rsp_valid} $client 1] \
    [slice_bits lk_req_op   [expr {$client * 3}]   3] \
    [slice_bits lk_req_tag  [expr {$client * 6}]   6] \
    [slice_bits lk_req_key  [expr {$client * 64}]  64] \
    [slice_bits lk_rsp_tag  [expr {$client * 6}]   6] \
    [slice_bits lk_rsp_data [expr {$client * 128}] 128]]
  set north [concat \
    [slice_bits {iss_valid iss_count iss_rsvd xbar_valid} $client 1] \
    [slice_bits iss_index   [expr {$client * 12}]  12] \
    [slice_bits iss_tag     [expr {$client * 6}]   6] \
    [slice_bits iss_credit  [expr {$client * 8}]   8] \
    [slice_bits xbar_tag    [expr {$client * 6}]   6] \
    [slice_bits xbar_data   [expr {$client * 128}] 128]]
  set from [expr {$client * $slice + 1.0}]
  set to   [expr {($client + 1) * $slice - 1.0}]
  place_pin_row $south bottom $from $to $pin_layer_vertical $m5_strap
  place_pin_row $north top    $from $to $pin_layer_vertical $m5_strap
}

proc gap_pins {ports gap} {
  global slice pin_layer_vertical m5_strap
  set middle [expr {$gap * $slice}]
  place_pin_row $ports top [expr {$middle - 0.9}] [expr {$middle + 0.9}] $pin_layer_vertical $m5_strap
}

gap_pins {clk rst_n table_ready scan_en} 4
for {set chain 0} {$chain < 4} {incr chain} {
  gap_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {2 * $chain + 1}]
}

place_pin_row [ports_matching seed_fold*] left [expr {$core_margin + 0.2}] \
  [expr {$die_height - $core_margin - 0.2}] $pin_layer_horizontal

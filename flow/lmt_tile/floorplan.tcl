# ============================================================================
# floorplan.tcl : tile outline, partitions, keep-out, pins and grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core reaches the south edge, where the rows under the client strip
# hold the lookup ports' buffers.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The four banks form the north row, west to east, with 6 um channels. The
# client strip runs along the south edge, 2.7 um up, on the M5 track grid so
# that each lookup pin stands right above the tile's own, and the band
# between the strip and the banks holds the top's own logic.
set block    [ord::get_db_block]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "lmt_bank" && [regexp {u_bank(\d)} $name -> bank]} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x      [expr {$bank_x0 + $bank * $bank_pitch}]
    set y      [expr {$core_top - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
  } elseif {$master eq "lmt_client"} {
    set client $inst
    place_macro -macro_name $name -location $client_origin -orientation R0
    $inst setPlacementStatus FIRM
  }
}

# Rows beside the client strip are removed, and so is the lowest row, whose
# rail would lie on the die edge. The five rows between that one and the
# strip's halo hold the port buffers of the lookup nets.
set client_box     [$client getBBox]
set lowest_row_top [ord::microns_to_dbu 0.27]
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] < $lowest_row_top ||
      ([$bounds yMin] < [$client_box yMax] && [$bounds yMax] > [$client_box yMin])} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# The process and temperature monitor needs its 20 x 20 um square free of
# cells and of signal wires on M1 to M5.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_box [list [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
                      [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Rows through the square are split at its sides, so that neither taps nor
# rails enter it.
lassign $keepout_box box_x0 box_y0 box_x1 box_y1
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] <= $box_y0 || [$bounds yMin] >= $box_y1} continue
  set site    [$row getSite]
  set width   [$site getWidth]
  set name    [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orient  [$row getOrient]
  set west    [expr {($box_x0 - $row_x) / $width}]
  set east_x  [expr {$row_x + (($box_x1 - $row_x + $width - 1) / $width) * $width}]
  set east    [expr {([$bounds xMax] - $east_x) / $width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west $width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east $width
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------

# The core reset synchronizer and the client's table_ready register drive
# every client slice, so they are fixed in the band right above the middle of
# the client strip. Each one takes the first free sites from the given point eastward.
lassign $reset_site reset_x reset_y
set reset_row ""
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set row_y  [ord::dbu_to_microns [$bounds yMin]]
  if {$row_y < $reset_y || [$bounds xMin] > [ord::microns_to_dbu $reset_x] ||
      [$bounds xMax] < [ord::microns_to_dbu $reset_x]} continue
  if {$reset_row eq "" || [$bounds yMin] < [[$reset_row getBBox] yMin]} {
    set reset_row $row
  }
}
stop_on [expr {$reset_row eq ""}] "no row at the reset synchronizer site $reset_site"

set site_width [[$reset_row getSite] getWidth]
set row_x0     [[$reset_row getBBox] xMin]
set row_y0     [[$reset_row getBBox] yMin]
set next_x     [expr {$row_x0 + (([ord::microns_to_dbu $reset_x] - $row_x0) / $site_width) * $site_width}]
foreach pattern {u_core_reset.u_stage1 u_core_reset.u_stage2 table_ready_client$*} {
  set inst "NULL"
  foreach candidate [$block getInsts] {
    if {[string match $pattern [$candidate getName]]} {
      set inst $candidate
      break
    }
  }
  stop_on [expr {$inst eq "NULL"}] "no instance $pattern"
  set name [$inst getName]
  set width [[$inst getMaster] getWidth]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} continue
      set box [$other getBBox]
      if {[$box xMin] < $next_x + $width + $site_width && [$box xMax] + $site_width > $next_x &&
          [$box yMin] <= $row_y0 && [$box yMax] > $row_y0} {
        set next_x [expr {$row_x0 + (([$box xMax] - $row_x0 + 2 * $site_width - 1) / $site_width) * $site_width}]
        set clear 0
      }
    }
  }
  $inst setOrient [$reset_row getOrient]
  $inst setLocation $next_x $row_y0
  $inst setPlacementStatus FIRM
  puts [format "reset site: %s at %.3f %.3f" $name [ord::dbu_to_microns $next_x] [ord::dbu_to_microns $row_y0]]
  set next_x [expr {$next_x + $width + 2 * $site_width}]
}

# ----------------------------------------------------------------------------
# Error event stage
# ----------------------------------------------------------------------------

# The error events' second register stage is fixed halfway between the east
# bank and the register block, since the placer left it beside its first
# stage under the banks and the path to the register file kept its 480 um.
# The registers fill rows eastward from the site, a few microns each, in the
# order of flow/lmt_tile/error_stage.tcl. The script used to sort the
# instance handles, whose text is a memory address, so that each run filled
# the rows in another order (tenth pass: three runs on the same inputs, three
# floorplans); the order is now the one of the tile that every later pass was
# closed on, written out from its floorplan by flow/lmt_tile/error_stage_order.tcl.
source flow/lmt_tile/error_stage.tcl
lassign $error_stage_site stage_x stage_y
set stage_rows {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds xMin] > [ord::microns_to_dbu $stage_x] || [$bounds xMax] < [ord::microns_to_dbu $stage_x]} continue
  if {[ord::dbu_to_microns [$bounds yMin]] < $stage_y} continue
  lappend stage_rows [list [$bounds yMin] $row]
}
set stage_rows [lmap entry [lsort -integer -index 0 $stage_rows] {lindex $entry 1}]
set stage_names [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^err_.*_mid} [$inst getName]] ? [$inst getName] : [continue]}}]]
stop_on [expr {[llength $stage_names] == 0}] "no error stage registers err_*_mid"
stop_on [expr {$stage_names ne [lsort $error_stage_order]}] \
  "the netlist's err_*_mid registers are not those of flow/lmt_tile/error_stage.tcl"
set stage_insts [lmap name $error_stage_order {$block findInst $name}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend taken [$inst getBBox]
  }
}
proc site_taken {boxes x y width} {
  foreach box $boxes {
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return [$box xMax]
    }
  }
  return ""
}
set row_index 0
set row_start [expr {[ord::microns_to_dbu $stage_x] / $site_width * $site_width}]
set next_x    $row_start
foreach inst $stage_insts {
  set width [[$inst getMaster] getWidth]
  while 1 {
    if {$next_x + $width > $row_start + [ord::microns_to_dbu $error_stage_width]} {
      incr row_index
      set next_x $row_start
    }
    set row_y [[[lindex $stage_rows $row_index] getBBox] yMin]
    set blocked [site_taken $taken $next_x $row_y $width]
    if {$blocked eq ""} break
    set next_x [expr {$row_start + (($blocked - $row_start + $site_width - 1) / $site_width) * $site_width}]
  }
  set row [lindex $stage_rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation $next_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set next_x [expr {$next_x + $width + $site_width}]
}
puts [format "error stage: %d registers in %d rows from %.1f %.1f" [llength $stage_insts] [expr {$row_index + 1}] \
  $stage_x $stage_y]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The band has the partitions' M1, M2, M5 and M6 grid. M7 straps run north to
# south over everything and take up the partitions' M6 grid pins, and the M8
# and M9 straps carry the supply. The cut pitches keep the stacked vias to the
# spacing of the kit's rules.
# The M5 straps stand on the client's strap grid (its origin plus 2.7 um),
# because the lookup pins under the strip sit where the client's straps
# leave room, and straps at 2.7 um shorted 110 of them. The first strap is
# clear of the M4 pins on the west edge.
# M7 and M8 straps stand at half the pitch of the partitions' grids, because
# the partitions' current enters their M6 pins through M7 only: at 10.8 and
# 21.6 um the drop reached 2.5% at the client strip, at 5.4 and 10.8 um it
# was 0.85% on the same floorplan. Signals use under 1% of M7 here.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
set m5_offset [expr {fmod([lindex $client_origin 0] + 2.7, 5.4)}]
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 4.0
add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The grid stops half as far from the partitions as the rows do, so that
# the straps reach past the rails of the rows next to them. At the full halo
# the top row under the banks kept its VSS rail without a via for 116 um.
set grid_halo [expr {$block_halo / 2}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lmt_bank lmt_client} \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each lookup pin stands on the south edge right under the client pin that it
# feeds, and its port buffer goes in the rows between them.
foreach port [ports_matching lk_*] {
  set iterm [$client findITerm $port]
  set box   [$iterm getBBox]
  set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] \
    -pin_size [list $width 0.4] -force_to_die_boundary
}

# The update, register, clock, reset and scan pins are on the west edge of
# the band, where their nets can be buffered on the way east: update and
# register ports in its lower part, by the update unit and the register
# block, and clocks, resets and scan above them.
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster lmt_bank] getHeight]]
set band_bottom [expr {[ord::dbu_to_microns [$client_box yMax]] + 1.0}]
set band_top    [expr {$core_top - $bank_height - 1.0}]
set band_split  [expr {$band_bottom + 0.7 * ($band_top - $band_bottom)}]
place_pin_row [ports_matching {upd_* csr_*}] left $band_bottom $band_split $pin_layer_horizontal
place_pin_row [ports_matching {clk rst_n reg_clk reg_rst_n scan_*}] left \
  [expr {$band_split + 1.0}] $band_top $pin_layer_horizontal

# ============================================================================
# tile_eco.tcl : routed base tile onto the final partitions' views
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl

# ECO_STOP=abstracts ends after the abstracts are compared, and
# ECO_STOP=global_route writes the repaired, globally routed database and
# ends there.
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : "detailed_route"}]
stop_on [expr {$stop ni {abstracts global_route detailed_route}}] \
  "ECO_STOP is $stop, not abstracts, global_route or detailed_route"

# read_db replaces the LEF that read_views reads, so the tile keeps the
# abstracts that it was routed with. The partitions' Liberty stays, and is
# the final revision's.
read_views {SS FF}
read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------

# The routed tile stays valid only if each final abstract has the outline,
# pins and obstructions of the one in the database.
proc master_shapes {master} {
  set shapes [list "size [$master getWidth] [$master getHeight]"]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "pin [$mterm getName] [$mterm getIoType] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
    lappend shapes "obstruction $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $shapes]
}

set abstracts [odb::dbDatabase_create]
odb::read_lef $abstracts $tech_lef
foreach partition $hardened_blocks {
  set lef     [block_view $partition lef]
  set final   [[odb::read_lef $abstracts $lef] findMaster $partition]
  set routed  [[ord::get_db] findMaster $partition]
  set shapes  [master_shapes $routed]
  set others  [master_shapes $final]
  set differ  0
  foreach {list other} [list $shapes $others $others $shapes] {
    foreach shape $list {
      if {[lsearch -exact -sorted $other $shape] < 0} {
        incr differ
      }
    }
  }
  puts [format "abstract: %s, %d shapes in the routed tile, %d in %s, %d differ" \
    $partition [llength $shapes] [llength $others] $lef $differ]
  stop_on [expr {$differ > 0}] "the abstract $lef is not the one that the tile was routed with"
}
if {$stop eq "abstracts"} {
  exit
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimates
define_process_corner -ext_model_index 0 X

proc load_extraction {name} {
  global kit_dir build_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

load_extraction 5_eco_before
report_stage 5_eco_before

# The tree was balanced against the base partitions' insertion delay. A
# final partition that clocks its registers earlier or later shows here, and
# the repair below covers the difference.
set register_mean [mean_clock_arrival clk SS]
foreach inst [$block getInsts] {
  set partition [[$inst getMaster] getName]
  if {$partition ni $hardened_blocks} continue
  set handle  [open [file rootname [block_view $partition lef]].latency]
  set latency [string trim [read $handle]]
  close $handle
  set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $latency}]
  puts [format "partition clock: %s pin plus latency %.1f ps, %+.1f ps from the registers' mean %.1f ps" \
    [$inst getName] $arrival [expr {$arrival - $register_mean}] $register_mean]
}

# ----------------------------------------------------------------------------
# Keeping the routed wires
# ----------------------------------------------------------------------------

# The detailed router routes every net again (see below), and on the fifth
# pass's tile that alone cost the change order 12 ps of setup and 13 ps of
# hold (-32.7 / -4.7 ps before, -44.3 / -17.8 ps after). The final views
# moved the sixth and seventh passes' routed tiles by less than 0.1 ps. Where
# the final views leave no hold miss beyond the keep bar and setup within
# the swap stage's reach, the change order keeps the routed tile as it is,
# and the swap stage and the final stage take it from there. Slew,
# capacitance and fanout violations are counted but decide nothing: those of
# the routed base come from its own round's new routes, which a second round
# here would draw again.
set keep_setup_ps -30.0
set keep_hold_ps  -5.0
set setup_wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns   [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
set keep [expr {$setup_wns >= $keep_setup_ps && $hold_wns >= $keep_hold_ps}]
puts [format "change order: setup %.1f ps (bar %.1f), hold %.1f ps (bar %.1f), %d electrical violations: %s" \
  $setup_wns $keep_setup_ps $hold_wns $keep_hold_ps $electrical \
  [expr {$keep ? "the routed wires are kept" : "repair and route again"}]]
# The routed database is copied as it was read: the extraction drops the
# detailed router's patches from the session's wires (a database written
# after it lost one M2 wire that the GDS then lacked).
if {$keep && $stop eq "detailed_route"} {
  file copy -force $build_dir/5_eco_before.spef $build_dir/5_eco.spef
  file copy -force $::env(ECO_START) $build_dir/5_eco.odb
  report_stage 5_eco
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}

proc unchanged {places inst} {
  set name [$inst getName]
  expr {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]}
}

remove_fillers
set before [cell_places]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

# Nets that the repair touches are timed on their placement, not on
# wire-load models, and the others stay extracted. The estimate follows the
# fillers' removal, as in the base's round: made before it, the first
# repair command stopped with EST-0104.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}

# Buffers of the base are kept, so that every cell of the routed tile stays.
# Hold and setup aim past zero by the level's change-order margins, since
# the new routes differ from the extraction; slew is mended again after the
# timing repair, whose hold buffers load the nets.
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $cap_margin_pct

# Cells that the repair left alone are locked, so that only new and resized
# cells move in the legalization.
foreach inst $placed {
  if {[unchanged $before $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set changed 0
foreach inst [$block getInsts] {
  if {![unchanged $before $inst]} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# The detailed router of this release reads no wires of a routed database,
# so every signal net is routed again from a new global route, as in the
# route stage and the tile's own change-order rounds.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unwired
}
puts "change order: $changed cells new, moved or resized, $removed removed, $unwired nets routed again"

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $build_dir/5_eco_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage 5_eco_groute

if {$stop eq "global_route"} {
  write_db $build_dir/5_eco_groute.odb
  exit
}

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

set fill_masters {}
foreach flavour {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build_dir/5_eco_repair.odb
detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "routing violations after the change order: [detailed_route_num_drvs]"

# Written ahead of the extraction, which drops the detailed router's patches.
write_db $build_dir/5_eco.odb
load_extraction 5_eco
report_stage 5_eco

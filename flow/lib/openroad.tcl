# ============================================================================
# openroad.tcl : common OpenROAD session setup for every stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir build/$level

source flow/lib/kit.tcl
source flow/$level/setup.tcl

set_thread_count 8
suppress_message STA 1212
suppress_message PPL 70

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Kit Liberty goes first, so that the SDC is read in its ps and fF units.
# With more than one corner, each gets its own Liberty, and the SRAM's one
# typical view serves them all. A hardened block's view of a corner is
# build/BLOCK/BLOCK_CORNER.lib once the block is routed, and its placed
# estimate build/BLOCK/BLOCK.lib before.
proc read_views {{corners SS}} {
  global tech_lef cell_lefs sram_lef sram_lib vt_list hardened_blocks
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach block $hardened_blocks {
    read_lef [block_view $block lef]
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [kit_libs $corner $vt_list] {
      read_liberty {*}$corner_args $lib
    }
    read_liberty {*}$corner_args $sram_lib
    foreach block $hardened_blocks {
      read_liberty {*}$corner_args [block_view $block lib $corner]
    }
  }
}

# The routed views of a block, or with block_views set to placed, the trial
# views of its placed database.
proc block_view {block kind {corner SS}} {
  global block_views
  if {[info exists block_views] && $block_views eq "placed"} {
    return [expr {$kind eq "lef" ? "build/$block/$block.lef" : "build/$block/$block.lib"}]
  }
  return [expr {$kind eq "lef" ? "build/$block/views/$block.lef" : "build/$block/views/${block}_$corner.lib"}]
}

# ----------------------------------------------------------------------------
# Parasitic estimates and cell use
# ----------------------------------------------------------------------------

proc set_estimates {} {
  global kit_dir dont_use_cells min_routing_layer max_routing_layer
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock  M4-$max_routing_layer
  set_dont_use $dont_use_cells
}

# ----------------------------------------------------------------------------
# Stage end
# ----------------------------------------------------------------------------

proc stop_on {condition message} {
  if {$condition} {
    puts "Error: $message"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports whose names match the patterns, in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly over one stretch of an edge, on the layer's tracks.
# Tracks under the layer's supply straps (start, pitch and width in um) are
# skipped.
proc place_pin_row {ports edge from to layer {straps {}}} {
  set block      [ord::get_db_block]
  set die        [$block getDieArea]
  set grid       [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical   [expr {$edge in {bottom top}}]
  set tracks     [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set free       {}
  foreach track $tracks {
    set position [ord::dbu_to_microns $track]
    if {$position < $from || $position > $to} continue
    set blocked 0
    foreach {start pitch width} $straps {
      set phase [expr {fmod($position - $start + 10 * $pitch, $pitch)}]
      if {$phase > -0.08 && $phase < $width + 0.08 || $phase > $pitch - 0.08} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend free $position
    }
  }
  set count [llength $ports]
  if {$count > [llength $free]} {
    error "place_pin_row: [llength $free] tracks for $count pins on $edge $from-$to"
  }
  set step [expr {double([llength $free]) / $count}]
  switch $edge {
    bottom { set fixed [ord::dbu_to_microns [$die yMin]] }
    top    { set fixed [ord::dbu_to_microns [$die yMax]] }
    left   { set fixed [ord::dbu_to_microns [$die xMin]] }
    right  { set fixed [ord::dbu_to_microns [$die xMax]] }
  }
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set location [expr {$vertical ? [list $position $fixed] : [list $fixed $position]}]
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
      -pin_size [expr {$vertical ? [list $width 0.4] : [list 0.4 $width]}] -force_to_die_boundary
  }
}

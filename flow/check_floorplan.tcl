# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/lib/openroad.tcl
source flow/scan/trace.tcl

read_views
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set faults  {}
set results {}

proc fault {message} {
  lappend ::faults $message
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc level_of {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]
if {[info exists utilization_target]} {
  lappend results [format "utilization   %.3f, target %.2f" $utilization $utilization_target]
  if {$utilization > $utilization_target} {
    fault [format "utilization %.3f is over the target %.2f" $utilization $utilization_target]
  }
} else {
  lappend results [format "utilization   %.3f, no target at this level" $utilization]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

if {[info exists keepout]} {
  lassign [lmap value $keepout {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    incr covered [covers [$blockage getBBox] $x0 $y0 $x1 $y1]
  }
  if {!$covered} {
    fault "no placement blockage covers the keep-out"
  }
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer} {
        incr covered [covers $box $x0 $y0 $x1 $y1]
      }
    }
    if {!$covered} {
      fault "no $layer routing blockage covers the keep-out"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fault "[$inst getName] lies in the keep-out"
    }
  }
  lappend results "keep-out      $keepout clear"
}

# ----------------------------------------------------------------------------
# Pins: edges, client slices and layers
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set handle   [open signoff/$level.limits.toml]
set limits   [read $handle]
close $handle
regexp {top_layer\s*=\s*"(\w+)"}        $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
if {$max_routing_layer ne $top_layer} {
  fault "the flow routes up to $max_routing_layer, the specification allows $top_layer"
}

set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^([^\[]+)} [$bterm getName] -> base]} {
    dict incr widths $base
  }
}

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "port $name has no pin"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]

  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $top_supply_layer} {
      fault "supply pin $name is on $layer, not $top_supply_layer"
    }
    continue
  }
  incr pins
  if {[level_of $layer] > [level_of $top_layer]} {
    fault "port $name is on $layer, above $top_layer"
  }

  set want ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set edge [pin_edge $shape]
  if {$want eq ""} {
    fault "port $name has no planned edge"
  } elseif {$edge ne $want} {
    fault "port $name is on the $edge edge, not the $want edge"
  }

  regexp {^([^\[]+)(?:\[(\d+)\])?} $name -> base bit
  foreach pattern $slice_ports {
    if {![string match $pattern $name]} continue
    set per_client [expr {[dict get $widths $base] / 8}]
    set client     [expr {($bit eq "" ? 0 : $bit) / $per_client}]
    set x          [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set from       [expr {$slice_origin + $client * $slice_width}]
    if {$x < $from || $x > $from + $slice_width} {
      fault [format "port %s of client %d is at x %.2f, outside %.2f to %.2f" \
        $name $client $x $from [expr {$from + $slice_width}]]
    }
  }
}
lappend results "pins          $pins on planned edges, layers up to $top_layer"

# supply wires stay at or under the supply layer
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of $top_supply_layer]} {
        fault "[$net getName] has a strap on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros: orientation and pin side
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set want ""
  foreach {pattern orient} $macro_orients {
    if {[regexp $pattern $name]} {
      set want $orient
      break
    }
  }
  if {$want eq ""} {
    fault "macro $name has no planned orientation"
  } elseif {[$inst getOrient] ne $want} {
    fault "macro $name is [$inst getOrient], not $want"
  }

  # An SRAM's signal pins face a free column, never the core edge or the
  # back of another macro.
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box  [$inst getBBox]
  set pin  [[$inst findITerm clk] getBBox]
  set east [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]}]
  set side [expr {$east ? [$box xMax] : [$box xMin]}]
  set gap  [ord::microns_to_dbu 5.0]
  if {($east && [$box xMax] + $gap > [$core xMax]) || (!$east && [$box xMin] - $gap < [$core xMin])} {
    fault "macro $name has its pins on the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set reach [expr {$east ? [$other_box xMin] - $side : $side - [$other_box xMax]}]
    if {$reach >= 0 && $reach < $gap && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fault "macro $name has its pins against [$other getName]"
    }
  }
}
lappend results "macros        [llength $macros] in planned orientations"

# ----------------------------------------------------------------------------
# Scan: flip-flop share and chains
# ----------------------------------------------------------------------------

set scan_flops  0
set plain_flops 0
set excluded    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFASRHQN* $master]} {
    incr excluded
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fault "$plain_flops flip-flops are not scan flip-flops"
}

set stitched {}
foreach chain $scan_chains {
  lassign $chain clock bit
  set net    [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set last   ""
  while {1} {
    lassign [scan_loads $net] inputs ports
    if {[llength $inputs] == 0} break
    if {[llength $inputs] > 1} {
      fault "chain $bit forks at [[lindex $inputs 0] getName]"
      break
    }
    set last [lindex $inputs 0]
    if {[dict exists $stitched [$last getName]]} {
      fault "chain $bit loops at [$last getName]"
      break
    }
    dict set stitched [$last getName] $bit
    set flop_clock [clock_source [$last findITerm CLK]]
    if {$flop_clock ne $clock} {
      fault "chain $bit on $clock holds [$last getName] on $flop_clock"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {"scan_out\[$bit\]" ni $ports} {
    fault "chain $bit does not reach scan_out\[$bit\]"
  }
  if {$last ne "" && [regexp {\.stage1(\$|$)} [$last getName]]} {
    fault "chain $bit ends on the synchronizer stage [$last getName]"
  }
  lappend results "chain         $bit on $clock, $length scan flip-flops"
}
if {[dict size $stitched] != $scan_flops} {
  fault "[expr {$scan_flops - [dict size $stitched]}] scan flip-flops are on no chain"
}
lappend results "scan share    $scan_flops scan, $plain_flops plain, $excluded reset synchronizer stages"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $results {
  puts "check_floorplan: $line"
}
foreach message $faults {
  puts "check_floorplan: FAIL $message"
}
if {[llength $faults] > 0} {
  puts "check_floorplan: $level FAILED with [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $level passed"

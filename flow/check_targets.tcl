# ============================================================================
# check_targets.tcl : routed level against its layout targets
# ============================================================================

source flow/lib/openroad.tcl

set database   [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/final.spef"}]
set revision   [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set faults     {}
set results    {}

proc fault {check message} {
  lappend ::faults "$check: $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box xa ya xb yb
  expr {$xa < $x1 && $xb > $x0 && $ya < $y1 && $yb > $y0}
}

proc corners_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# {layer corners ...} of the shapes of a via placed at x y
proc via_pieces {via x y} {
  set pieces {}
  foreach box [$via getBoxes] {
    lappend pieces [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $pieces
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The bank outline is sized for the final netlist at 54%. The base netlist
# has about 20,000 of the final 22,000 bank cells, so on the same outline the
# base revision is held to 54% x 20 / 22 = 49% and reported against 54%.
set base_utilization_bars {lmt_bank 0.49}
set slvt_share_max        0.25
set channel_max_um        12.0

if {$revision ni {base final}} {
  puts "TARGETS FAIL: revision: REVISION is $revision, not base or final"
  exit 1
}
if {![file exists $database]} {
  puts "TARGETS FAIL: database: there is no $database"
  exit 1
}

read_views {SS FF}
read_db $database
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
lappend results "database      $database, $revision revision"

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out of both figures. The kit's LEF makes
# fill and decap CORE_SPACER.
set cell_area  0.0
set macro_area 0.0
set cells      0
array set by_vt {R 0 L 0 SL 0}
set unknown_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [string match ENDCAP* [$master getType]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  } else {
    lappend unknown_vt [$master getName]
  }
}

set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
  fault utilization "no standard cells or no free core area to measure"
} else {
  set utilization [expr {$cell_area / $free_area}]
  set figure [format "utilization   %.1f%%, %.1f um2 of cells (no taps, fill or decap) over %.1f um2" \
    [expr {100 * $utilization}] $cell_area $free_area]
  set figure "$figure of core less macros"
  if {![info exists utilization_target]} {
    lappend results "$figure, no target at this level"
  } else {
    set bar $utilization_target
    if {$revision eq "base" && [dict exists $base_utilization_bars $level]} {
      set bar [dict get $base_utilization_bars $level]
    }
    set figure [format "%s, target %.0f%%" $figure [expr {100 * $utilization_target}]]
    if {$bar != $utilization_target} {
      set figure [format "%s with the final netlist, bar %.0f%% for the %s revision" \
        $figure [expr {100 * $bar}] $revision]
    }
    lappend results $figure
    if {$utilization < $bar} {
      fault utilization [format "%.1f%% is under the bar of %.0f%%" [expr {100 * $utilization}] [expr {100 * $bar}]]
    }
  }
}

if {[llength $unknown_vt] > 0} {
  fault slvt "no threshold voltage in the names [lsort -unique $unknown_vt]"
}
if {$cells > 0} {
  set share [expr {double($by_vt(SL)) / $cells}]
  lappend results [format "slvt share    %.1f%%, %d of %d cells (RVT %d, LVT %d), at most %.0f%%" \
    [expr {100 * $share}] $by_vt(SL) $cells $by_vt(R) $by_vt(L) [expr {100 * $slvt_share_max}]]
  if {$share > $slvt_share_max} {
    fault slvt [format "%.1f%% of the cells are SLVT, over %.0f%%" \
      [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
  }
} else {
  fault slvt "no standard cells to count"
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

set banks  {}
set client ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lmt_bank   { lappend banks [list [[$inst getBBox] xMin] $inst] }
    lmt_client { set client $inst }
  }
}

if {$level eq "lmt_tile"} {
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
  if {[llength $banks] < 2 || $client eq ""} {
    fault channels "[llength $banks] bank partitions and [expr {$client eq "" ? 0 : 1}] client strip found"
  } else {
    set first [lindex $banks 0]
    set last  [lindex $banks end]
    lappend results [format "edge gap      west %.2f um, east %.2f um" \
      [um [expr {[[$first getBBox] xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [[$last getBBox] xMax]}]]]

    for {set index 1} {$index < [llength $banks]} {incr index} {
      set west [lindex $banks [expr {$index - 1}]]
      set east [lindex $banks $index]
      set gap  [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend results [format "channel       %s to %s %.2f um, at most %.0f um" \
        [$west getName] [$east getName] $gap $channel_max_um]
      if {$gap > $channel_max_um} {
        fault channels [format "%s to %s is %.2f um wide, over %.0f um" \
          [$west getName] [$east getName] $gap $channel_max_um]
      }
    }

    foreach bank $banks {
      set box [$bank getBBox]
      lappend results [format "bank gaps     %s %.2f um to the north edge, %.2f um to the client strip" \
        [$bank getName] [um [expr {[$die yMax] - [$box yMax]}]] [um [expr {[$box yMin] - [[$client getBBox] yMax]}]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# Every net counts here, supplies and clocks too, on every layer that the
# keep-out closes. A via counts by its metal enclosures.
if {[info exists keepout]} {
  lassign [lmap value $keepout {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set layers "[lindex $keepout_layers 0] to [lindex $keepout_layers end]"

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [corners_of [$inst getBBox]] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside] > 0} {
    fault keepout-cells "instances in it: [llength $inside], [join [lrange $inside 0 4] {, }]"
  }

  # routed wires
  set signal_hits {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set pieces [via_pieces $via {*}[$box getViaXY]]
        } else {
          set pieces [list [[$box getTechLayer] getName] [corners_of $box]]
        }
        foreach {layer corners} $pieces {
          if {$layer in $keepout_layers && [overlaps $corners $x0 $y0 $x1 $y1]} {
            dict lappend signal_hits [$net getName] $layer
          }
        }
      }
    }
  }

  # special wires: straps, rails and their vias
  set supply_hits {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set pieces [via_pieces $via {*}[$box getViaXY]]
        } else {
          set pieces [list [[$box getTechLayer] getName] [corners_of $box]]
        }
        foreach {layer corners} $pieces {
          if {$layer in $keepout_layers && [overlaps $corners $x0 $y0 $x1 $y1]} {
            dict lappend supply_hits [$net getName] $layer
          }
        }
      }
    }
  }

  foreach {check kind hits} [list keepout-wires routed $signal_hits keepout-supply special $supply_hits] {
    if {[dict size $hits] == 0} continue
    set shown {}
    foreach net [lrange [dict keys $hits] 0 4] {
      lappend shown "$net ([lsort -unique [dict get $hits $net]])"
    }
    fault $check "nets with $kind shapes on $layers in it: [dict size $hits], [join $shown {, }]"
  }
  lappend results [format "keep-out      %s um, %d instances, %d nets with routed and %d with special shapes on %s" \
    $keepout [llength $inside] [dict size $signal_hits] [dict size $supply_hits] $layers]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# The tile's sides are the specification's. A partition's are its setup's.
if {$level eq "lmt_tile"} {
  set pin_plan {lk_* bottom upd_* left csr_* left clk left rst_n left reg_clk left reg_rst_n left scan_* left}
} else {
  set pin_plan $pin_sides
}

set widths {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict incr widths $base
}

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    fault pins "port $name has no pin shape"
    continue
  }
  incr pins
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]

  set want ""
  foreach {pattern side} $pin_plan {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set edge [pin_edge $shape]
  if {$want eq ""} {
    fault pins "port $name has no planned side"
  } elseif {$edge ne $want} {
    fault pins "port $name is on the $edge edge, not the $want edge"
  }

  # Each client's lookup pins stay within its eighth of the client strip.
  if {$level ne "lmt_tile" || ![string match lk_* $name]} continue
  if {$client eq ""} {
    fault pins "no client strip to hold $name against"
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?} $name -> base bit
  set per_client [expr {[dict get $widths $base] / 8}]
  set number     [expr {($bit eq "" ? 0 : $bit) / max($per_client, 1)}]
  set strip      [$client getBBox]
  set eighth     [expr {[um [$strip getDX]] / 8}]
  set from       [expr {[um [$strip xMin]] + $number * $eighth}]
  set x          [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  if {$x < $from || $x > $from + $eighth} {
    fault pins [format "port %s of client %d is at x %.2f um, outside %.2f to %.2f um" \
      $name $number $x $from [expr {$from + $eighth}]]
  }
}
lappend results "pins          $pins signal pins against their planned sides"

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[file exists $parasitics]} {
  read_spef $parasitics
  set source "parasitics $parasitics"
} else {
  fault clocks "there is no $parasitics"
  set_estimates
  estimate_parasitics -placement
  set source "placement estimates"
}

# {scene {arrival ...}} of the rising clock edge at the pins, in ps. Each
# pin's arrival is the midpoint of its early and late arrival, which takes
# the OCV derates out.
proc clock_arrivals {pins clock} {
  set name   [get_name $clock]
  set edge   [$clock time rise]
  set found  {}
  set missed 0
  set ideal  0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> scene tag_clock mode]} continue
        if {$tag_clock ne $name} continue
        if {$mode eq "ideal"} {
          incr ideal
        }
        dict lappend times $scene [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
      }
      $paths finish
    }
    if {[dict size $times] == 0} {
      incr missed
    }
    dict for {scene values} $times {
      dict lappend found $scene [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
  }
  if {$missed > 0} {
    fault clocks "clock pins of $name with no arrival: $missed"
  }
  if {$ideal > 0} {
    fault clocks "arrivals of $name that are ideal: $ideal"
  }
  return $found
}

proc report_arrivals {name kind arrivals count} {
  foreach scene {SS FF} {
    if {![dict exists $arrivals $scene] || [llength [dict get $arrivals $scene]] != $count} {
      fault clocks "$name has no arrival at $scene for every one of its $count $kind"
      continue
    }
    set values [dict get $arrivals $scene]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    lappend ::results [format "clock         %-8s %s %6d %-10s min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" \
      $name $scene $count $kind $low $mean $high [expr {$high - $low}]]
  }
}

# The slack query runs the arrival search that the path iterators read.
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name      [get_name $clock]
  set registers {}
  set macros    {}
  set on_port   0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      fault clocks "[get_full_name $pin] is not connected"
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      incr on_port
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }

  if {[llength $registers] == 0} {
    fault clocks "$name reaches no register"
    continue
  }
  if {$on_port > 0} {
    fault clocks "$name has no tree since $on_port of its clock pins are on the clock port net"
  }
  report_arrivals $name registers [clock_arrivals $registers $clock] [llength $registers]
  if {[llength $macros] > 0} {
    report_arrivals $name macros [clock_arrivals $macros $clock] [llength $macros]
  }
}
lappend results "clock source  $source, propagated clocks, SS and FF"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $results {
  puts "check_targets: $line"
}
foreach message $faults {
  puts "TARGETS FAIL: $message"
}
if {[llength $faults] > 0} {
  puts "check_targets: $level failed with [llength $faults] faults"
  exit 1
}
puts "TARGETS PASS: $level"

# ============================================================================
# swap.tcl : threshold-voltage swaps on the routed database
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_views {SS FF}
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]

# A level without swap settings passes its database on unchanged.
if {![info exists swap_setup_margin_ps]} {
  write_db $build_dir/5_swap.odb
  exit
}

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimates
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_eco.spef
}
report_stage 5_swap_before

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# Every flavour of a cell has the same outline and pins, so a swap keeps the
# routing. The flops are swapped here only, since the scan flops are barred
# from the repair commands.
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc flavoured {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour
}

proc next_flavour {master direction} {
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set index [lsearch $order [flavour_of $master]]
  if {$index < 0 || $index == 2} {
    return ""
  }
  set name [flavoured $master [lindex $order [expr {$index + 1}]]]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

proc output_pins {name} {
  get_pins -of_objects [get_cells $name] -filter "direction == output"
}

proc worst_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Standard cells, fill and taps left out, and how many of them are SLVT
proc cell_counts {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} ||
        [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[flavour_of [$master getName]] eq "SL"} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Standard cells on a path's data part, from its start to its end. Clock
# buffers stay, since they move every path of their registers. A swap frees
# the paths that the search found, so their cells are listed first.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    # A port gives the cells on its net, or none.
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} continue
    set name [get_full_name $cell]
    if {$name in $cells || [flavour_of [get_property $cell ref_name]] eq ""} continue
    set clock 0
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $name
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# A driver whose loads see an edge close to the limit is made faster, where
# its paths keep their hold margin. Long wires behind a strong driver need a
# buffer instead, which only a change-order round can place.
set report $build_dir/5_swap_slew.rpt
tee -file $report -quiet {report_check_types -max_slew -violators}
set drivers {}
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin_name limit slew]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $handle
set sped 0
foreach name [dict keys $drivers] {
  set master [get_property [get_cells $name] ref_name]
  set new    [flavoured $master SL]
  if {[flavour_of $master] in {"" SL} || [[ord::get_db] findMaster $new] eq "NULL"} continue
  set pins [output_pins $name]
  set floor [expr {min([worst_slack $pins slack_min], $swap_hold_margin_ps)}]
  replace_cell $name $new
  if {[worst_slack $pins slack_min] < $floor} {
    replace_cell $name $master
    continue
  }
  incr sped
}
puts "swap slew: [dict size $drivers] drivers of pins over the limit, $sped made faster"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Along each path under the margin, cells are moved one flavour faster from
# the start, as long as the endpoint gains and no path through the cell falls
# under the hold floor that it had, or swap_hold_margin_ps.
lassign [cell_counts] cells slvt
set slvt_limit [expr {int($swap_slvt_share * $cells)}]
set faster     0
set reverted   0
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $swap_setup_margin_ps]
  if {[llength $ends] == 0} break
  set paths {}
  foreach path_end $ends {
    lappend paths [get_full_name [[$path_end path] pin]] [path_cells $path_end]
  }
  foreach {endpoint_name names} $paths {
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $names {
      set slack [get_property $endpoint slack_max]
      if {$slack >= $swap_setup_margin_ps} break
      set master [get_property [get_cells $name] ref_name]
      set new    [next_flavour $master faster]
      if {$new eq "" || ([flavour_of $new] eq "SL" && $slvt >= $slvt_limit)} continue
      set pins [output_pins $name]
      set floor [expr {min([worst_slack $pins slack_min], $swap_hold_margin_ps)}]
      replace_cell $name $new
      if {[worst_slack $pins slack_min] < $floor || [get_property $endpoint slack_max] <= $slack} {
        replace_cell $name $master
        incr reverted
        continue
      }
      incr faster
      if {[flavour_of $new] eq "SL"} {
        incr slvt
      }
    }
  }
  puts [format "swap setup pass %d: %d endpoints under %.0f ps, %d cells faster, %d tried back" \
    $pass [llength $ends] $swap_setup_margin_ps $faster $reverted]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Along each path under the hold margin, cells are moved one flavour slower,
# as long as the endpoint gains and no path through the cell falls under the
# setup margin.
set slower   0
set reverted 0
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $swap_hold_margin_ps]
  if {[llength $ends] == 0} break
  set paths {}
  foreach path_end $ends {
    lappend paths [get_full_name [[$path_end path] pin]] [path_cells $path_end]
  }
  foreach {endpoint_name names} $paths {
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $names {
      set slack [get_property $endpoint slack_min]
      if {$slack >= $swap_hold_margin_ps} break
      set master [get_property [get_cells $name] ref_name]
      set new    [next_flavour $master slower]
      if {$new eq ""} continue
      set pins [output_pins $name]
      set floor [expr {min([worst_slack $pins slack_max], $swap_setup_margin_ps)}]
      replace_cell $name $new
      if {[worst_slack $pins slack_max] < $floor || [get_property $endpoint slack_min] <= $slack} {
        replace_cell $name $master
        incr reverted
        continue
      }
      incr slower
      if {[flavour_of $master] eq "SL"} {
        incr slvt -1
      }
    }
  }
  puts [format "swap hold pass %d: %d endpoints under %.0f ps, %d cells slower, %d tried back" \
    $pass [llength $ends] $swap_hold_margin_ps $slower $reverted]
}

# The session's worst slack is not updated through the swaps (it read
# -1,506 ps where its own path reports and a new session read +10.9 ps), so
# the final stage reports the result.
write_db $build_dir/5_swap.odb

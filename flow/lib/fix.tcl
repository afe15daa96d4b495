# ============================================================================
# fix.tcl : last slew and port-register clock fixes on the routed database
# ============================================================================

# The tile's repair round routes the whole level again, and each round moved
# its timing by tens of picoseconds and left a few long nets over the slew
# limit (seventh pass: 10 pins on three nets, and one port register 0.017 ps
# past the port-register skew limit). This stage mends only those, on the
# swap stage's database and the round's extracted wires:
#   - a net with a pin over the level's slew bar gets a buffer halfway
#     between its driver and the pins over the bar, which it then drives;
#   - a port register that the round's register skew put more than the
#     level's bar after the mean clock arrival gets the delay buffers of its
#     chain in a faster threshold-voltage flavour (same footprint, no new
#     wire), and one still past the bar then has its clock pin moved up the
#     chain, where its input keeps the level's setup margin.
# The new and changed nets are routed by flow/lib/fix_route.py with every
# other wire held as it is, and flow/lib/fix_check.tcl reads the result back,
# writes 5_fix.odb and reports it on its own extraction.
# A level without fixes, or with nothing over its bars, passes the swap
# stage's database on unchanged.

source flow/lib/openroad.tcl
source flow/lib/report.tcl

set nets_file $build_dir/5_fix.nets
set log_file  $build_dir/5_fix_edit.rpt

read_views {SS FF}
read_db $build_dir/5_swap.odb
set block [ord::get_db_block]

proc pass_on {reason} {
  global build_dir nets_file
  puts "fix: $reason; the swap stage's database is passed on"
  file delete -force $build_dir/5_fix_edit.odb $build_dir/5_fix_edit.def
  foreach name [list $nets_file $build_dir/5_fix.cells] {
    set handle [open $name w]
    close $handle
  }
  file copy -force $build_dir/5_swap.odb $build_dir/5_fix.odb
  exit
}

if {![file exists flow/$level/fix.tcl]} {
  pass_on "the level has no fix stage"
}
source flow/$level/fix.tcl

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_estimates
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_eco.spef
}

set report [open $log_file w]
proc note {text} {
  puts $text
  puts $::report $text
}

# ----------------------------------------------------------------------------
# Slew: pins over the bar, grouped by net
# ----------------------------------------------------------------------------

proc pin_center {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "fix: no instance pin for [get_full_name $pin]"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slew_limit [expr {$fix_slew_limit_ps * (1.0 - $fix_slew_bar_pct / 100.0)}]
set_max_transition $slew_limit [current_design]
tee -variable text -quiet {report_check_types -max_slew -violators -digits 2}
set over {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      note "fix: $name is over the slew bar ($slew ps) and is not a cell pin: left as it is"
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend over $net [list $name $slew]
  } elseif {[regexp {VIOLATED} $line]} {
    error "fix: unparsed slew report line: $line"
  }
}
note "fix: [dict size $over] nets with pins over [format %.1f $slew_limit] ps (the limit $fix_slew_limit_ps ps less $fix_slew_bar_pct%) at SS"

# ----------------------------------------------------------------------------
# Port registers behind the round's register skew chains
# ----------------------------------------------------------------------------

# A register on a port path: one whose data comes from, or goes to, a port
# of the level or a pin of a partition, as sign-off's port-register skew
# counts them (u_alloc.single[0][31] reads u_bank1).
proc at_port {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} { return 1 }
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

proc on_port_path {register} {
  foreach pin [get_pins -quiet $register/D] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[at_port $start]} { return 1 }
    }
  }
  foreach pin [concat [get_pins -quiet $register/Q] [get_pins -quiet $register/QN]] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[at_port $end]} { return 1 }
    }
  }
  return 0
}

# Clock arrival at a register in ps at SS, midway between early and late,
# as the SDC's mean_clock_arrival measures it.
proc clock_arrival {register} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $register/CLK] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk SS] * 1e12}]
}

set mean [mean_clock_arrival clk SS]
set chains {}
set late {}
foreach inst [$block getInsts] {
  if {![string match clkreg_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK"} {
      set sink_inst [$sink getInst]
      if {![regexp {^(S?DFF|SDF)} [[$sink_inst getMaster] getName]]} continue
      set name [$sink_inst getName]
      set arrival [clock_arrival $name]
      if {$arrival - $mean <= $fix_port_skew_ps} continue
      if {![on_port_path $name]} continue
      # the delay chain from the register's clock pin back to the tree
      set chain {}
      set driver $inst
      while {$driver ne "NULL" && [string match clkreg_* [$driver getName]]} {
        lappend chain $driver
        set input [[$driver findITerm A] getNet]
        set driver "NULL"
        foreach term [$input getITerms] {
          if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
      }
      set faster 0
      foreach delay $chain {
        set master [[$delay getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_$::fix_port_skew_flavour] ne $master} { set faster 1 }
      }
      dict set late $name $chain
      if {!$faster} {
        note [format "fix: port register %s at %.1f ps: its chain has no faster flavour left" $name $arrival]
        continue
      }
      dict set chains $name [list $arrival $chain]
      note [format "fix: port register %s at %.1f ps, behind %s" $name $arrival [lmap d $chain {$d getName}]]
    }
  }
}
note "fix: [dict size $chains] port registers more than $fix_port_skew_ps ps after the mean clock arrival [format %.1f $mean] ps at SS behind a register skew chain"

proc swap_chains {} {
  dict for {register entry} $::chains {
    lassign $entry arrival chain
    foreach delay $chain {
      set master [[$delay getMaster] getName]
      set faster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_$::fix_port_skew_flavour]
      if {$faster eq $master} continue
      $delay swapMaster [[ord::get_db] findMaster $faster]
      note "fix: $register at [format %.1f $arrival] ps: [$delay getName] $master -> $faster"
    }
  }
}

# A flavour keeps footprint and wires, so the chains are swapped here and
# the registers timed again on the round's wires.
swap_chains

# A register still past the bar once its chain is fastest (the twelfth
# pass's tile: six registers behind one SLVT buffer at 64.6 to 66.4 ps, over
# sign-off's 50 ps; their inputs had 80 to 95 ps of setup slack on the
# routed views) moves its clock pin up the chain: onto the input net of
# the nearest chain buffer that brings it within the bar, as long as its
# input keeps the level's setup margin once the arrival given up at SS is
# taken off, and the paths that it launches keep the swap stage's hold
# floor once that at FF is. A chain buffer left without loads goes, and so
# does its net. A register that no step serves stays as it is, for sign-off
# to judge.
proc pin_clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]
}

set bypasses {}
dict for {name chain} $late {
  set arrival [clock_arrival $name]
  if {$arrival - $mean <= $fix_port_skew_ps} continue
  set setup [get_property [get_pins $name/D] slack_max]
  set hold 1e9
  foreach pin [concat [get_pins -quiet $name/Q] [get_pins -quiet $name/QN]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} { set hold [expr {min($hold, $slack)}] }
  }
  set arrival_ff [pin_clock_arrival $name/CLK FF]
  set chosen {}
  for {set step 1} {$step <= [llength $chain]} {incr step} {
    set up [lindex $chain [expr {$step - 1}]]
    set up_arrival [pin_clock_arrival [$up getName]/A SS]
    set gain [expr {$arrival - $up_arrival}]
    set gain_ff [expr {$arrival_ff - [pin_clock_arrival [$up getName]/A FF]}]
    if {$up_arrival - $mean > $fix_port_skew_ps} continue
    if {$setup - $gain < $fix_port_skew_setup_ps || $hold - $gain_ff < $swap_hold_margin_ps} continue
    set chosen [list $step $up $up_arrival $gain $gain_ff]
    break
  }
  if {$chosen eq ""} {
    note [format "fix: port register %s at %.1f ps after its chain's swap: no step up its chain keeps setup %.1f ps and hold %.1f ps" \
      $name $arrival $setup $hold]
    continue
  }
  lassign $chosen step up up_arrival gain gain_ff
  dict set bypasses $name [list $step $chain]
  note [format "fix: port register %s at %.1f ps after its chain's swap moves up %d of %d chain buffers, onto the input of %s at %.1f ps: setup at D %.1f -> %.1f ps, hold at its outputs %.1f -> %.1f ps (%.1f ps earlier at FF) on the round's wires" \
    $name $arrival $step [llength $chain] [$up getName] $up_arrival $setup [expr {$setup - $gain}] $hold [expr {$hold - $gain_ff}] $gain_ff]
}
note "fix: [dict size $bypasses] port registers moved up their register skew chains"

# ----------------------------------------------------------------------------
# Paths into partition inputs
# ----------------------------------------------------------------------------

# The partitions' timing views leave the derates of their own part of a path
# out (flow/lib/derate.tcl): a path into a partition input reads more slack
# on the views than in flat timing of the same layout (eighth pass: 49.5 ps
# against -10.6 ps at u_bank0's pop_client[4], 45.8 against -4.0 ps at
# u_client's scan_en). Each partition input's view slack is taken less the
# partition's figure for that port, and a pin under the level's margin so
# corrected gets, in this order, until it is over the margin:
#   - its path's top cells one flavour faster, worst path first, as long as
#     hold through each cell keeps the swap stage's floor; a pin whose slew
#     is over the level's bar for partition inputs must reach the level's
#     allowance more, since the view reads the pin as if driven sharply
#     (pop_client[4]: an INVx1 drives it at 211 ps over a long wire);
#   - a slew buffer, where the pin's slew is over that bar;
#   - a tap further up its buffer tree, where the pin hangs at the end of a
#     chain of buffers: a new buffer drives it from the highest net of the
#     chain whose driver is within the level's reach (u_client's scan_en
#     sits eleven buffers from its port, all of them SLVT).
# A flavour keeps outline, pins and wires; a buffer is routed like the slew
# buffers. The flavours come first because every changed net is routed
# again beside held wires: with a slew buffer on pop_client[4] placed at
# the keep-out's edge under u_bank1, the route left three markers there
# pass after pass (ninth pass).

# The derate figures of each partition's ports, in ps.
set derate_lost {}
foreach partition $hardened_blocks {
  set table [file rootname [block_view $partition lef]]_SS.derate
  if {![file exists $table]} {
    error "fix: no derate table $table"
  }
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} {
      error "fix: unparsed line in $table: $line"
    }
    dict set derate_lost $partition $port [expr {$setup eq "-" ? 0.0 : $setup}]
  }
  close $handle
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc faster_master {master} {
  set order {R L SL}
  set index [lsearch $order [flavour_of $master]]
  if {$index < 0 || $index == 2} {
    return ""
  }
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_[lindex $order [expr {$index + 1}]]]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

proc worst_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Data cells of a path at this level: clock buffers and partitions stay.
proc top_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || $cell in $cells} continue
    if {[flavour_of [get_property $cell ref_name]] eq ""} continue
    set clock 0
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $cell
    }
  }
  return $cells
}

# The nets from a pin up its chain of single-input buffers, nearest first,
# each as {net driver}, ending at the net of the first driver that is no
# buffer (a port, a register or a gate). The driver is "" for a port.
proc buffer_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {[llength $chain] < 32} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] > 1} {
      error "fix: net [get_full_name $net] has [llength $driver] drivers"
    }
    lappend chain [list $net $driver]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $chain
}

proc driver_center {net driver} {
  if {$driver ne ""} {
    return [pin_center $driver]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $net]]
  if {$bterm eq "NULL"} {
    error "fix: no driver found for net [get_full_name $net]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set swapped 0
set retaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set partition [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set port [[$iterm getMTerm] getName]
    set pin [get_pins -quiet "[$inst getName]/$port"]
    if {$pin eq ""} continue
    set before [get_property $pin slack_max]
    if {$before eq "INF"} continue
    if {![dict exists $derate_lost $partition $port]} {
      error "fix: the derate table of $partition has no port $port"
    }
    set lost [dict get $derate_lost $partition $port]
    # A pin over the slew bar must keep the level's allowance more, for the
    # edge that its view does not read.
    set slew [get_property $pin slew_max]
    set target $fix_partition_input_ps
    if {$slew > $fix_partition_input_slew_ps} {
      set target [expr {$target + $fix_partition_input_slew_allowance_ps}]
    }
    if {$before - $lost >= $target} continue
    set name [get_full_name $pin]
    note [format "fix: %s setup slack %.1f ps on the views, %.1f ps less its derate figure %.1f ps, slew %.1f ps" \
      $name $before [expr {$before - $lost}] $lost $slew]

    # Faster flavours first, since they change no wire.
    for {set pass 0} {$pass < 4} {incr pass} {
      set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path_end eq "" || [$path_end slack] * 1e12 - $lost >= $target} break
      set changed 0
      foreach cell [top_cells $path_end] {
        set master [get_property $cell ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} continue
        set floor [expr {min([worst_hold $cell], $swap_hold_margin_ps)}]
        replace_cell $cell $faster
        if {[worst_hold $cell] < $floor} {
          replace_cell $cell $master
          continue
        }
        incr changed
        incr swapped
      }
      if {$changed == 0} break
    }
    set after [get_property $pin slack_max]
    note [format "fix:   faster flavours: setup slack %.1f ps -> %.1f ps on the views, %.1f ps corrected against %.1f ps" \
      $before $after [expr {$after - $lost}] $target]
    if {$after - $lost >= $target} continue

    # slew buffer
    if {$slew > $fix_partition_input_slew_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend over $net [list $name $slew]
      note [format "fix:   slew over the partition input bar %.0f ps: a buffer on %s" $fix_partition_input_slew_ps $net]
      continue
    }

    # tap further up a buffer tree
    set chain [buffer_chain $pin]
    if {[llength $chain] > $fix_retap_depth} {
      lassign [pin_center $pin] px py
      set tap ""
      foreach link [lrange $chain 2 end] {
        lassign $link net driver
        lassign [driver_center $net $driver] dx dy
        set reach [ord::dbu_to_microns [expr {abs($dx - $px) + abs($dy - $py)}]]
        if {$reach <= $fix_retap_reach_um} {
          set tap [list [get_full_name $net] $reach]
        }
      }
      if {$tap ne ""} {
        lassign $tap net reach
        dict set retaps $name $net
        note [format "fix:   %d nets of buffers up to its tree's root: a buffer from %s, whose driver is %.1f um away" \
          [expr {[llength $chain] - 1}] $net $reach]
        continue
      }
    }
    note "fix:   left under the margin: no flavour, slew buffer or tap left"
  }
}
note "fix: $swapped cells one flavour faster on paths into partition inputs, [dict size $retaps] taps moved up a buffer tree"

if {[dict size $over] == 0 && [dict size $chains] == 0 && $swapped == 0 && [dict size $retaps] == 0 &&
    [dict size $bypasses] == 0} {
  close $report
  pass_on "nothing over the bars"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A flavour swap keeps footprint and wires: with no other fix, the database
# is written here and nothing is routed.
if {[dict size $over] == 0 && [dict size $retaps] == 0 && [dict size $bypasses] == 0} {
  close $report
  foreach name [list $nets_file $build_dir/5_fix.cells] {
    set handle [open $name w]
    close $handle
  }
  file delete -force $build_dir/5_fix_edit.odb $build_dir/5_fix_edit.def
  write_db $build_dir/5_fix.odb
  exit
}

remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}

# The rows along a partition's edge carry its pins' escape wires, and the
# first fix run left two shorts on M2 beside buffers placed 3.5 um under
# u_bank2, where the router could not get to their pins between held wires.
# A buffer's place inside the level's keep-out round a partition moves to
# the keep-out's nearest edge.
proc clear_of_blocks {x y} {
  set margin [ord::microns_to_dbu $::fix_block_keepout_um]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set touched {}
set buffers {}
set added 0
dict for {net pins} $over {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "fix: net $net has [llength $driver] drivers"
  }
  lassign [pin_center $driver] dx dy
  set loads {}
  set xs {}
  set ys {}
  foreach entry $pins {
    lassign $entry name slew
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    lappend loads $pin
    lassign [pin_center $pin] x y
    lappend xs $x
    lappend ys $y
  }
  # Over the bar at the driver alone: the buffer takes every load.
  if {[llength $loads] == 0} {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
      lappend loads $pin
      lassign [pin_center $pin] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set mx [ord::dbu_to_microns [expr {($dx + $cx) / 2}]]
  set my [ord::dbu_to_microns [expr {($dy + $cy) / 2}]]
  set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
  set all_loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
  insert_buffer -buffer_cell $fix_slew_buffer -load_pins $loads -location [list $mx $my] \
    -buffer_name fixbuf_$added -net_name fixnet_$added
  # The new buffer and net, found from the loads, whatever names the
  # command gave them.
  set new_net [get_nets -of_objects [lindex $loads 0]]
  set new_driver [get_pins -of_objects $new_net -filter "direction==output"]
  set buffer [[sta::sta_to_db_pin $new_driver] getInst]
  lappend buffers $buffer
  # Halfway suits a strong driver on a long wire; a weak driver (a
  # register's output) is better off with the buffer beside it. Both places
  # are timed on the placement estimate, and the lower worst slew of the
  # two nets wins.
  set best {}
  foreach share $fix_slew_buffer_shares {
    lassign [clear_of_blocks [expr {round($dx + $share * ($cx - $dx))}] \
                             [expr {round($dy + $share * ($cy - $dy))}]] px py
    $buffer setLocation $px $py
    estimate_parasitics -placement
    set slew 0
    foreach pin [get_pins -of_objects [list [get_nets $net] $new_net] -filter "direction==input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    note [format "fix:   %s at %.0f%% of the way to the loads: worst slew %.1f ps on the placement estimate" \
      [$buffer getName] [expr {100 * $share}] $slew]
    if {$best eq "" || $slew < [lindex $best 0]} {
      set best [list $slew $px $py]
    }
  }
  lassign $best slew px py
  $buffer setLocation $px $py
  set mx [ord::dbu_to_microns $px]
  set my [ord::dbu_to_microns $py]
  note [format "fix: net %s (driver %s, %d of %d loads over the bar, worst %.1f ps): %s %s at (%.2f, %.2f) drives them on %s" \
    $net [get_full_name $driver] [llength $loads] $all_loads $worst \
    $fix_slew_buffer [$buffer getName] $mx $my [get_full_name $new_net]]
  lappend touched [get_nets $net] $new_net
  incr added
}

# Taps moved up a buffer tree: the pin leaves its net for the chosen higher
# one, and a new buffer on that net drives it alone. Its place, between the
# tap's driver and the pin and clear of the partitions, is the one of the
# level's shares that gives the pin the most setup slack on the placement
# estimate.
set tapped 0
dict for {name net} $retaps {
  set pin [get_pins $name]
  set old_net [get_nets -of_objects $pin]
  set up_net [get_nets $net]
  lassign [pin_center $pin] px py
  lassign [driver_center $up_net [get_pins -quiet -of_objects $up_net -filter "direction==output"]] dx dy
  # The buffer goes in on the pin's own net and its input then moves to the
  # higher net, in the database: insert_buffer stops on a net whose pins
  # were changed by connect_pin (EST-0104).
  insert_buffer -buffer_cell $fix_slew_buffer -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
    -buffer_name fixtap_$tapped -net_name fixtapnet_$tapped
  set new_net [get_nets -of_objects $pin]
  set new_driver [get_pins -of_objects $new_net -filter "direction==output"]
  set buffer [[sta::sta_to_db_pin $new_driver] getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] ne [sta::sta_to_db_net $old_net]} {
    error "fix: the tap buffer [$buffer getName] has no input A on [get_full_name $old_net]"
  }
  $input disconnect
  $input connect [sta::sta_to_db_net $up_net]
  lappend buffers $buffer
  set best {}
  foreach share $fix_retap_shares {
    lassign [clear_of_blocks [expr {round($dx + $share * ($px - $dx))}] \
                             [expr {round($dy + $share * ($py - $dy))}]] bx by
    $buffer setLocation $bx $by
    estimate_parasitics -placement
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    note [format "fix:   %s at %.0f%% of the way from %s to %s: setup slack %.1f ps, hold slack %.1f ps at the pin on the placement estimate" \
      [$buffer getName] [expr {100 * $share}] $net $name $setup $hold]
    if {$best eq "" || $setup > [lindex $best 0]} {
      set best [list $setup $hold $bx $by]
    }
  }
  lassign $best setup hold bx by
  if {$hold < $swap_hold_margin_ps} {
    error "fix: the tap for $name leaves it $hold ps of hold, under the floor of $swap_hold_margin_ps ps"
  }
  $buffer setLocation $bx $by
  note [format "fix: %s moved from %s to %s through %s %s at (%.2f, %.2f), net %s" $name [get_full_name $old_net] \
    $net $fix_slew_buffer [$buffer getName] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] [get_full_name $new_net]]
  lappend touched $old_net $up_net $new_net
  incr tapped
}

# Port registers moved up their register skew chains: each clock pin goes
# onto the chosen net, then every chain buffer left without loads goes with
# its output net, nearest the registers first. The nets that remain and
# gained or lost a pin are routed again.
set rerouted {}
set chain_buffers {}
dict for {name entry} $bypasses {
  lassign $entry step chain
  set clock_pin [[$block findInst $name] findITerm CLK]
  set new_net [[[lindex $chain [expr {$step - 1}]] findITerm A] getNet]
  lappend rerouted [[$clock_pin getNet] getName] [$new_net getName]
  $clock_pin disconnect
  $clock_pin connect $new_net
  foreach delay [lrange $chain 0 [expr {$step - 1}]] {
    if {$delay ni $chain_buffers} { lappend chain_buffers $delay }
  }
}
set removed 0
foreach delay $chain_buffers {
  set output [[$delay findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
  lappend rerouted [[[$delay findITerm A] getNet] getName]
  note "fix: [$delay getName] has no load left and is removed with its net [$output getName]"
  set fixed [lsearch -all -inline -not -exact $fixed $delay]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  incr removed
}
foreach name [lsort -unique $rerouted] {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched [get_nets $name]
  }
}
if {[dict size $bypasses] > 0} {
  note "fix: [dict size $bypasses] port registers moved up their chains, $removed chain buffers removed"
}

# Only the new cells move; the rest are locked through the legalization.
set before {}
foreach inst $fixed {
  dict set before [$inst getName] [$inst getLocation]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  note [format "fix: %s placed at (%.2f, %.2f)" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set fill_masters {}
foreach flavour {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
# A database read back from a DEF has lost its global connection rules:
# the final tile's change order keeps the base's final database, which
# fix_check.tcl read from the stage's DEF, and without the rules the new
# fillers' supply pins stayed on no net (217,836 pins in the thirteenth
# pass). The level's rules are given again where none are left.
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  note "fix: the database had no global connection rules; VDD and VSS given again"
}
global_connect
check_placement -verbose

# The nets whose pins changed lose their wires, to be routed again.
foreach sta_net $touched {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Estimated timing of the edits, for the record; fix_check.tcl reports the
# routed result on its own extraction. The changed nets are timed on the
# placement estimate (a net that keeps its name would read its old route
# from the round's SPEF), the port registers on the round's SPEF, since no
# clock wire changed.
estimate_parasitics -placement
foreach sta_net $touched {
  set name [get_full_name $sta_net]
  set worst 0
  foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  note [format "fix: net %s worst slew %.1f ps on the placement estimate" $name $worst]
}
dict for {register entry} $bypasses {
  note [format "fix: %s clock arrival %.1f ps at SS on the placement estimate (mean %.1f ps), setup slack at D %.1f ps" \
    $register [clock_arrival $register] [mean_clock_arrival clk SS] [get_property [get_pins $register/D] slack_max]]
}
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_eco.spef
}
dict for {register entry} $chains {
  note [format "fix: %s clock arrival %.1f ps at SS after the swap (mean %.1f ps), setup slack at D %.1f ps, hold slack at its output %.1f ps" \
    $register [clock_arrival $register] [mean_clock_arrival clk SS] \
    [get_property [get_pins $register/D] slack_max] \
    [get_property [concat [get_pins -quiet $register/Q] [get_pins -quiet $register/QN]] slack_min]]
}
close $report

set handle [open $nets_file w]
puts $handle [join [lsort -unique [lmap net $touched {[sta::sta_to_db_net $net] getName}]] \n]
close $handle
set handle [open $build_dir/5_fix.cells w]
puts $handle [join [lmap buffer $buffers {$buffer getName}] \n]
close $handle
write_db  $build_dir/5_fix_edit.odb
write_def $build_dir/5_fix_edit.def

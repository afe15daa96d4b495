# ============================================================================
# eco.tcl : repair rounds on the routed database
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_branches.tcl
source flow/$level/clock.tcl

read_views {SS FF}
read_db $build_dir/5_route.odb
set block [ord::get_db_block]

# A level without repair rounds passes its routed database on unchanged,
# with an extraction for the swap stage. The database is written first,
# because the extraction drops the router's patches.
if {$eco_rounds == 0} {
  write_db $build_dir/5_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/5_eco.spef
  exit
}

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimates
define_process_corner -ext_model_index 0 X

source flow/$level/eco.tcl

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round repairs on extracted parasitics, moves only new and resized
# cells, and routes again the nets whose pins changed. Unchanged cells are
# locked through the legalization.
proc cell_places {} {
  set shapes {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set shapes [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $shapes
}

# Extracted wires load both corners, through a SPEF of the round.
proc load_extraction {name} {
  global kit_dir build_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# ----------------------------------------------------------------------------
# Clock balance on extracted wires
# ----------------------------------------------------------------------------

# The tree is balanced on estimated wires, and routed branches can come out
# tens of picoseconds apart where the router detours a spine segment. Each
# branch whose sinks are off the mean by more than the tolerance gains delay
# buffers ahead of its head, or loses the ones that the tree stage put
# there. A leaf buffer whose sinks see a slow edge is sized up. The nets
# whose pins change are returned, to be routed again.
set sram_master [file rootname [file tail $sram_lef]]

proc removable_delay {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^clk(dly_[0-9]+|eco)_[0-9]+$} [$driver getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  return $driver
}

# Worst setup slack into and out of each branch's registers, and the heads of
# branches whose registers talk to a port or a partition pin.
proc branch_slacks {} {
  set block [ord::get_db_block]
  set blocks [get_cells -filter "ref_name == lmt_bank || ref_name == lmt_client"]
  set edge_pins [concat [get_pins -of_objects $blocks -filter "direction == input"] [all_outputs]]
  set sources   [concat [get_pins -of_objects $blocks -filter "direction == output"] [all_inputs -no_clocks]]
  set edge_registers {}
  foreach pin [concat [get_fanin -to $edge_pins -startpoints_only -flat] \
                      [get_fanout -from $sources -endpoints_only -flat]] {
    dict set edge_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set slacks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net  [[$inst findITerm CLK] getNet]
    set head ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]] || [string match spine_leaf_* [$driver getName]]} {
        set head [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$head eq ""} continue
    lassign [expr {[dict exists $slacks $head] ? [dict get $slacks $head] : {1e9 1e9 0}}] into out edge
    set name [$inst getName]
    foreach {pins side} {D into {Q QN} out} {
      foreach pin $pins {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set slack [get_property [get_pins $name/$pin] slack_max]
        if {$slack ne "INF"} {
          set $side [expr {min([set $side], $slack)}]
        }
      }
    }
    if {[dict exists $edge_registers $name]} {
      set edge 1
    }
    dict set slacks $head [list $into $out $edge]
  }
  return $slacks
}

proc balance_clock {tolerance step} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::clock_delay_buffer]
  set arrivals [branch_arrivals]
  set all {}
  dict for {branch values} $arrivals {
    lappend all {*}$values
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  # Branches at ports and partition pins go to the mean, for the boundary
  # budgets. A branch inside the level keeps its arrival, unless its
  # registers miss setup on one side and have slack on the other: it then
  # moves by half the difference, at most eco_useful_skew_ps.
  set slacks  [branch_slacks]
  set targets {}
  set skewed  0
  dict for {head sides} $slacks {
    lassign $sides into out edge
    if {$edge} continue
    set shift 0.0
    if {min($into, $out) < 0} {
      set shift [expr {$step * round(($out - $into) / 2.0 / $step)}]
      set shift [expr {max(-$::eco_useful_skew_ps, min($::eco_useful_skew_ps, $shift))}]
      if {min($into + $shift, $out - $shift) <= min($into, $out)} {
        set shift 0.0
      }
    }
    if {$shift != 0} {
      incr skewed
    }
    dict set targets $head $shift
  }

  set touched {}
  set added   0
  set removed 0
  set sized   0
  dict for {branch values} $arrivals {
    if {$branch eq ""} continue
    set head   [$block findInst $branch]
    set input  [$head findITerm [clock_input $head]]
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    if {[dict exists $targets $branch]} {
      set offset [expr {-[dict get $targets $branch]}]
    }
    set count  [expr {int(round(abs($offset) / $step))}]
    if {abs($offset) <= $tolerance} {
      set count 0
    }
    for {set index 0} {$index < $count && $offset < 0} {incr index} {
      set source [$input getNet]
      set delay  [odb::dbInst_create $block $buffer clkeco_$::eco_delays]
      set net    [odb::dbNet_create $block clknet_eco_$::eco_delays]
      incr ::eco_delays
      $net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      $input connect $net
      $delay setLocation {*}[$head getLocation]
      $delay setPlacementStatus PLACED
      lappend touched $source
      incr added
    }
    for {set index 0} {$index < $count && $offset > 0} {incr index} {
      set delay [removable_delay [$input getNet]]
      if {$delay eq ""} break
      set source [[$delay findITerm A] getNet]
      set net    [$input getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      $input connect $source
      lappend touched $source
      incr removed
    }
  }

  # A leaf that has the stronger buffer already and still reaches sinks
  # with a slow edge hands those sinks to a buffer of their own, fed from
  # the leaf's input and placed among them: in the fifth pass a BUFx12 leaf
  # gave the core reset synchronizer 71.45 ps at TT over its long wire.
  set split 0
  foreach head [dict keys $arrivals] {
    set inst [$block findInst $head]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni [list $::clock_leaf_buffer $::clock_mid_buffer]} continue
    set worst 0.0
    set slow  {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::eco_clock_split_slew_ps} {
        lappend slow $iterm
      }
    }
    if {[[$inst getMaster] getName] eq $::clock_leaf_buffer} {
      if {$worst <= $::eco_clock_slew_ps} continue
      $inst swapMaster [[ord::get_db] findMaster $::clock_mid_buffer]
      incr sized
      set slow [lmap iterm $slow {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] <= $::eco_clock_split_slew_ps} continue
        set iterm
      }]
    }
    if {[llength $slow] == 0} continue
    set xs {}
    set ys {}
    foreach iterm $slow {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set source [[$inst findITerm A] getNet]
    set leaf   [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_buffer] clkeco_split_$split]
    set net    [odb::dbNet_create $block clknet_split_$split]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $source
    [$leaf findITerm Y] connect $net
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $net
    }
    $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $leaf setPlacementStatus PLACED
    lappend touched $source
    incr split
  }
  puts [format "clock balance: mean %.1f ps over %d pins, %d inner branches skewed for setup, %d delay buffers added, %d removed, %d leaves sized up, %d split" \
    $mean [llength $all] $skewed $added $removed $sized $split]
  return $touched
}

# ----------------------------------------------------------------------------
# Useful skew at single registers
# ----------------------------------------------------------------------------

# A branch holds registers of every kind, so moving it helps one path and
# hurts another. A register whose setup fails at its input, while the paths
# that it launches have slack, is clocked later on its own: its clock pin
# moves behind a chain of delay buffers on its leaf net, one chain a leaf
# and shift. The shift is what its input needs, in whole steps, at most
# eco_register_skew_ps, and leaves the launched paths eco_register_keep_ps
# of slack, since the new routes move them by that much. A register whose
# launched paths fail too is left alone: no skew helps a loop.
proc skew_registers {step limit keep} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::clock_delay_buffer]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set name [$inst getName]
    set into 1e9
    set out  1e9
    foreach {pins side} {D into {Q QN} out} {
      foreach pin $pins {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set slack [get_property [get_pins $name/$pin] slack_max]
        if {$slack ne "INF"} {
          set $side [expr {min([set $side], $slack)}]
        }
      }
    }
    if {$into >= 0 || $out >= 1e8} continue
    set steps [expr {min(int(ceil(-$into / $step)),
                         int(floor(($out - $keep) / $step)),
                         int(floor($limit / $step)))}]
    if {$steps < 1} continue
    dict lappend groups [list [$net getName] $steps] $inst
  }

  set added 0
  set moved 0
  dict for {key insts} $groups {
    lassign $key net_name steps
    set source [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    for {set index 0} {$index < $steps} {incr index} {
      set delay [odb::dbInst_create $block $buffer clkreg_$::eco_register_delays]
      set net   [odb::dbNet_create $block clknet_reg_$::eco_register_delays]
      incr ::eco_register_delays
      $net setSigType CLOCK
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set source $net
      incr added
    }
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $source
      incr moved
    }
  }
  puts "register skew: $moved registers moved later in [dict size $groups] groups, $added delay buffers added"
}

# A scan input whose register is clocked well after the one before it in
# the chain (70 ps at FF on the register file's address registers in the
# sixth pass, behind a balancing buffer of the round) needs hold buffers,
# whose new routes took up to 20 ps of their repaired hold there. Scan inputs
# have a whole cycle of setup, so one under the level's scan hold margin,
# whose hold needs more data delay than the level's bar, gets delay cells in
# front of it, one a pass: the aim there is higher than the round's hold
# margin without slowing any functional path.
proc scan_input_delays {margin skew_bar} {
  global eco_scan_hold_cell
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    # The path's pins run from the endpoint back to the clock port, so the
    # first register clock pin after the endpoint is the launching one. The
    # data delay that hold needs is the required time, less the register's
    # hold time, after the launching clock's earliest arrival. Arrivals are
    # read once the search is done, since a new query frees its paths.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      set endpoint [get_full_name [[$path_end path] pin]]
      if {![string match */SI $endpoint]} continue
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[string match */CLK [get_full_name $pin]]} {
          lappend found $endpoint [get_full_name $pin] \
            [expr {([$path_end data_required_time] - [$path_end margin]) * 1e12}]
          break
        }
      }
    }
    set pins {}
    foreach {endpoint launch needed} $found {
      if {$needed - [get_property [get_pins $launch] arrival_min_rise] >= $skew_bar} {
        lappend pins [get_pins $endpoint]
      }
    }
    puts [format "scan input delays pass %d: %d scan inputs under %.0f ps that need over %.0f ps of data delay" \
      $pass [llength $pins] $margin $skew_bar]
    if {[llength $pins] == 0} break
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $eco_scan_hold_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scanhold_$added -net_name scanhold_net_$added
      incr added
    }
  }
  puts "scan input delays: $added delay cells"
}

# A partition's output pin is a weak driver (264 ps into 40 fF at SS), and
# its broadcast nets were the ones that the round's new routes took over the
# slew limit: bus_data[695] went from under the repair's aim on its
# placement estimate to 366 ps routed. A net from a partition output whose
# pins span more than the level's bar gets a buffer next to the pin ahead of
# the round's last slew repair, which then sees a cell's output there and
# sizes and splits the net behind it.
proc block_pin_buffers {hpwl_bar master_name} {
  set block  [ord::get_db_block]
  set added  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      foreach pin [$net getBTerms] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$hpwl <= $hpwl_bar} continue
      set box [$iterm getBBox]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      insert_buffer -buffer_cell $master_name -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name pinbuf_$added -net_name pinbuf_net_$added
      incr added
    }
  }
  puts "partition pins: $added nets over $hpwl_bar um buffered at the pin"
}

set eco_delays 0
set eco_register_delays 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  load_extraction 5_eco_before_$round
  report_stage 5_eco_before_$round

  remove_fillers
  set before [cell_places]
  set fixed  {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed $inst
    }
  }
  set touched {}
  if {[info exists eco_clock_tolerance_ps]} {
    set touched [balance_clock $eco_clock_tolerance_ps $eco_clock_step_ps]
  }
  if {[info exists eco_register_skew_ps]} {
    skew_registers $eco_clock_step_ps $eco_register_skew_ps $eco_register_keep_ps
  }

  # Without a placement estimate, the repair commands took wire-load models
  # for every net that they touched (EST-0027), and the fifth pass's last
  # slew repair left 30 nets as they were. The estimate is made after the
  # clock edits and the round's SPEF read over it, so that the nets that
  # the round keeps stay extracted; made before the edits, it stopped the
  # repair with EST-0104.
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_eco_before_$round.spef
  }

  # The round's new routes differ from the extraction that it repairs on,
  # by up to about 15 ps of hold at FF in the fourth pass, so hold and setup
  # aim past zero by margins of their own. Slew is repaired again after the
  # timing repair, whose hold buffers load the nets that it had mended.
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $cap_margin_pct
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
  if {[info exists eco_block_pin_hpwl_um]} {
    block_pin_buffers $eco_block_pin_hpwl_um $eco_block_pin_buffer
  }
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $cap_margin_pct
  if {[info exists eco_scan_hold_ps]} {
    scan_input_delays $eco_scan_hold_ps $eco_scan_skew_ps
  }

  foreach inst $fixed {
    if {[dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The detailed router of this release reads no wires of a routed
  # database: from an incremental global route it routed every net again on
  # partial guides and ended with 1.9 million violations and broken nets.
  # Each round therefore routes the whole level again from a new global
  # route, as the route stage does.
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts "change order round $round: [llength $touched] clock nets changed, $unwired nets routed again"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -congestion_report_file $build_dir/5_eco_congestion_$round.rpt -congestion_iterations 50

  set fill_masters {}
  foreach flavour {R L SL} {
    foreach cell $fill_cells {
      lappend fill_masters [regsub {_R$} $cell _$flavour]
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  write_db $build_dir/5_eco_repair_$round.odb
  detailed_route -output_drc $build_dir/5_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  puts "routing violations after round $round: [detailed_route_num_drvs]"
}

# The database is written ahead of the extraction, which drops the detailed
# router's patches (minimum-area and enclosure shapes): the fourth pass wrote
# it after, and sign-off found 17,002 M2 minimum-area and 16,637 via
# enclosure markers on its wires.
write_db $build_dir/5_eco.odb
load_extraction 5_eco
report_stage 5_eco

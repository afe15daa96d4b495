# ============================================================================
# spine.tcl : clock spine along the long axis of a level
# ============================================================================

# The clock runs from the port to the middle of the level's long axis and
# from there in a binary tree of equal branches to evenly spaced taps, so
# that every tap is reached through the same buffers and the same length of
# wire. Below each tap the registers of its stretch sit behind a fixed depth
# of one mid buffer and one leaf buffer, in compact clusters. Clock gates
# hang on the taps, with a tree of the stock builder below each gate.

proc spine_buffer {master source x y name} {
  set block [ord::get_db_block]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $net
  set width [[$cell getMaster] getWidth]
  $cell setLocation [expr {max(0, int($x) - $width / 2)}] [expr {max(0, int($y))}]
  $cell setPlacementStatus PLACED
  return $net
}

# Splits points {item x y} at the median of the longer side of their
# bounding box until no group holds more than size points.
proc cluster_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {int(ceil([llength $points] / double($size)))}]
  set half   [expr {int(ceil($groups / 2.0)) * [llength $points] / $groups}]
  return [concat [cluster_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [cluster_points [lrange $sorted $half end] $size]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Removes buffers whose output drives nothing, walking up the chain.
proc prune_branch {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set sinks     [lmap iterm [$clock_net getITerms] {set iterm}]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk and spine
# ----------------------------------------------------------------------------

lassign $clock_spine_span span_west span_east
set spine_y      [expr {$clock_spine_y * $dbu}]
set spine_middle [expr {($span_west + $span_east) / 2.0 * $dbu}]
set port         [box_center [[$block findBTerm clk] getBBox]]
set spine_root   [buffer_chain $clock_net $port [list [expr {int($spine_middle)}] [expr {int($spine_y)}]] trunk]
set spine_top    $spine_root

# Where hardened blocks branch off the trunk's end, the registers' delay
# chain later goes in behind it, so the spine gets a root buffer of its own
# as the chain's one load.
if {[llength $hardened_blocks] > 0} {
  set spine_top [spine_buffer $clock_spine_buffer $spine_root $spine_middle $spine_y spine_0]
}

set nodes [list [list $spine_top [expr {$span_west * $dbu}] [expr {$span_east * $dbu}] $spine_middle]]
set segment [expr {$clock_spine_segment_um * $dbu}]
for {set level 1} {$level <= $clock_spine_levels} {incr level} {
  set next  {}
  set index 0
  foreach node $nodes {
    lassign $node net west east x
    set half [expr {($west + $east) / 2.0}]
    foreach {from to} [list $west $half $half $east] {
      set child_x  [expr {($from + $to) / 2.0}]
      set distance [expr {$child_x - $x}]
      set count    [expr {max(1, int(ceil(abs($distance) / $segment)))}]
      set driven   $net
      for {set step 1} {$step <= $count} {incr step} {
        set driven [spine_buffer $clock_spine_buffer $driven [expr {$x + $distance * $step / $count}] \
          $spine_y spine_${level}_${index}_$step]
      }
      lappend next [list $driven $from $to $child_x]
      incr index
    }
  }
  set nodes $next
}
puts [format "clock spine: %d taps, %.1f um apart, at y %.2f um" [llength $nodes] \
  [expr {($span_east - $span_west) / [llength $nodes]}] $clock_spine_y]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_width [expr {($span_east - $span_west) * $dbu / [llength $nodes]}]
set tap_sinks [lrepeat [llength $nodes] {}]
foreach iterm $sinks {
  lassign [box_center [[$iterm getInst] getBBox]] x y
  set tap [expr {min([llength $nodes] - 1, max(0, int(($x - $span_west * $dbu) / $tap_width)))}]
  lset tap_sinks $tap [concat [lindex $tap_sinks $tap] [list [list $iterm $x $y]]]
}

set gate_nets {}
set tap_index 0
foreach node $nodes points $tap_sinks {
  set tap_net [lindex $node 0]
  set registers {}
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $tap_net
      lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
    } else {
      lappend registers $point
    }
  }

  # fixed depth below the tap: mid buffer, leaf buffer, registers
  set leaves {}
  set leaf_index 0
  foreach cluster [cluster_points $registers $clock_leaf_sinks] {
    if {[llength $cluster] == 0} continue
    lappend leaves [list $cluster {*}[centroid $cluster]]
  }
  set mid_index 0
  foreach group [cluster_points $leaves $clock_mid_fanout] {
    if {[llength $group] == 0} continue
    set mid_net [spine_buffer $clock_mid_buffer $tap_net {*}[centroid $group] spine_mid_${tap_index}_$mid_index]
    foreach leaf $group {
      lassign $leaf cluster x y
      set leaf_net [spine_buffer $clock_leaf_buffer $mid_net $x $y spine_leaf_${tap_index}_$leaf_index]
      foreach point $cluster {
        [lindex $point 0] connect $leaf_net
      }
      incr leaf_index
    }
    incr mid_index
  }
  puts [format "clock tap %d: %d registers behind %d mid and %d leaf buffers, %d gates" $tap_index \
    [llength $registers] $mid_index $leaf_index [expr {[llength $points] - [llength $registers]}]]
  prune_branch $tap_net
  incr tap_index
}

# ----------------------------------------------------------------------------
# Trees below the gates and of the other clocks
# ----------------------------------------------------------------------------

# gates of the spine's taps first, then those of the other clocks
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ni $gate_nets} {
    lappend gate_nets $net
  }
}
set root_nets [lmap net $gate_nets {$net getName}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$bterm getName] ni $clock_ports} continue
  lappend root_nets [$net getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [join $root_nets] \
  -sink_clustering_enable -sink_clustering_max_diameter $clock_cluster_diameter_um
repair_clock_nets

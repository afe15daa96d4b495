# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

# Chains follow scan_chains in setup.tcl: one {clock port_bit} pair a chain.
# The scan flip-flops of each clock are cut into vertical strips of equal
# count, one strip a chain, and each strip is walked row band by row band in
# alternate directions, from north to south, so that a chain ends in the band
# next to the partition pins. The second stage of a two-flop synchronizer always
# follows its first stage, so that the first stage feeds nothing else and
# never ends a chain.

set block [ord::get_db_block]

source flow/scan/trace.tcl

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

array unset by_clock
array unset follower
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.stage2(\$.*)?$} $name -> prefix]} {
    set follower($prefix) $inst
    continue
  }
  lappend by_clock($clock) $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set band_height 5.4
set chain_lengths {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]] {
  set bits [lmap chain [lsearch -all -inline -index 0 $scan_chains $clock] {lindex $chain 1}]
  if {![info exists by_clock($clock)]} {
    error "scan stitch: no scan flip-flop on $clock"
  }
  set flops [lmap inst $by_clock($clock) {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set count [llength $bits]

  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # serpentine order within the strip
    set keyed {}
    foreach flop $strip {
      lassign $flop x y inst
      set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
      lappend keyed [list [expr {-$band}] [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set order {}
    foreach entry $keyed {
      set inst [lindex $entry 2]
      lappend order $inst
      if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [info exists follower($prefix)]} {
        lappend order $follower($prefix)
        unset follower($prefix)
      }
    }

    set bit      [lindex $bits $chain]
    set previous [bterm_net $block "scan_in\[$bit\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The scan output leaves its tie cell, which goes once it drives nothing.
    set out_bterm [$block findBTerm "scan_out\[$bit\]"]
    set old_net   [$out_bterm getNet]
    $out_bterm disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads [lsearch -all -inline [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 1]
      if {[llength $loads] == 0} {
        foreach iterm [$old_net getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_bterm connect $previous
    lappend chain_lengths "$clock:$bit:[llength $order]"
  }
}

if {[array size follower] > 0} {
  error "scan stitch: synchronizer second stages without a first stage: [array names follower]"
}
puts "scan stitch: chains [join $chain_lengths { }]"

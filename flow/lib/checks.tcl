# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Reads the SDC and stops on any warning while it is read, such as a port,
# pin or cell pattern that matches nothing.
proc read_constraints {sdc} {
  tee -variable ::constraint_log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $::constraint_log]
  if {[llength $warnings] > 0} {
    puts "Error: $sdc: [llength $warnings] warnings while reading"
    exit 1
  }
}

# Every supply net joins its grid, and every instance reaches both supplies.
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts "Error: [llength $open] supply pins unconnected, first [lindex $open 0]"
    exit 1
  }
}

# Macros are fixed, inside the core, on the manufacturing grid, apart from
# each other and in an orientation that their LEF allows.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set boxes  {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetry {R0}
    if {[[$inst getMaster] getSymmetryX]} { lappend symmetry MX }
    if {[[$inst getMaster] getSymmetryY]} { lappend symmetry MY }
    if {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY]} { lappend symmetry R180 }
    if {$orient ni $symmetry} {
      lappend faults "$name has orientation $orient, its LEF allows $symmetry"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "Error: macro $fault"
    }
    exit 1
  }
}

# Every endpoint is timed, every register clocked, and no loop is cut by the
# timer. Only the asynchronous inputs that setup.tcl names may lack a port
# delay, since a maximum delay bounds them instead.
proc check_constrained {} {
  global asynchronous_inputs
  tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  if {[string trim $::setup_log] ne ""} {
    puts "Error: check_setup reports unconstrained logic"
    exit 1
  }
  tee -variable ::delay_log {check_setup -verbose -no_input_delay -no_output_delay}
  set missing {}
  foreach line [split $::delay_log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $asynchronous_inputs} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    puts "Error: ports without a delay: $missing"
    exit 1
  }
}

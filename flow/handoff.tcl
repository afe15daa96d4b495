# ============================================================================
# handoff.tcl : stand-alone constraints of one routed level and mode
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/endpoints.tcl

set mode    $::env(MODE)
set routed  $::env(HANDOFF_INPUTS)/$level
set out_dir $::env(HANDOFF)/$level
set log_dir $::env(HANDOFF)/logs
set corners {SS TT FF}

set_thread_count $::env(HANDOFF_THREADS)
stop_on [expr {$mode ni {func shift}}] "mode $mode is neither func nor shift"
file mkdir $out_dir $log_dir

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

read_views $corners
read_db $routed/final.odb

# The kit has one set of extraction rules, so every corner reads the one
# extraction of the final stage.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::routed/final.spef
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints as the flow reads them
# ----------------------------------------------------------------------------

# With all three corners and their parasitics loaded, each port budget takes
# as its reference the register nearest the mean clock arrival at every
# corner. The parasitics are read again afterwards, because the timer ignores
# a load set after them until then.
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

set sdc $out_dir/${level}_$mode.sdc
write_sdc -no_timestamp $sdc

set handle [open $sdc]
set written [read $handle]
close $handle

set source_sdc [set sdc_$mode]
set rule "# [string repeat = 76]"
set handle [open $sdc w]
puts $handle $rule
puts $handle "# [file tail $sdc] : $design, $mode mode, values resolved"
puts $handle $rule
puts $handle ""
puts $handle "# Written by flow/handoff.tcl from $source_sdc on the routed"
puts $handle "# database. Every port delay counts from the clock pin that -reference_pin"
puts $handle "# names, the register nearest the mean clock arrival at SS, TT and FF, and"
puts $handle "# clocks are propagated. The reason for each exception is given beside it"
puts $handle "# in $source_sdc."
puts $handle ""
puts $handle "set_units -time ps -capacitance fF"
puts $handle ""
puts -nonewline $handle $written
close $handle

# ----------------------------------------------------------------------------
# Reference slack
# ----------------------------------------------------------------------------

# The check in a fresh session must find the same slacks with the written
# file as this session finds with the project's constraints.
set summary [slack_summary $corners 50]
set handle [open $log_dir/${level}_$mode.reference.txt w]
puts $handle [join $summary \n]
close $handle

foreach line $summary {
  if {[lindex $line 2] eq "worst"} {
    puts "handoff: $level $mode [lrange $line 0 1] worst slack [lindex $line 3] ps"
  }
}

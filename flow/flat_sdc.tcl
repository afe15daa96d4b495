# ============================================================================
# flat_sdc.tcl : one mode's constraints of a routed level, for flat timing at
# one corner, with the port budgets' reference registers written out
# ============================================================================

# The constraints take each port budget from the register nearest the mean
# clock arrival, which the sign-off tool's helper finds among the registers
# of the session. Sign-off reads a level with its partitions as views, one
# corner a session, and the helper leaves hardened blocks out, so the
# reference is one of the level's own registers, chosen at that corner. A
# flat session would choose among the registers of every level (ninth pass:
# a register of u_bank1, 19.7 ps later at SS than sign-off's). This session
# reads the routed level as sign-off does, one corner, and writes the
# constraints with the chosen registers named, for flow/flat_sta.tcl.

source flow/lib/openroad.tcl
source flow/lib/checks.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set routed  $::env(FLAT_INPUTS)/$level
set out     $::env(FLAT_SDC)

set_thread_count $::env(FLAT_THREADS)
stop_on [expr {$mode ni {func shift}}] "mode $mode is neither func nor shift"
stop_on [expr {$corner ni {SS TT FF}}] "corner $corner is not one of SS TT FF"

read_views [list $corner]
read_db $routed/final.odb
read_spef $routed/final.spef

set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set_propagated_clock [all_clocks]

set chosen [array names ::clock_arrival::chosen]
stop_on [expr {[llength $chosen] == 0}] "no port budget of [set sdc_$mode] names a reference register"
foreach key [lsort $chosen] {
  lassign [split $key ,] clock pin
  puts "flat_sdc: $level $mode $corner: $clock counts from $pin"
}

file mkdir [file dirname $out]
write_sdc -no_timestamp $out.written
set handle [open $out.written]
set written [read $handle]
close $handle
file delete $out.written

set rule "# [string repeat = 76]"
set handle [open $out w]
puts $handle $rule
puts $handle "# [file tail $out] : $design, $mode mode at $corner, for flat timing"
puts $handle $rule
puts $handle ""
puts $handle "# Written by flow/flat_sdc.tcl from [set sdc_$mode] on"
puts $handle "# $routed/final.odb with the $corner views alone. Every port"
puts $handle "# delay counts from the clock pin that -reference_pin names."
puts $handle ""
puts $handle "set_units -time ps -capacitance fF"
puts $handle ""
puts -nonewline $handle $written
close $handle

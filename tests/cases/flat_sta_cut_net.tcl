# ============================================================================
# flat_sta_cut_net.tcl : partition netlist copy with one input cut
# ============================================================================

# The first A input of the last partition's netlist is left unconnected,
# while its SPEF still lists the pin on the net.
set module [lindex [dict keys $netlists] end]
set original [dict get $netlists $module]
set copy $out_dir/$module.cut_net.v

set input [open $original]
set text [read $input]
close $input

regexp {(\S+) \(\.A\(([^()]+)\)} $text -> instance net
regsub {\(\.A\([^()]+\)} $text {(.A()} text

set output [open $copy w]
puts -nonewline $output $text
close $output

puts "case: $instance/A cut from [string trim $net] in $copy"
dict set netlists $module $copy

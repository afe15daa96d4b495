# ============================================================================
# flat_sta_lost_net.tcl : partition SPEF copy without one net
# ============================================================================

# The first net that a cell drives and no port touches is dropped, so that
# exactly one driver is left without parasitics.
set module [lindex [dict keys $parasitics] end]
set original [dict get $parasitics $module]
set copy $out_dir/$module.lost_net.spef

set input [open $original]
set output [open $copy w]
set block {}
set dropped ""
set names {}
while {[gets $input line] >= 0} {
  if {![llength $block] && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  }
  if {[string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  if {![llength $block]} {
    puts $output $line
    continue
  }
  lappend block $line
  if {$line ne "*END"} {
    continue
  }
  set driven [expr {[lsearch -regexp $block {^\*I \S+ O}] >= 0}]
  set port [expr {[lsearch -regexp $block {^\*P }] >= 0}]
  if {$dropped eq "" && $driven && !$port} {
    set dropped [lindex $block 0 1]
  } else {
    puts $output [join $block \n]
  }
  set block {}
}
close $input
close $output

if {[dict exists $names $dropped]} {
  set dropped [dict get $names $dropped]
}
puts "case: net $dropped left out of $copy"
dict set parasitics $module $copy

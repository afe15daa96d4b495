# ============================================================================
# handoff_sdc_stale_pin.tcl : reference pin of a register the netlist lacks
# ============================================================================

# As if the constraints had been written from another routed database, the
# first reference register gets a name that the delivered netlist does not
# have.
set original [dict get $files sdc_$mode]
set copy $work_dir/[file tail $original]

set input [open $original]
set text [read $input]
close $input

regexp {\-reference_pin \[get_pins \{([^\}]+)/CLK\}\]} $text -> register
set text [string map [list "{$register/CLK}" "{${register}_stale/CLK}"] $text]
puts "case: reference register $register renamed ${register}_stale"

set output [open $copy w]
puts -nonewline $output $text
close $output

dict set files sdc_$mode $copy

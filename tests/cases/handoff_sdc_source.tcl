# ============================================================================
# handoff_sdc_source.tcl : constraints that still source the sign-off helpers
# ============================================================================

set original [dict get $files sdc_$mode]
set copy $work_dir/[file tail $original]

set input [open $original]
set text [read $input]
close $input

set output [open $copy w]
puts $output "source /opt/signoff/sdc.tcl"
puts -nonewline $output $text
close $output

dict set files sdc_$mode $copy

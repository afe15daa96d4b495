# ============================================================================
# handoff_sdc_no_reference_pin.tcl : port delays without their reference pin
# ============================================================================

# The constraints read cleanly, but every port delay counts from the ideal
# clock edge instead of the register's propagated clock, so the port paths
# lose the clock arrival that the budgets were resolved against.
set original [dict get $files sdc_$mode]
set copy $work_dir/[file tail $original]

set input [open $original]
set text [read $input]
close $input

set count [regsub -all { -reference_pin \[get_pins \{[^\}]+\}\]} $text {} text]
puts "case: $count reference pins removed"

set output [open $copy w]
puts -nonewline $output $text
close $output

dict set files sdc_$mode $copy

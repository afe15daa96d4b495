# ============================================================================
# flat_sta_wide_uncertainty.tcl : constraints with 700 ps of setup uncertainty
# ============================================================================

set original $sdc
set sdc $out_dir/[file tail $original]

set input [open $original]
set text [read $input]
close $input

set output [open $sdc w]
puts $output $text
puts $output {set_clock_uncertainty -setup 700 [all_clocks]}
close $output

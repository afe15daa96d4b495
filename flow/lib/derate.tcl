# ============================================================================
# derate.tcl : what a block's timing view leaves out of the on-chip variation
# ============================================================================

# write_timing_model characterizes a block's arcs without the SDC's timing
# derates: the client's scan_en setup arc reads 140.7 ps at SS with the
# derates of its SDC and without them, while the path behind it loses
# 52.8 ps of slack to them. A level that reads the view therefore times each
# path into or out of the block with the block's own part underated.
#
# This script measures that part for every port of a routed block at SS, on
# its routed parasitics: with the clock port ideal and every other port
# constrained at zero against it, the slack at each port with and without
# the SDC's derates (0.95 early, 1.05 late on cells and nets). The
# difference is what the view's arc at that port lacks, in ps:
#   setup  how much later the port's latest path ends than the view says
#   hold   how much earlier its earliest path ends than the view says
# The table is read by the tile's fix stage (flow/lib/fix.tcl), which takes
# a path into a partition input as short by the setup figure.
#
# Output: build/LEVEL/views/LEVEL_SS.derate, one line a port:
#   port setup_ps hold_ps      ('-' where no path is timed)

source flow/lib/openroad.tcl

set early 0.95
set late  1.05

read_views {SS}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc slacks {} {
  set found {}
  foreach port [concat $::inputs $::outputs] {
    dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}

proc difference {plain derated} {
  if {$plain eq "INF" || $derated eq "INF"} {
    return "-"
  }
  return [format %.1f [expr {$plain - $derated}]]
}

set plain [slacks]
set_timing_derate -early $early -cell_delay -net_delay
set_timing_derate -late  $late  -cell_delay -net_delay
set derated [slacks]

file mkdir $build_dir/views
set name $build_dir/views/${design}_SS.derate
set handle [open $name.new w]
puts $handle "# $design at SS: slack lost to derates $early/$late at each port, in ps (flow/lib/derate.tcl)"
puts $handle "# port setup hold"
set timed 0
dict for {port values} $plain {
  lassign $values setup hold
  lassign [dict get $derated $port] derated_setup derated_hold
  set setup_ps [difference $setup $derated_setup]
  set hold_ps  [difference $hold $derated_hold]
  if {$setup_ps ne "-"} {
    incr timed
    if {$setup_ps < 0} {
      error "derate: $port gains setup slack under the derates ($setup_ps ps)"
    }
  }
  puts $handle "$port $setup_ps $hold_ps"
}
close $handle
if {$timed == 0} {
  error "derate: no port of $design has a timed setup path"
}
file rename -force $name.new $name
puts "derate: $timed ports of $design with a timed setup path, table in $name"

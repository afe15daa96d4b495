# ============================================================================
# views.tcl : abstract and one corner's timing view of a routed block
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.

source flow/lib/openroad.tcl

set corner $::env(CORNER)
set ::env(LMT_TIMING_VIEW) 1
read_views [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  set handle [open $build_dir/views/$design.latency w]
  puts $handle [format %.1f [mean_clock_arrival clk]]
  close $handle
}

# ============================================================================
# route.tcl : global and detailed routing with repair between
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

source flow/$level/clock.tcl

read_views {SS FF}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimates

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $build_dir/5_groute_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# At the tile the incremental router stopped inside the setup repair with an
# edge usage under zero (GRT-0229), so there the repair runs on the global
# route's parasitics alone and the whole design is routed again after it.
if {$route_incremental} {
  global_route -start_incremental
}
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
if {$route_repair_tns_pct >= 0} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $route_repair_tns_pct
}
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
if {$route_incremental} {
  global_route -end_incremental -congestion_report_file $build_dir/5_groute_congestion_repair.rpt
} else {
  global_route -congestion_report_file $build_dir/5_groute_congestion_repair.rpt -congestion_iterations 50
}
estimate_parasitics -global_routing
report_stage 5_2_repair

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decap cells go in ahead of the detailed route, which then sees
# their rails and pins.
# Each threshold flavour has its own implant, so every row gap needs the fill
# of its neighbours' flavour.
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build_dir/5_groute.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "routing violations: [detailed_route_num_drvs]"
write_db $build_dir/5_route.odb

# ============================================================================
# place.tcl : placement stage with timing repair
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_views
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_func
set_estimates

# Hardened blocks get no clock latency before the tree. With ideal clocks
# OpenSTA takes a block's own tree out of its timing view at both ends of a
# path, so its registers are clocked with the top's. A pin latency of minus
# the block's insertion delay counted that delay twice, and took about 110 ps
# from every path into a bank and gave as much to every path out of one.

# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------

check_macros
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains and ties
# ----------------------------------------------------------------------------

source flow/scan/stitch.tcl
check_constrained

foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 2 [join $tie /]
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Timing-driven global placement keeps the buffers of its trial repairs, and
# on a high-fanout net such as the scan enable they form a chain along the
# partition. They are removed, and under the fanout limit repair_design
# builds trees instead.
remove_buffers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

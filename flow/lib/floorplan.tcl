# ============================================================================
# floorplan.tcl : floorplan stage, netlist to powered floorplan
# ============================================================================

source flow/lib/openroad.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# ABC's buffers are dropped here, and repair_design buffers again from the
# placement.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/scan/swap.tcl

# ----------------------------------------------------------------------------
# Outline, macros, taps, grid and pins
# ----------------------------------------------------------------------------

source flow/$level/floorplan.tcl
set_estimates

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

global_connect
report_design_area
write_db $build_dir/2_floorplan.odb

# ============================================================================
# abstract.tcl : LEF and Liberty views of a placed partition
# ============================================================================

# These views let the tile start from the placed partitions, so every arc
# that they give the top is an estimate.

source flow/lib/openroad.tcl

read_views
read_db $build_dir/3_place.odb
read_sdc $sdc_func
set_estimates

# ----------------------------------------------------------------------------
# Trial clock tree
# ----------------------------------------------------------------------------

# Before the tree each clock net is one driver for all its sinks, and the
# model would take that net's delay of over a nanosecond as the block's clock
# latency. A trial tree, which is not saved, gives a latency close to that of
# the built block.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# The mean insertion delay lets a top balance its ideal clock against the
# block's registers until its own tree is built.
set handle [open $build_dir/$design.latency w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build_dir/$design.lib

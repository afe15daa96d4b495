# ============================================================================
# clock.tcl : client-port partition clock tree settings
# ============================================================================

# The tree is estimated on M5, which has about a third of the resistance
# that the platform assumes for clock wires, and uses LVT buffers, so that
# the insertion delay and the OCV that it collects stay short.
set clock_wire_layer      M5
set clock_root_buffer     BUFx12_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_pin        clk

# The stock builder's tree over the 475 um strip clocked the two ends up to
# 54 ps apart and left leaf nets 160 um long, so the strip has a spine of
# its own: 16 taps 29.7 um apart on the strip's middle row, each with mid
# and leaf buffers for about 250 registers. The stock builder only adds the
# trees below the clock gates.
set clock_ports           {clk}
set clock_trunk_buffer    BUFx12_ASAP7_75t_L
set clock_trunk_spacing_um 60
set clock_spine_levels    4
set clock_spine_span      {0.0 475.0}
set clock_spine_y         5.94
set clock_spine_segment_um 60
set clock_spine_buffer    BUFx12_ASAP7_75t_L
set clock_mid_buffer      BUFx12_ASAP7_75t_L
set clock_leaf_buffer     BUFx8_ASAP7_75t_L
set clock_leaf_sinks      24
set clock_mid_fanout      6
set clock_cluster_diameter_um 40

# Hold is repaired to 12 ps beyond the uncertainty: the routed partitions
# lost up to 8 ps of hold from the global-route estimate to extraction, and
# flat timing of the tile sees a few ps less inside a partition than the
# partition alone.
set hold_margin_ps        12

# Gated branches further than the tolerance from the mean arrival are moved
# toward it, a few passes.
set clock_delay_buffer    BUFx2_ASAP7_75t_L
set clock_balance_tolerance_ps 10
set clock_balance_passes  3
set clock_balance_leaves  1

# ============================================================================
# clock.tcl : tile top-level clock tree settings
# ============================================================================

# The tree is estimated on M5 and uses LVT buffers, as in the partitions.
set clock_wire_layer      M5
set clock_root_buffer     BUFx12_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_pin        clk

# The stock builder's tree clocked the band's east end about 90 ps after
# its west end, because its first levels ran longer wires to the east. The
# band has a spine of its own instead: a trunk from the west port to the
# band's middle at y = 57 um, above the monitor keep-out, and 16 taps
# 30.6 um apart, each with mid and leaf buffers. The stock builder adds the
# trees below the clock gates and the register clock's tree.
set clock_ports           {clk reg_clk}
set clock_spine_levels    4
set clock_spine_span      {0.0 490.0}
set clock_spine_y         57.0
set clock_spine_segment_um 60
set clock_spine_buffer    BUFx12_ASAP7_75t_L
set clock_mid_buffer      BUFx12_ASAP7_75t_L
set clock_leaf_buffer     BUFx8_ASAP7_75t_L
set clock_leaf_sinks      24
set clock_mid_fanout      6
set clock_cluster_diameter_um 30
set hold_margin_ps        6

# Each partition's clock pin is reached by a trunk of strong buffers about
# 60 um apart, from the clock port along the band.
set clock_trunk_buffer    BUFx12_ASAP7_75t_L
set clock_trunk_spacing_um 60

# The top's registers wait for the partitions' own insertion delay behind a
# chain of delay cells of about 55 ps each.
set clock_chain_cell      HB4xp67_ASAP7_75t_L
set clock_chain_delay_ps  55

# Gated branches further than the tolerance from the mean arrival are moved
# toward it, a few passes.
set clock_delay_buffer    BUFx2_ASAP7_75t_L
set clock_balance_tolerance_ps 10
set clock_balance_passes  3

# Leaves are balanced too, each as a branch of its own, since the taps'
# stretches hold from 5 to 660 registers.
set clock_balance_leaves  1

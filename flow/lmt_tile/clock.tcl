# ============================================================================
# clock.tcl : tile top-level clock tree settings
# ============================================================================

# The tree is estimated on M5 and uses LVT buffers, as in the partitions.
set clock_wire_layer      M5
set clock_root_buffer     BUFx12_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_pin        clk

# Leaf clusters are kept small, because wide ones left leaf wires whose
# slew passed the clock-pin limit of 60 ps at TT.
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

# Ungated leaves are balanced as well, each as a branch of its own, because
# the top's tree clocked the band's east end about 90 ps after its west end.
set clock_balance_leaves  1

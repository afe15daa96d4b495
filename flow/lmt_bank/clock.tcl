# ============================================================================
# clock.tcl : bank partition clock tree settings
# ============================================================================

# The tree is estimated on M5, which has about a third of the resistance
# that the platform assumes for clock wires, and uses LVT buffers, so that
# the insertion delay and the OCV that it collects stay short.
set clock_wire_layer      M5
set clock_root_buffer     BUFx12_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_pin        clk

# Leaf clusters are kept small, because wide ones left leaf wires whose
# slew passed the clock-pin limit of 60 ps at TT.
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
set clock_balance_leaves  0

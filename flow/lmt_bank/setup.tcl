# ============================================================================
# setup.tcl : bank partition settings by flow stage
# ============================================================================

set design                lmt_bank

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set hardened_blocks       {}
set abc_delay_target_ps   800

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func              constraints/lmt_bank.func.sdc
set sdc_shift             constraints/lmt_bank.shift.sdc
set asynchronous_inputs   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_width             116.0
set die_height            122.58
set core_margin           0.54
set macro_halo            1.08
set min_routing_layer     M2
set max_routing_layer     M6
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set utilization_target    0.54

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set pin_sides             {* bottom}
set slice_ports           {}
set slice_origin          0.0
set slice_width           0.0
set macro_orients         {{g_sram\D*0\D} MY {g_sram\D*1\D} R0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# one {clock scan_in bit} pair a chain
set scan_chains           {{clk 0} {clk 1} {clk 2} {clk 3}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set max_fanout              24
set place_density         0.62
set setup_margin_ps       15

# Routed wires load the nets more than the placement estimate, so electrical
# repair aims below the slew and capacitance limits by these margins.
set slew_margin_pct         20
set cap_margin_pct          10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment      0.25
set route_incremental     1
set route_repair_tns_pct  100

# ----------------------------------------------------------------------------
# Change orders on the routed database
# ----------------------------------------------------------------------------

set eco_rounds            0

# ----------------------------------------------------------------------------
# Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------------

# The route stage's last repair can leave an input path a few picoseconds
# short (sign-off setup -3.5 ps on req_sub[7] through two hold buffers, and
# hold -1.8 ps on scan_in[2], with the oldest-first output buffer). Swaps
# mend such paths and keep every wire, so the extraction stays valid.
set swap_setup_margin_ps  10
set swap_hold_margin_ps   5
set swap_slvt_share       0.20
set swap_passes           3

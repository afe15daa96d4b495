# ============================================================================
# setup.tcl : client-port partition settings by flow stage
# ============================================================================

set design                lmt_client

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set hardened_blocks       {}
set abc_delay_target_ps   800

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func              constraints/lmt_client.func.sdc
set sdc_shift             constraints/lmt_client.shift.sdc
set asynchronous_inputs   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_width             475.0
set die_height            11.88
set core_margin           0.27
set min_routing_layer     M2
set max_routing_layer     M6
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set utilization_target    0.58

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set pin_sides             {lk_* bottom iss_* top xbar_* top seed_fold* left * top}
set slice_ports           {lk_* iss_* xbar_*}
set slice_origin          0.0
set slice_width           [expr {$die_width / 8}]
set macro_orients         {}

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

# ============================================================================
# setup.tcl : tile top-level settings by flow stage
# ============================================================================

set design                lmt_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set hardened_blocks       {lmt_bank lmt_client}
# A target of 600 ps instead of 800 changed the mapped area by 0.3 um2 only;
# the allocator's depth is set by its RTL.
set abc_delay_target_ps   600

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func              constraints/lmt_tile.func.sdc
set sdc_shift             constraints/lmt_tile.shift.sdc
set asynchronous_inputs   {rst_n reg_rst_n}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_width             490.0
set die_height            197.0
set core_margin           0.54
set block_halo            1.08
set bank_pitch            122.0
set bank_x0               4.0
set client_origin         {7.488 2.7}
set reset_site            {245.0 16.4}
set error_stage_site      {210.0 40.0}
set error_stage_width     24.0
set keepout               {140.0 30.0 160.0 50.0}
set keepout_layers        {M1 M2 M3 M4 M5}
set min_routing_layer     M2
set max_routing_layer     M7
set pin_layer_horizontal  M4
set pin_layer_vertical    M5

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set pin_sides             {lk_* bottom * left}
set slice_ports           {lk_*}
set slice_origin          [lindex $client_origin 0]
set slice_width           [expr {475.0 / 8}]
set macro_orients         {{u_bank} R0 {u_client} R0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# one {clock scan_in bit} pair a chain; bits 0 to 19 belong to the partitions
set scan_chains           {{clk 20} {clk 21} {clk 22} {reg_clk 23}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set max_fanout              24
set place_density         0.55
# The allocator's grant paths lost about 115 ps from the tree stage's
# estimate to the global route in the fourth pass (-1.8 to -117.5 ps), most
# of it in routed wire and the pins' slower edges, so repair at placement and
# after the tree aims 70 ps past zero.
set setup_margin_ps       70

# Routed wires load the nets more than the placement estimate, so electrical
# repair aims below the slew and capacitance limits by these margins.
set slew_margin_pct         20
set cap_margin_pct          10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment      0.25
set route_incremental     0
# The tile's setup repair on global-route parasitics ran past 30 minutes,
# over every violating endpoint and over the worst alone, so the tile skips
# it (a negative share) and keeps the slew and hold repair.
set route_repair_tns_pct  -1

# ----------------------------------------------------------------------------
# Change orders on the routed database
# ----------------------------------------------------------------------------

# A round repairs what extraction shows after the detailed route: the clock
# branches against their mean, slew against the limit itself, hold and setup
# as at placement. The tile takes one, since its routed clock branches and
# long band wires differ most from their estimates.
set eco_rounds            1
# The round's new routes lengthened nets by up to 45% (bus_data[695] from a
# bank pin, 25 to 36 fF), which took its loads from under the limit to
# 455.7 ps in the fifth pass. A round that aimed 30% below the limit met
# slew in the sixth pass, but with the hold margin below it left 432
# allocator endpoints under zero (TNS -26.2 ns) in the seventh; one that
# aimed 15% below left 25 pins over the limit, on bank-pin broadcasts and a
# few of its own wires. The round aims 15% below, and every net from a
# partition output that spans more than 60 um gets a buffer at the pin
# first (10 pins on three nets stayed over the limit in the seventh pass).
set eco_slew_margin_pct   15
set eco_block_pin_hpwl_um 60
set eco_block_pin_buffer  BUFx4f_ASAP7_75t_L
# The fourth pass's round left hold at -8.8 ps at FF and setup 31 ps worse
# after its new routes than on the extraction that it repaired on (-54.8 ps),
# so its repair aims beyond zero by these margins. At a hold margin of 15 ps
# the swap stage of the sixth pass tried back 302 setup swaps that lost hold
# (setup -18.7 ps at sign-off); a round at 25 ps left it room, and it tried
# back 8 (setup +10.6 ps, flow, the sixth pass's second round).
set eco_hold_margin_ps    25
set eco_setup_margin_ps   20
# Scan inputs of registers clocked 70 ps after the register before them in
# the chain lost about 20 ps of hold from the round's estimate to sign-off in
# the sixth pass (-4.7 ps at FF). They have a whole cycle of setup, so the
# round aims 40 ps past zero at scan inputs whose hold needs over 30 ps of
# data delay, with delay cells in front of them.
set eco_scan_hold_ps      40
set eco_scan_skew_ps      30
set eco_scan_hold_cell    HB4xp67_ASAP7_75t_R

# Routed spine segments came out up to 50 ps apart, so each branch at a port
# or partition pin is moved to within the tolerance of the mean by delay
# buffers of about 19 ps at SS, and a leaf whose sinks see more than 70 ps at
# SS gets the stronger buffer. Branches inside the tile keep their arrival
# or move by up to two steps where setup fails on one side only. On the
# third pass's database this took the worst setup from -148.5 to -112.1 ps
# ahead of repair, where balancing every branch gave -174.9 ps.
set eco_clock_tolerance_ps 10
set eco_clock_step_ps     19
set eco_clock_slew_ps     70
# Sign-off's clock-pin slew limit is 60 ps at TT, which SS reads about 9%
# slower (77.6 against 71.45 ps at the core reset synchronizer).
set eco_clock_split_slew_ps 62
set eco_useful_skew_ps    38
# Registers whose inputs miss setup while the paths that they launch have
# slack are clocked up to two steps later on their own (allocator counts in
# the fourth pass). In the fifth pass, shifts of up to three steps that left
# both sides equal moved 301 registers, and the pop registers' paths into
# the banks then failed by 54 ps after the new routes.
set eco_register_skew_ps  38
set eco_register_keep_ps  30

# ----------------------------------------------------------------------------
# Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------------

# The round's new routes cost the allocator's grant loop about 35 ps, and
# only swaps keep the wires that sign-off reads. Paths under the setup
# margin get faster cells, flops first, and hold paths under the hold
# margin slower ones. The flow's hold matched sign-off's to 0.1 ps in the
# fifth pass, so the hold margin is small. SLVT stays under a fifth of the
# cells, below the specification's quarter.
set swap_setup_margin_ps  10
set swap_hold_margin_ps   5
set swap_slvt_share       0.20
set swap_passes           3

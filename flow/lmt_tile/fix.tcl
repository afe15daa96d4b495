# ============================================================================
# fix.tcl : tile settings of the last fixes on the routed database
# ============================================================================

# Slew: the specification's limit at the slow corner, and the bar under it
# above which a net's routed pins get a buffer. A net that stays under the
# bar keeps its wires as they are, so its sign-off figure equals the
# round's extraction; a net over it is routed again. At 5% the twelfth
# pass buffered a net whose pins read 314.3 ps, and its route left markers
# at one load pin for six passes; at 1.5% only the nets at 319.9 and
# 319.0 ps were buffered, and the route was clean in its third pass.
set fix_slew_limit_ps     320
set fix_slew_bar_pct      1.5
set fix_slew_buffer       BUFx12f_ASAP7_75t_R

# Port registers: sign-off's limit is 5% of the period (50 ps) from the mean
# clock arrival; a port register behind a register skew chain more than
# 45 ps after the mean gets the chain's buffers in the SLVT flavour, and
# if still past it, its clock pin moves up the chain.
set fix_port_skew_ps      45
set fix_port_skew_flavour SL

# Setup slack that a port register's input must keep when its clock pin
# moves up its chain, against the route of the changed clock nets.
set fix_port_skew_setup_ps 20

# Places tried for the slew buffer, as shares of the way from the driver to
# the pins over the bar; the one with the lower worst slew on the placement
# estimate is kept.
set fix_slew_buffer_shares {0.5 0.1}

# Keep-out round each partition for the slew buffers, whose pins the router
# could not reach among the partition pins' escape wires.
set fix_block_keepout_um 8

# Setup slack that a path into a partition input must keep on the views
# once the partition's derate figure for the port is taken off
# (flow/lib/derate.tcl: 38.9 ps at the bank's pop_client[4], 26.7 ps at the
# client's scan_en), for what the figure leaves out: the pin's slew, which
# the view does not read, and any other difference between the views and
# flat timing of the same wires.
set fix_partition_input_ps 20

# Slew at a partition input under that margin above which the pin gets a
# slew buffer: the views are written with the bank's and client's inputs
# driven by a BUFx2 and have no slew axis, and an INVx1 drove u_bank0's
# pop_client[4] at 211 ps in flat timing (eighth pass).
set fix_partition_input_slew_ps 100

# Setup slack that such a pin must keep beyond the margin once its path's
# flavours are faster, before it gets the slew buffer: flat timing read
# 21 ps more on pop_client[4] (eighth pass, slew 224 ps at the pin) than the
# view's slack less the bank's derate figure.
set fix_partition_input_slew_allowance_ps 20

# A partition input under the margin at the end of more than this many nets
# of buffers is tapped from a higher net of its tree by a new buffer: from
# the highest whose driver lies within the reach of the pin (Manhattan
# distance), with the buffer at the share of the way from that driver to
# the pin that gives the pin the most slack on the placement estimate. A
# reach of 120 um took u_client's scan_en from a tree net 109 um away, and
# routing the long tree nets again beside held wires did not converge (52,
# 30 and 15 markers in three passes, the router leaving 25 violations of
# its own in the third); 50 um keeps the changed nets short.
set fix_retap_depth    3
set fix_retap_reach_um 50
set fix_retap_shares   {0.5 0.75}

# Routing blockage round a design-rule marker on a routed net, for the
# route's next pass.
set fix_marker_pad_um 0.05

# Nets routed again beside a new cell: within this distance of its pins on
# M1 to M3, and at most this long, since a long net could come back slower.
# With fix_release_at_markers at 1, held nets with a wire in the place of an
# earlier pass's marker are routed again under the same length limit, in
# place of a blockage there. The base tile's route converged without it
# (11, 6 and 0 markers in the thirteenth pass), and with it gave 11, 4 and
# 3 before it was stopped; the final tile's settings turn it on
# (eco/final_tile_fix.tcl).
set fix_release_um         0.25
set fix_release_length_um  25
set fix_release_at_markers 0

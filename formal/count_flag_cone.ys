# ============================================================================
# count_flag_cone.ys : count flags reach no port of the base tile
# ============================================================================

# The design is read by the make target. The count wires are kept so that
# the check below finds them, and logic without load goes first, because the
# front end joins unrelated bits in wide buffers.
hierarchy -top lmt_tile
proc
flatten
setattr -set keep 1 w:u_client.g_port*.u_port.u_window.*count* w:u_client.iss_count
opt_clean
splitcells
splitnets -ports

# every count wire of the issue windows, outside the input cone of every port
select -set count w:u_client.g_port*.u_port.u_window.*count* w:u_client.iss_count*
select -assert-min 96 @count
select -set cone o:* %ci*
tee -o count_in_cone.txt select -list @cone @count %i
select -assert-none @cone @count %i

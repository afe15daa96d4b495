# ============================================================================
# final_tile_fix.tcl : final tile fix-stage settings over the base's
# ============================================================================

# The final tile's fix stage buffers a net that the base's own fix stage
# drives, fixnet_127422 (318.7 ps at SS against the bar of 315.2 ps), and
# its slew buffer lands beside the top band's clock spine. With a blockage
# at each marker, the route left a corner-spacing marker on M2 at a load
# pin's access in its first pass and then a short with that blockage in
# each of the five passes after it, twice in the thirteenth pass. Releasing
# the short held net at a marker instead (flow/lib/fix_route.py) routed
# clean in the third pass on a scratch copy of that stage.
set fix_release_at_markers 1

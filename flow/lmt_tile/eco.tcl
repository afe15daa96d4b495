# ============================================================================
# eco.tcl : tile top level engineering change orders
# ============================================================================

# No change order stands against this level.

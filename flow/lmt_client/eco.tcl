# ============================================================================
# eco.tcl : client-port partition engineering change orders
# ============================================================================

# No change order stands against this level.

# ============================================================================
# eco.tcl : bank partition engineering change orders
# ============================================================================

# No change order stands against this level.

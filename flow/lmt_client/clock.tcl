# ============================================================================
# clock.tcl : client-port partition clock tree stage
# ============================================================================

# The clock tree stage follows placement. Until it is built, every stage
# times the clocks as ideal.

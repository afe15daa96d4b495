# ============================================================================
# flat_sta_sdc_source.tcl : the project's constraints in place of the
# level's stand-alone constraints
# ============================================================================

# The project's constraints source the sign-off tool's helper, which would
# find the port budgets' reference registers among every level's registers.
set sdc constraints/$level.$mode.sdc

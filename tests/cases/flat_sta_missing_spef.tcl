# ============================================================================
# flat_sta_missing_spef.tcl : parasitics list without the last partition
# ============================================================================

set parasitics [dict remove $parasitics [lindex [dict keys $parasitics] end]]

# ============================================================================
# handoff_empty_spef.tcl : empty file in place of the FF parasitics
# ============================================================================

set empty $work_dir/[file tail [dict get $files spef_FF]]
close [open $empty w]
dict set files spef_FF $empty

# ============================================================================
# endpoints.tcl : slack summary that two timing sessions can compare
# ============================================================================

# One line for each corner, check and group of paths, holding the slacks in ps
# of up to count endpoints a path group, sorted. Only values are listed, so two
# sessions with equal constraints give equal lines even where endpoints of
# equal slack come out in another order.
proc slack_summary {corners count} {
  set groups [list \
    all     {} \
    inputs  [list -from [all_inputs -no_clocks]] \
    outputs [list -to [all_outputs]]]
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend lines [format "%s %s worst %.2f" $corner $check $worst]
      foreach {group selection} $groups {
        set slacks {}
        foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
                            -endpoint_path_count 1 -scenes [get_scenes $corner] {*}$selection] {
          lappend slacks [format %.2f [sta::time_sta_ui [$path_end slack]]]
        }
        lappend lines [join [list $corner $check $group {*}[lsort -real $slacks]]]
      }
    }
  }
  return $lines
}

# ============================================================================
# report.tcl : timing, area and cell reports of a stage
# ============================================================================

proc report_stage {stage} {
  global build_dir
  set report $build_dir/$stage.rpt
  set block  [ord::get_db_block]

  # utilization over the core less the macros
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  array set by_vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
  set core      [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set util      [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  set handle [open $report w]
  puts $handle "stage            $stage"
  puts $handle "cells            $cells"
  puts $handle [format "cell_area_um2    %.1f" $cell_area]
  puts $handle [format "utilization_pct  %.1f" $util]
  puts $handle [format "rvt_lvt_slvt     %d %d %d (slvt %.1f%%)" $by_vt(R) $by_vt(L) $by_vt(SL) \
    [expr {100.0 * $by_vt(SL) / max($cells, 1)}]]
  puts $handle [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $handle

  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 3 -digits 1}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts [exec head -8 $report]
}

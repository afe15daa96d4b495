# ============================================================================
# global_route.tcl : global route of the placed design for congestion
# ============================================================================

source flow/lib/openroad.tcl

read_views
read_db $build_dir/3_place.odb
read_sdc $sdc_func
set_estimates

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# The overflow passes are capped, because this run reports congestion and
# does not repair it.
global_route -congestion_report_file $build_dir/4_groute_congestion.rpt -allow_congestion \
  -congestion_iterations 5 -verbose
write_guides $build_dir/4_groute.guide

# ----------------------------------------------------------------------------
# Crossing count at the column cuts
# ----------------------------------------------------------------------------

if {[info exists keepout]} {
  # Counts the routed segments that cross a vertical cut through the band
  # between the client strip and the bank row, by layer, against the tracks
  # that the layer offers there: at the keep-out's middle and 50 um to each
  # side of it.
  set band_bottom 0.0
  set band_top    [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      lmt_client { set band_bottom [ord::dbu_to_microns [[$inst getBBox] yMax]] }
      lmt_bank   { set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}] }
    }
  }
  set middle [expr {([lindex $keepout 0] + [lindex $keepout 2]) / 2}]
  set congestion_cuts {}
  foreach offset {-50.0 0.0 50.0} {
    lappend congestion_cuts [expr {$middle + $offset}] $band_bottom $band_top
  }

  set handle [open $build_dir/4_groute.guide]
  set guides [read $handle]
  close $handle

  set report [open $build_dir/4_groute_columns.rpt w]
  foreach {cut_x y_from y_to} $congestion_cuts {
    set x [ord::microns_to_dbu $cut_x]
    set low [ord::microns_to_dbu $y_from]
    set high [ord::microns_to_dbu $y_to]
    array unset crossing
    foreach {line x0 y0 x1 y1 layer} [regexp -all -inline -line {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$} $guides] {
      if {$x0 < $x && $x1 > $x && $y0 < $high && $y1 > $low} {
        incr crossing($layer)
      }
    }
    puts $report [format "cut x %.1f um, y %.1f to %.1f um" $cut_x $y_from $y_to]
    foreach layer [lsort [array names crossing]] {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {[$tech_layer getDirection] ne "HORIZONTAL"} continue
      set tracks [expr {int(($y_to - $y_from) / [ord::dbu_to_microns [$tech_layer getPitch]])}]
      puts $report [format "  %-3s %5d guides across %5d tracks" $layer $crossing($layer) $tracks]
    }
  }
  close $report
  puts [exec cat $build_dir/4_groute_columns.rpt]
}

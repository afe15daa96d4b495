# ============================================================================
# fix_check.tcl : the fix stage's database, and its timing on extraction
# ============================================================================

# Reads the DEF that flow/lib/fix_route.py spliced, writes 5_fix.odb ahead
# of the extraction (which drops the router's patches), and reports the
# result on its own extraction: slew violators, worst slack and the stage
# report. The stage fails if a pin is still over the slew limit; sign-off
# judges the rest.

source flow/lib/openroad.tcl
source flow/lib/report.tcl
source flow/$level/fix.tcl

read_views {SS FF}
read_def $build_dir/5_fix.def
set block [ord::get_db_block]
write_db $build_dir/5_fix.odb

# The router kept clear of the held wires, but checks no corner spacing
# against them: the first run left 26 such markers between routed and held
# nets. The design rules are checked over the routed nets' area; each marker
# on a routed net becomes a routing blockage for fix_route.py's next pass, or
# releases the held net there (exit 3), and the Makefile repeats the two at
# most six times (the eighth pass went from 30 markers to 9, 4 and none).
set routed {}
set handle [open $build_dir/5_fix.routed]
foreach name [split [read $handle] \n] {
  if {$name ne ""} { dict set routed $name 1 }
}
close $handle
set xs {}
set ys {}
dict for {name _} $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "Error: fix_check: routed net $name has no wire"
    exit 1
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [ord::microns_to_dbu 10]
drt::check_drc -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                          [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
  -output_file $build_dir/5_fix_markers.rpt -marker_name fix_check
set handle [open $build_dir/5_fix_markers.rpt]
set lines [split [read $handle] \n]
close $handle
set blocks {}
set pad [ord::microns_to_dbu $fix_marker_pad_um]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![string match *srcs:* $line]} continue
  set on_routed 0
  foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
    if {[dict exists $routed $name]} { set on_routed 1 }
  }
  if {!$on_routed} continue
  set box_line [lindex $lines [expr {$index + 1}]]
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $box_line -> x1 y1 x2 y2 layer]} {
    puts "Error: fix_check: unparsed marker line: $box_line"
    exit 1
  }
  lappend blocks [format "%s %d %d %d %d" $layer [expr {[ord::microns_to_dbu $x1] - $pad}] \
    [expr {[ord::microns_to_dbu $y1] - $pad}] [expr {[ord::microns_to_dbu $x2] + $pad}] [expr {[ord::microns_to_dbu $y2] + $pad}]]
}
puts "fix_check: [llength $blocks] markers on routed nets"
if {[llength $blocks] > 0} {
  set handle [open $build_dir/5_fix.blocks a]
  puts $handle [join $blocks \n]
  close $handle
  exit 3
}

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_estimates
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_fix.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_fix.spef
}

report_stage 5_fix
set handle [open $build_dir/5_fix_check.rpt w]
tee -variable text -quiet {report_check_types -max_slew -violators -digits 2}
puts $handle $text
set over [regexp -all -line {\(VIOLATED\)$} $text]
foreach kind {max min} {
  tee -variable text -quiet [list report_worst_slack -$kind -digits 2]
  puts $handle "SS and FF: $text"
}
puts $handle [format "mean clock arrival at SS: %.1f ps" [mean_clock_arrival clk SS]]
close $handle
puts "fix_check: $over pins over the slew limit"
if {$over > 0} {
  puts "Error: fix_check: $over pins over the slew limit after the fix stage"
  exit 1
}

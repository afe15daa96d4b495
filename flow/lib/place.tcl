# ============================================================================
# place.tcl : placement stage with timing repair
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_views
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_func
set_estimates

# Until the tree is built, the top's clock reaches each hardened block early
# by the block's own insertion delay, as the tree will deliver it.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $hardened_blocks} {
    set latency [string trim [read [open [file rootname [block_view $master lef]].latency]]]
    set_clock_latency -[expr {$latency}] [get_pins [$inst getName]/clk]
  }
}

# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------

check_macros
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains and ties
# ----------------------------------------------------------------------------

source flow/scan/stitch.tcl
check_constrained

foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 2 [join $tie /]
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Timing-driven global placement keeps the buffers of its trial repairs, and
# on a high-fanout net such as the scan enable they form a chain along the
# partition. They are removed, and under the fanout limit repair_design
# builds trees instead.
remove_buffers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs

# A port that abuts a hardened block's pin needs no buffer of its own, since
# the block buffers it inside. A buffer could only stand beside the block, so
# the net would cross the block's abstract twice.
set abutted_buffers {}
if {![info exists abutted_ports]} {
  set abutted_ports {}
}
foreach port [ports_matching $abutted_ports] {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
      lappend abutted_buffers [$inst getName]
    }
  }
}
if {[llength $abutted_buffers] > 0} {
  remove_buffers {*}$abutted_buffers
}
puts "port buffers removed at abutted ports: [llength $abutted_buffers]"

repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

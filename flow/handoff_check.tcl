# ============================================================================
# handoff_check.tcl : hand-off files of one level read back in OpenSTA
# ============================================================================

set level     $::env(LEVEL)
set mode      $::env(MODE)
set handoff   $::env(HANDOFF)
set level_dir $handoff/$level
set reference $handoff/logs/${level}_$mode.reference.txt
set work_dir  [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$handoff/logs/${level}_$mode"}]
set corners   {SS TT FF}
set tolerance 0.05
set faults    {}

file mkdir $work_dir
file delete {*}[glob -nocomplain $work_dir/*]

source flow/lib/kit.tcl
source flow/$level/setup.tcl
source flow/lib/endpoints.tcl

sta::set_thread_count $::env(HANDOFF_THREADS)
suppress_msg 1212

proc fail {message} {
  lappend ::faults $message
  puts "HANDOFF FAIL: $message"
}

proc stop_on_faults {} {
  if {[llength $::faults]} {
    exit 1
  }
}

# Runs a command with its messages captured into a report file, and returns
# them. A command that fails is a fault of the file kind given.
proc logged {file command {kind session}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  set channel [open $file a]
  puts -nonewline $channel $text
  if {$status} {
    puts $channel "Error: $result"
  }
  close $channel
  if {$status} {
    fail "$kind: [lindex $command 0] [lindex $command end] failed: $result"
    exit 1
  }
  return [list $result $text]
}

proc head_of {file bytes} {
  set channel [open $file]
  set text [read $channel $bytes]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set files [dict create \
  gds     $level_dir/$level.gds \
  lef     $level_dir/$level.lef \
  netlist $level_dir/$level.v]
foreach corner $corners {
  dict set files lib_$corner  $level_dir/${level}_$corner.lib
  dict set files spef_$corner $level_dir/${level}_$corner.spef
}
foreach each_mode {func shift} {
  dict set files sdc_$each_mode $level_dir/${level}_$each_mode.sdc
}

# A hardened block is timed by its own hand-off Liberty.
set block_libs {}
foreach block $hardened_blocks {
  foreach corner $corners {
    dict set block_libs $block,$corner $handoff/$block/${block}_$corner.lib
  }
}

if {[info exists ::env(HANDOFF_CASE)]} {
  source $::env(HANDOFF_CASE)
}

foreach {kind file} [list {*}$files {*}$block_libs reference $reference] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$kind: $file is missing or empty"
  }
}
stop_on_faults

# Each view must describe this level. The GDS is checked for presence only.
set names [list \
  lef     65536  "^MACRO $level\$" \
  netlist 4096   "^module $level \\(" \
  spef_SS 1024   "^\\*DESIGN \"$level\"" \
  spef_TT 1024   "^\\*DESIGN \"$level\"" \
  spef_FF 1024   "^\\*DESIGN \"$level\"" \
  lib_SS  65536  "cell \\(\"?$level\"?\\)" \
  lib_TT  65536  "cell \\(\"?$level\"?\\)" \
  lib_FF  65536  "cell \\(\"?$level\"?\\)"]
foreach {kind bytes pattern} $names {
  if {![regexp -line $pattern [head_of [dict get $files $kind] $bytes]]} {
    fail "$kind: [dict get $files $kind] does not describe $level"
  }
}

# The constraints must stand alone: no file is sourced, so no installed tool
# is needed to read them.
set sdc [dict get $files sdc_$mode]
set sdc_text [head_of $sdc [file size $sdc]]
if {[regexp -line {(?:^|[;\[\{])\s*source\M.*$} $sdc_text line]} {
  fail "sdc_$mode: $sdc sources a file ([string trim $line])"
}
stop_on_faults

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  set libraries [kit_libs $corner $vt_list]
  lappend libraries $sram_lib
  foreach block $hardened_blocks {
    lappend libraries [dict get $block_libs $block,$corner]
  }
  foreach library $libraries {
    logged $work_dir/read.rpt [list read_liberty -corner $corner $library]
  }
}
logged $work_dir/read.rpt [list read_verilog [dict get $files netlist]]
lassign [logged $work_dir/link.rpt [list link_design $level]] linked
if {!$linked} {
  fail "$level does not link, see $work_dir/link.rpt"
  exit 1
}

# Tap, fill and decap cells have no Liberty and link as black boxes. Any
# other cell without a view is a fault.
set physical_only {TAPCELL_* FILLER* DECAP*}
set black_boxes {}
foreach instance [get_cells *] {
  set cell [$instance cell]
  if {[$cell liberty_cell] ne "NULL"} continue
  set name [$cell name]
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict lappend black_boxes $name [get_full_name $instance]
  }
}
dict for {name instances} $black_boxes {
  fail "[llength $instances] instances of $name have no timing view (first [lindex $instances 0])"
}
stop_on_faults

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# An error or a warning while the constraints are read, such as a pin or
# port that the netlist does not have, is a fault.
lassign [logged $work_dir/constraints.rpt [list read_sdc $sdc] sdc_$mode] result text
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
if {[llength $warnings]} {
  fail "sdc_$mode: [llength $warnings] warnings while reading $sdc, first: [lindex $warnings 0]"
}

foreach corner $corners {
  set spef [dict get $files spef_$corner]
  lassign [logged $work_dir/parasitics.rpt [list read_spef -corner $corner $spef] spef_$corner] result text
  if {[regexp -line {^.*(?:Warning|Error).*$} $text line]} {
    fail "spef_$corner: $spef does not match the netlist: $line"
  }
}
stop_on_faults

# ----------------------------------------------------------------------------
# Slack against the writing session
# ----------------------------------------------------------------------------

set expected {}
foreach line [split [string trim [head_of $reference [file size $reference]]] \n] {
  dict set expected [lrange $line 0 2] [lrange $line 3 end]
}
set summary [slack_summary $corners 50]
set handle [open $work_dir/summary.txt w]
puts $handle [join $summary \n]
close $handle

set measured {}
foreach line $summary {
  dict set measured [lrange $line 0 2] [lrange $line 3 end]
}

foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
  if {![dict exists $measured $key] || ![dict exists $expected $key]} {
    fail "slack: '$key' is in only one of the two sessions"
    continue
  }
  set here  [dict get $measured $key]
  set there [dict get $expected $key]
  if {[llength $here] != [llength $there]} {
    fail "slack: $key lists [llength $here] endpoints here and [llength $there] in the writing session"
    continue
  }
  foreach value $here other $there {
    if {abs($value - $other) > $tolerance} {
      fail "slack: $key has $value ps here against $other ps in the writing session"
      break
    }
  }
}
stop_on_faults

set worst {}
foreach corner $corners {
  foreach check {setup hold} {
    lappend worst "$corner $check [dict get $measured [list $corner $check worst]]"
  }
}
puts "HANDOFF PASS: $level $mode, [dict size $files] files, slack in ps equal to the writing session: [join $worst {, }]"

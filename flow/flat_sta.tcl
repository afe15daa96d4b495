# ============================================================================
# flat_sta.tcl : flat timing across the partitions in OpenSTA
# ============================================================================

set started [clock milliseconds]

set level      $::env(FLAT_LEVEL)
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set source     $::env(FLAT_SOURCE)
set inputs     $::env(FLAT_INPUTS)
set sdc_dir    $::env(FLAT_SDC_DIR)
set out_dir    $::env(FLAT_OUT)/$level/${mode}_$corner
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set path_count 10
set faults     {}

file mkdir $out_dir
file delete {*}[glob -nocomplain $out_dir/*]

source flow/lib/kit.tcl
source flow/$level/setup.tcl

sta::set_thread_count $::env(FLAT_THREADS)
suppress_msg 1212

proc fail {message} {
  lappend ::faults $message
  puts "FLAT STA FAIL: $message"
}

proc stop {message} {
  fail $message
  exit 1
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Runs a command with its messages captured into a report file, and returns
# them.
proc logged {file command} {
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
    stop "$command: $result"
  }
  return [list $result $text]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {$corner ni {SS TT FF}} {
  stop "corner $corner is not one of SS TT FF"
}

# The level's netlist first, then one netlist for each hardened block, which
# then links as a module of the level.
set netlists {}
set parasitics {}
foreach module [list $level {*}$hardened_blocks] {
  switch $source {
    flow {
      dict set netlists   $module $inputs/$module/final.v
      dict set parasitics $module $inputs/$module/final.spef
    }
    signoff {
      dict set netlists   $module $inputs/signoff/$module/layout/final.v
      dict set parasitics $module $inputs/signoff/$module/parasitics/$corner.spef
    }
    default {
      stop "source $source is neither flow nor signoff"
    }
  }
}
# The level's port budgets count from the register nearest the mean clock
# arrival, which the constraints find with the sign-off tool's helper among
# the registers that the session holds. Sign-off reads the level with its
# partitions as views, one corner a session, and the helper leaves hardened
# blocks out, so the reference is one of the level's own registers; a flat
# session would take it among the registers of every level (ninth pass: a
# register of u_bank1, 19.7 ps later at SS than sign-off's). So the Makefile
# first writes the constraints of this mode and corner with the reference
# registers that the level's own session finds (flow/flat_sdc.tcl), and they
# are read here.
set sdc $sdc_dir/${level}_${mode}_$corner.sdc

# The kit's clock gates pass the falling clock edge under a condition on ENA
# and SE. With the scan enable held by case analysis, OpenSTA drops that arc
# and no clock leaves a gate in shift, so the Makefile writes the sequential
# views without the condition under FLAT_KIT, and those are read.
set libraries {}
foreach file [kit_libs $corner $vt_list] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file $::env(FLAT_KIT)/[file tail $file]
  }
  lappend libraries $file
}
lappend libraries $sram_lib

if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}

foreach file [list {*}$libraries {*}[dict values $netlists] {*}[dict values $parasitics] $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}
foreach module [list $level {*}$hardened_blocks] {
  if {![dict exists $parasitics $module]} {
    fail "no parasitics are listed for $module"
  }
}

# Constraints that source a file would resolve the reference registers here.
if {[file isfile $sdc]} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s+(\S+)} $text -> sourced]} {
    fail "constraints $sdc source $sourced: flat timing reads the level's stand-alone constraints"
  }
}
if {[llength $faults]} {
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach library $libraries {
  logged $out_dir/read.rpt [list read_liberty $library]
}
dict for {module netlist} $netlists {
  logged $out_dir/read.rpt [list read_verilog $netlist]
}

lassign [logged $out_dir/link.rpt [list link_design $level]] linked
if {!$linked} {
  stop "$level does not link, see $out_dir/link.rpt"
}

# Tap, fill and decap cells have no Liberty and link as black boxes. Any
# other cell or module without a view is a fault.
set physical_only {TAPCELL_* FILLER* DECAP*}
set black_boxes {}
set partitions {}
foreach instance [get_cells -hierarchical *] {
  set cell [$instance cell]
  if {![$instance is_leaf]} {
    if {[$instance parent] eq [sta::top_instance]} {
      dict set partitions [get_full_name $instance] [$cell name]
    }
    continue
  }
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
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

foreach block $hardened_blocks {
  if {$block ni [dict values $partitions]} {
    fail "no instance of $block links as a module of $level"
  }
}
if {[llength $faults]} {
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The level's own nets first, then each partition's under its instance, so
# that a net across a partition pin joins into one network.
set spef_reads [list [list read_spef [dict get $parasitics $level]]]
dict for {instance block} $partitions {
  lappend spef_reads [list read_spef -path $instance [dict get $parasitics $block]]
}
foreach command $spef_reads {
  lassign [logged $out_dir/parasitics.rpt $command] result text
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "[lindex $command end] does not match the netlist: $line"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
logged $out_dir/constraints.rpt [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# An unclocked register or an unconstrained endpoint would pass untimed.
lassign [logged $out_dir/check_setup.rpt {check_setup -verbose -no_clock -unconstrained_endpoints}] result text
foreach line [split $text \n] {
  if {[regexp {^\S.*} $line]} {
    fail "check_setup: $line"
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

lassign [logged $out_dir/annotation.rpt {report_parasitic_annotation -report_unannotated}] result text
if {![regexp {Found (\d+) unannotated drivers} $text]
    || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
  stop "report_parasitic_annotation gave no driver counts, see $out_dir/annotation.rpt"
}

# A port of the level reaches its net through its term.
proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

# Whether any pin other than the driver takes the signal. The tree's dummy
# loads and the level's unused inputs (csr_addr[1:0], for example) drive no
# load and need no parasitics.
proc loaded {pin} {
  set net [net_of $pin]
  if {$net eq "NULL"} {
    return 0
  }
  set name [get_full_name $pin]
  set pins [[$net highest_connected_net] connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && [get_full_name $other] ne $name} {
      set found 1
    }
  }
  $pins finish
  return $found
}

# Where a partition abuts the edge, its pin lies on the level's port, and a
# net that joins just that port and that pin has no wire in the level, so the
# extractor writes nothing for it. The driver of such a net shows as partly
# annotated, although the partition's SPEF holds all of its parasitics.
proc abutted {pin} {
  set net [[net_of $pin] highest_connected_net]
  set ports 0
  set partition_pins 0
  set cell_pins 0
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    $terms next
    incr ports
  }
  $terms finish
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_hierarchical]} {
      incr partition_pins
    } else {
      incr cell_pins
    }
  }
  $pins finish
  expr {$ports == 1 && $partition_pins == 1 && $cell_pins == 0}
}

# Each driver is listed one space in, and under a partly annotated driver
# its loads without parasitics two spaces in.
set unannotated 0
set partial 0
set floating 0
set passing 0
set counter ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set counter unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set counter partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $counter ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
      stop "report_parasitic_annotation names $name, which is no pin"
    } elseif {![loaded $pin]} {
      incr floating
    } elseif {$counter eq "partial" && [dict size $partitions] && [abutted $pin]} {
      incr passing
    } else {
      incr $counter
    }
  } elseif {[regexp {^  \S+$} $line] && $counter eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "report_parasitic_annotation: unexpected line '$line'"
  }
}
if {$unannotated + $partial > $unannotated_limit} {
  fail "$unannotated drivers unannotated and $partial partly, more than $unannotated_limit"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The data pins of a path, from its startpoint on. The pin list of a path
# runs backwards and goes on through the launching clock tree, which is left
# out here.
proc data_pins {path_end} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set pins {}
  foreach pin [$path pins] {
    set pins [linsert $pins 0 [get_full_name $pin]]
    if {[lindex $pins 0] eq $start} {
      break
    }
  }
  return $pins
}

# Every pin is owned by the partition whose instance path it starts with, or
# by the level itself. A path whose pins have more than one owner crosses a
# partition pin.
proc owners {pins} {
  set owners {}
  foreach pin $pins {
    set owner $::level
    dict for {instance block} $::partitions {
      if {[string first $instance/ $pin] == 0} {
        set owner $instance
      }
    }
    if {[lindex $owners end] ne $owner} {
      lappend owners $owner
    }
  }
  return $owners
}

# One row a path, worst first over all path groups
proc path_table {file path_ends} {
  set rows {}
  foreach path_end $path_ends {
    set pins [data_pins $path_end]
    set owners [owners $pins]
    lappend rows [list [ps [$path_end slack]] [expr {[llength $owners] > 1 ? "yes" : "no"}] \
      [lindex $pins 0] [lindex $pins end] [join $owners " > "]]
  }
  set channel [open $file w]
  puts $channel [format "%9s  %-7s  %-64s  %-64s  %s" "slack ps" crosses startpoint endpoint owners]
  foreach row [lsort -real -index 0 $rows] {
    puts $channel [format "%9s  %-7s  %-64s  %-64s  %s" {*}$row]
  }
  close $channel
}

set search [list -group_path_count $path_count -endpoint_path_count 1]
set format {-fields {slew cap fanout} -format full_clock_expanded -digits 1}
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  dict set figures $check [list [ps $worst] [ps $total] $violators]
  if {abs($worst) > 1.0} {
    fail "no $check check is timed in $mode at $corner"
  } elseif {$worst < 0} {
    fail "$check slack $mode $corner is [ps $worst] ps at $violators endpoints"
  }

  logged $out_dir/$check.rpt [list report_checks -path_delay $side {*}$search {*}$format]
  path_table $out_dir/${check}_paths.rpt [find_timing_paths -path_delay $side {*}$search]

  # worst paths through any partition pin
  if {[dict size $partitions]} {
    set boundary [get_pins [lmap instance [dict keys $partitions] {string cat $instance /*}]]
    set crossing [find_timing_paths -path_delay $side -through $boundary {*}$search]
    path_table $out_dir/${check}_crossing.rpt $crossing
    set slacks [lmap path_end $crossing {$path_end slack}]
    dict lappend figures $check [expr {[llength $slacks] ? [ps [tcl::mathfunc::min {*}$slacks]] : "none"}]

    # The next search frees the paths found above.
    logged $out_dir/${check}_crossing.rpt \
      [list report_checks -path_delay $side -through $boundary {*}$search {*}$format]
  } else {
    dict lappend figures $check "-"
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
lassign [dict get $figures setup] setup_wns setup_tns setup_violators setup_crossing
lassign [dict get $figures hold] hold_wns hold_tns hold_violators hold_crossing
set channel [open $out_dir/summary.txt w]
puts $channel [format "%-10s %-5s %-6s %9s %12s %6s %9s %9s %12s %6s %9s %6s %7s %s" \
  $level $mode $corner $setup_wns $setup_tns $setup_violators $setup_crossing \
  $hold_wns $hold_tns $hold_violators $hold_crossing [expr {$unannotated + $partial}] \
  [format %.0f $seconds] $verdict]
close $channel

puts "flat timing of $level, $mode at $corner, from the $source files, in [format %.0f $seconds] s"
puts "setup WNS $setup_wns ps, TNS $setup_tns ps, $setup_violators violating endpoints, crossing $setup_crossing"
puts "hold  WNS $hold_wns ps, TNS $hold_tns ps, $hold_violators violating endpoints, crossing $hold_crossing"
puts "drivers unannotated $unannotated, partly $partial, driving no load $floating,\
  on abutted nets without a wire in $level $passing"
if {[llength $faults]} {
  exit 1
}
puts "FLAT STA PASS: $level $mode $corner"

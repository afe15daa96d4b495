# ============================================================================
# swap.tcl : replace plain flip-flops by scan flip-flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold. Both have
# only an inverted output, so QN keeps its net and the chain inverts at each
# stage. Scan inputs stay open until the chains are stitched by location after
# global placement. The reset synchronizers are DFFASRHQN cells and so stay
# out of the chains.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue

  set name   [$inst getName]
  set twin   [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan   [odb::dbInst_create $block $twin "$name.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan swap: $swapped flip-flops replaced, $remaining plain flip-flops left"
if {$remaining > 0} {
  error "scan swap left $remaining plain flip-flops"
}

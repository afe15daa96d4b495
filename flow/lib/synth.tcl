# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir build/$level

source flow/lib/kit.tcl
source flow/$level/setup.tcl

set rtl_files [lsort [glob rtl/*.sv]]
set libs      [kit_libs SS $vt_list]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs $sram_lib

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach block $hardened_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# Registers take the name of the signal that they hold, so that equivalence
# matches them by name.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty [lindex [kit_libs SS RVT] end] {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# The front end gives a hardened block's instances its generate variables as
# parameters, which the partition netlists do not have.
foreach block $hardened_blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $build_dir/synth_check.rpt check
tee -o $build_dir/synth_stat.rpt stat {*}$liberty_args -liberty $sram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

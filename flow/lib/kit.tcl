# ============================================================================
# kit.tcl : ASAP7 library and LEF file lists
# ============================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  build/kit

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The gzipped views are unpacked under build/kit by make, because ABC reads
# plain Liberty only.
proc kit_libs {corner vts} {
  global kit_lib_dir
  set files {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
    lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

set sram_lib     $kit_dir/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set tech_lef     $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef     $kit_dir/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

set vt_list      {RVT LVT SLVT}
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set port_buffer  {BUFx2_ASAP7_75t_R A Y}
set tap_cell     TAPCELL_ASAP7_75t_R
set site_name    asap7sc7p5t

# DFFHQx4 has no scan twin and the kit's scan flops have no asynchronous
# reset, so synthesis maps every register to DFFHQN.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Fill and decap cells, widest first
set fill_cells   {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

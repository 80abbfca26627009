# ============================================================================
# platform.tcl : ASAP7 views read by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# LEF
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty by corner
# LVT is read first, so that it sets the units and gives the flops and the
# clock buffers; SLVT is the faster flavour for critical paths.
set corner_tags {ss SS tt TT ff FF}
foreach {corner tag} $corner_tags {
  set liberty($corner) {}
  foreach vt {LVT SLVT} {
    lappend liberty($corner) \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set dont_use_cells {
  DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFL* DFFHQN*x2* DFFHQN*x3* DHL* DLL*
}

# Fixed cells
set tap_cell        TAPCELL_ASAP7_75t_L
set tie_high_cell   TIEHIx1_ASAP7_75t_L
set tie_low_cell    TIELOx1_ASAP7_75t_L
set plain_flop      DFFHQNx1_ASAP7_75t_L
set scan_flop       SDFHx1_ASAP7_75t_L
set site_name       asap7sc7p5t
set row_height      0.27

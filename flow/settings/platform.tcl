set platform $::env(PLATFORM_DIR)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_master fakeregfile_128x64
set sram_lef $platform/lef/$sram_master.lef

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# liberty by corner
set corner_tag(ss) SS
set corner_tag(tt) TT
set corner_tag(ff) FF
proc liberty_files {corner} {
  global platform corner_tag sram_master
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$corner_tag($corner)_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_$corner_tag($corner)_nldm_220123.lib
  }
  # the kit ships the register file at the typical corner only
  lappend files $platform/lib/NLDM/$sram_master.lib
  return $files
}

# routing tracks, from the technology LEF pitches
set tracks {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

# M2 carries seven tracks a row, with the wider FIRSTLASTPITCH at the rails
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

set tap_master TAPCELL_ASAP7_75t_R
set row_min_width 14.0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}

# spare group
# The kit has no two-input mux, so a select is built from the AO22 and an
# inverter. RVT keeps the idle spares' leakage low.
set spare_group {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  inv3 INVx3_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4f_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# fill and layout views
# Every threshold voltage needs fillers of its own implant.
set fill_cells {}
set cell_gds {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set layer_map $platform/KLayout/asap7.lyt
# the register file has no layout in the kit
set gds_allow_empty {fakeregfile.*}

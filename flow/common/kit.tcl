# ASAP7 PLATFORM
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t

# THRESHOLD FLAVOURS
# The first flavour gives taps, fillers and ties.
if {![info exists kit_vts]} {
  set kit_vts {RVT LVT SLVT}
}
set kit_tags {RVT R LVT L SLVT SL}

# LEF
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach kit_vt $kit_vts {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_tags $kit_vt]_1x_220121a.lef
}
set kit_sram_lef $kit_dir/lef/fakeregfile_128x64.lef

# LIBERTY BY CORNER
# The SRAM view comes last, because the first library read sets the units (ps, fF).
set kit_sram_lib $kit_dir/lib/NLDM/fakeregfile_128x64.lib
set kit_lib_base $kit_dir/lib/NLDM/asap7sc7p5t
foreach kit_corner {SS TT FF} {
  set kit_libs($kit_corner) {}
  foreach kit_vt $kit_vts {
    lappend kit_libs($kit_corner) \
      ${kit_lib_base}_SEQ_${kit_vt}_${kit_corner}_nldm_220123.lib \
      ${kit_lib_base}_INVBUF_${kit_vt}_${kit_corner}_nldm_220122.lib.gz \
      ${kit_lib_base}_AO_${kit_vt}_${kit_corner}_nldm_211120.lib.gz \
      ${kit_lib_base}_OA_${kit_vt}_${kit_corner}_nldm_211120.lib.gz \
      ${kit_lib_base}_SIMPLE_${kit_vt}_${kit_corner}_nldm_211120.lib.gz
  }
}

# CELL CHOICE
# Fractional drives crowd the pins, DFFHQx4 has no scan twin, and scan flops and clock
# gates are placed by the flow or the RTL, never chosen by the tools. Flops with an
# asynchronous clear serve the reset synchronizers alone.
set kit_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFL*
  DHL*
  DLL*
}

# SPECIAL CELLS
set kit_first [dict get $kit_tags [lindex $kit_vts 0]]
set kit_tap TAPCELL_ASAP7_75t_$kit_first
set kit_tie_high "TIEHIx1_ASAP7_75t_$kit_first H"
set kit_tie_low "TIELOx1_ASAP7_75t_$kit_first L"
set kit_port_buffer BUFx4_ASAP7_75t_$kit_first
set kit_fillers {}
foreach kit_vt $kit_vts {
  foreach kit_cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit_fillers ${kit_cell}_ASAP7_75t_[dict get $kit_tags $kit_vt]
  }
}

source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(SLICE_BUILD)

# NETLIST
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $kit_sram_lef
foreach lib $kit_libs(SS) {
  read_liberty $lib
}
read_liberty $kit_sram_lib
read_verilog $::env(SLICE_NETLIST)
link_design qu_slice

set ::env(SDC_MODE) layout
read_constraints $::env(SLICE_SDC)
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

# OUTLINE
# The outline holds the scan netlist at 52%, in a shape that keeps the die about four times
# as wide as tall. The width is a whole number of sites and of M3 and M5 track steps
# (182 x 0.432 um), the height 435 rows.
set die_width 78.624
set die_height 117.45
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# SRAMS
# Both SRAMs sit on the south edge, one flush with each side, with their pin edge facing the
# logic between them. The west one is mirrored for that.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
set sram_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $srams 0]] getMaster] getWidth]]
place_macro -macro_name [lindex $srams 0] -location [list 0 0] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list [expr {$die_width - $sram_width}] 0] -orientation R0 -exact
foreach name $srams {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap -halo_width_x 2 -halo_width_y 2

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# MACRO CHECK
# The SRAMs sit on whole rows.
check_macros 0 0.27

write_db $build/1_floorplan.odb

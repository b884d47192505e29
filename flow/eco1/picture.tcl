source flow/common/kit.tcl
set eco_build $::env(ECO_BUILD)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_lef views/thermal_droop_sensor.lef
read_def $eco_build/route.def

# PATCH AREA
# The ECO's new cells, highlighted, in the box that holds them with 5 um around it
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match {u_ring_client.peak*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set area [list \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - 5}] [expr {max(0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - 5)}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + 5}] [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + 5}]]
puts "patch area: $area"
select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_ring_client.peak* -highlight 0
select -type Inst -name u_ring_client.reading_taken* -highlight 0
select -type Inst -name spare_* -highlight 1
# Cells only: the wires would hide the highlight.
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -area $area -resolution 0.03 $eco_build/patch.png
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution 0.12 $eco_build/route.png

source flow/common/kit.tcl
set eco_build $::env(ECO_BUILD)
set eco_tag [file tail $eco_build]

# Late change 2's edits are a fixed list. Late change 3 finds its own on the routed top before the
# change and writes them beside its database, and its rule names that file in ECO_EDIT_LIST.
if {[info exists ::env(ECO_EDIT_LIST)]} {
  set file [open $::env(ECO_EDIT_LIST)]
  set eco_edits [string trim [read $file]]
  close $file
} else {
  source flow/eco2/edits.tcl
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_lef views/thermal_droop_sensor.lef
read_def $eco_build/route.def
set block [ord::get_db_block]

# PATCH AREA
# The spares that took the change and the new nets, in the box that holds the edited cells with
# 5 um around it
set xs {}
set ys {}
foreach {name pin net} $eco_edits {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  if {[string match spare_* $name]} {
    select -type Inst -name $name -highlight 0
  }
  if {[string match ${eco_tag}_* $net]} {
    select -type Net -name $net -highlight 1
  }
}
set area [list \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - 5}] [expr {max(0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - 5)}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + 5}] [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + 5}]]
puts "patch area: $area"
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -area $area -resolution 0.08 $eco_build/patch.png

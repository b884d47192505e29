# Lays the wiring of the touched nets again, below M7, while every other wire is held: each other
# net is made special with its shapes as special wires, which the router neither moves nor routes.
# The touched nets' wiring is then spliced into the released DEF by scripts/eco2_splice.py.
set ::clock_tree_built 1
set eco_build $::env(ECO_BUILD)
set eco_tag [file tail $eco_build]
set top_build $eco_build
set top_stage_in connect
set top_sdc_mode func
source flow/top/load.tcl
set block [ord::get_db_block]

set file [open $eco_build/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      } else {
        odb::dbSBox_create $special $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "$eco_tag: $held nets held as special wiring"

# TOUCHED NETS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_net_routing -layers M2-M6 [get_nets [dict keys $touched]]
global_route
detailed_route -output_drc $eco_build/route_drc.rpt -bottom_routing_layer M2 -verbose 1

set markers [detailed_route_num_drvs]
puts "$eco_tag: $markers violations left"
write_def $eco_build/route_touched.def

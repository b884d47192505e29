# Routes the nets that the ECO touched: every net on a new cell and every released net that lost
# a pin. Each is edited within the router's incremental session, its wires destroyed, and routed
# again among the released wiring.
set ::clock_tree_built 1
set top_stage_in hold
set top_sdc_mode func
source flow/top/load.tcl
source $top_build/cones.tcl
set block [ord::get_db_block]
set new_registers [dict create]
foreach sink $eco_sinks {
  if {[lindex $sink 1] eq "new"} {
    dict set new_registers [lindex $sink 0] 1
  }
}

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco1_* $name] && ![string match spare_* $name] && ![dict exists $new_registers $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set file [open $top_build/lost_pins.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $file

# ROUTING
# A pin of each net is taken off and put back inside the session, so that the router sees the
# net as edited.
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $top_build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ROUTE CHECKS
set markers [detailed_route_num_drvs]
puts "eco: $markers violations left"
set antennas [check_antennas]
puts "eco: $antennas antenna violations"
check_placement
connect_supplies

save_stage route
write_def $top_build/route.def
write_verilog $top_build/route.v

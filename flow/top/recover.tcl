# Setup is judged at SS and hold at FF, on the routed top's extracted wires, in the functional mode.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl
set block [ord::get_db_block]
foreach corner_name $top_corners {
  read_spef -corner $corner_name $top_build/route.spef
}
read_port_budgets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# POWER RECOVERY
# Cells on paths with slack are sized down or moved to a higher threshold. The setup margin
# keeps what the port budgets' reference register and the rerouted wires may take, and hold
# keeps the ECO stage's margin.
set recover_margin [expr {[info exists ::env(TOP_RECOVER_MARGIN)] ? $::env(TOP_RECOVER_MARGIN) : 15}]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
remove_fillers
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_hold 3.0

# PLACEMENT OF THE CHANGED CELLS
# Cells that recovery left alone are locked, so that only new and resized ones move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $kit_fillers
check_placement
connect_supplies
puts "recover: [llength $changed] cells added or resized"

# ROUTING OF THE TOUCHED NETS
# Every net at a new or resized cell loses its wires and is routed again, and so does every net
# whose pins changed, as where recovery took a buffer out.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "recover: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $top_build/recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ROUTE CHECKS
set markers [detailed_route_num_drvs]
if {$markers} {
  error "recover: $markers violations left"
}
set antennas [check_antennas]
if {$antennas} {
  error "recover: $antennas antenna violations"
}
check_placement
connect_supplies

save_stage recover
write_def $top_build/recover.def
write_verilog $top_build/recover.v

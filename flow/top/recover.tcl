# Setup is judged at SS and hold at FF, on the routed top's extracted wires, in the functional mode.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in detail
set top_sdc_mode func
source flow/top/load.tcl
read_spef -corner SS $top_build/detail.spef
read_spef -corner FF $top_build/detail.spef
read_port_budgets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SURPLUS HOLD BUFFERS
# Hold was repaired before routing on estimated wires and clock arrivals, and on the extracted
# wires at FF the worst hold path through most hold buffers keeps 20 to 70 ps. A hold buffer
# comes out if that path keeps 15 ps without its delay, which leaves room for the wires routed
# again. Each is judged on the timing left by the ones taken out before it.
set block [ord::get_db_block]
set hold_keep 15.0
set touched [dict create]
set surplus 0
global_route -start_incremental
remove_fillers
foreach name [lsort -dictionary [lmap cell [get_cells hold*] {get_full_name $cell}]] {
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
  if {[$path slack] * 1e12 - $delay < $hold_keep} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  set before [llength [$block getInsts]]
  remove_buffers [get_cells $name]
  if {[llength [$block getInsts]] != $before - 1} {
    error "recover: $name was not removed alone"
  }
  incr surplus
}
puts "recover: $surplus hold buffers removed"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $top_build/recover_surplus_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "recover: [dict size $touched] nets routed again, [detailed_route_num_drvs] violations"

# REPAIR AND RECOVERY ON THE ROUTED TOP
# Each round repairs setup, then hold, on the extracted wires, routes the touched nets again and
# extracts them, and a round that loses is undone. Hold may take the kit's delay cells, and ends
# that meet its margin get no padding. The first round gives the slack above the margin back for
# area and power. The margins are the hold ECO's 3 ps and 10 ps of setup for the port budgets'
# reference register, which the sign-off picks on its own extraction.
unset_dont_use $hold_delay_cells
repair_routed_timing -setup_margin 10 -hold_margin 3 -recover -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set_dont_use $hold_delay_cells

# FILLERS
# Fillers go back into the gaps, and the router checks the wiring beside them.
filler_placement $kit_fillers
connect_supplies
detailed_route -output_drc $top_build/recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# MARKERS
# A marker left beside a slice's pin names the top's net that runs into the slice's own wiring.
# That net loses its wires and is routed again from new guides, up to three times.
for {set round 0} {$round < 3 && [detailed_route_num_drvs] > 0} {incr round} {
  set report [open $top_build/recover_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:[^\s]+} [read $report]]]
  close $report
  global_route -start_incremental
  foreach item $nets {
    set net [$block findNet [string range $item 4 end]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $top_build/recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "recover: markers round $round, [llength $nets] nets routed again, [detailed_route_num_drvs] violations"
}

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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage route
write_def $top_build/route.def
write_verilog $top_build/route.v

# The fast corner alone is loaded, in the functional mode. Final timing then checks setup
# at SS.
set top_corners {FF}
set ::clock_tree_built 1
set top_stage_in detail
set top_sdc_mode func
source flow/top/load.tcl
set block [ord::get_db_block]
read_spef $top_build/detail.spef
read_port_budgets

# HOLD REPAIR
# The routed top keeps 3 ps of hold at FF. Global route repairs with 8 ps, and routing took up
# to 5 ps from 99% of the ends near hold and up to 18 ps from the rest. Each end under the
# margin gets a buffer ahead of its pin, up to three rounds. repair_timing, run here on the
# extracted wires, padded over 5,000 ends that the reports put above the margin.
set hold_margin 3.0
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
remove_fillers

# SURPLUS HOLD BUFFERS
# The inputs got their hold buffers before routing, on estimated clock arrivals. On the extracted
# wires at FF the network and credit inputs keep 40 to 55 ps of hold, and at SS the same buffers
# set the top's worst setup. A hold buffer in the chain of buffers between an input and its first
# logic cell comes off, nearest the logic first, if the worst hold path through it keeps 25 ps
# without its delay. Only paths from that input pass through such a buffer, and an input's hold
# budget is the same in both modes, so the functional mode judges it. Test inputs, which work only
# in shift, keep theirs. The 25 ps leave room for rerouted wires and for the port budgets'
# reference register, which the sign-off picks on its own extraction.
set hold_keep 25.0
set candidates {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {scan_en test_mode} || [string match scan_in* $name]} {
    continue
  }
  set nets [list [[$block findBTerm $name] getNet] 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {[string match hold* [$inst getName]] && [llength [$next getITerms]] == 2 \
        && [llength [$next getBTerms]] == 0} {
        lappend candidates [list [$inst getName] $depth]
      }
      lappend nets $next [expr {$depth + 1}]
    }
  }
}
set surplus {}

# Signal nets whose wires the routing step below destroys and routes again
set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::touched [$net getName] 1
    }
  }
}
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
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
  touch_nets [$block findInst $name]
  set before [llength [$block getInsts]]
  remove_buffers [get_cells $name]
  if {[llength [$block getInsts]] != $before - 1} {
    error "eco: $name was not removed alone"
  }
  lappend surplus $name
}
puts "eco: [llength $surplus] of [llength $candidates] hold buffers at the inputs removed"
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach path $ends {
    set pin [$path pin]
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      puts "eco: $name is a port, left as it is"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold -net_name eco_hold
    puts [format "eco: round %d, %s at %.1f ps" $round $name [expr {[$path slack] * 1e12}]]
    incr count
  }
  puts "eco: round $round buffered $count ends"
}

# PLACEMENT OF THE NEW CELLS
# Cells that the repair left alone are locked, so that only new and resized ones move.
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
puts "eco: [llength $changed] cells added or resized"

# ROUTING OF THE TOUCHED NETS
# Every net at a new or resized cell, or at a removed buffer, loses its wires and is routed again.
foreach inst $changed {
  touch_nets $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $top_build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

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

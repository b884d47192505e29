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
# again. Each is judged on the timing left by the ones taken out before it. Only the functional
# mode is loaded here, so a buffer in a chain that ends at a scan input or a scan output keeps
# its place, and so does every buffer that the shift mode needs (flow/top/shift_keep.tcl):
# without both, shift hold fell to -43 ps.
set block [ord::get_db_block]
proc feeds_scan {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate* [$load getName]]} {
        return 1
      }
      if {[string match hold* [$load getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}
set shift_file [open $top_build/shift_keep.txt]
set shift_needed [dict create]
foreach name [split [string trim [read $shift_file]] \n] {
  dict set shift_needed $name 1
}
close $shift_file
set hold_keep 15.0
set touched [dict create]
set surplus 0
set kept_for_scan 0
global_route -start_incremental
remove_fillers
foreach name [lsort -dictionary [lmap cell [get_cells hold*] {get_full_name $cell}]] {
  if {[dict exists $shift_needed $name] || [feeds_scan [$block findInst $name]]} {
    incr kept_for_scan
    continue
  }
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
puts "recover: $surplus hold buffers removed, $kept_for_scan kept on scan paths"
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

# HOLD AT THE INPUTS
# A path from an input counts from the port budgets' reference register, with no common clock
# path to give back, so both whole clock paths count, and the sign-off reads them on its own
# extraction: on release 2.2's first top with late change 3 it read the hold of two
# net_out_credit ends 6.6 and 6.8 ps shorter than this stage did. An end fed from an input
# that keeps less than 10 ps of hold (3 ps and 7) gets a buffer ahead of its pin, and keeps it
# only while its setup from that input keeps the 10 ps margin. The new nets are routed with
# the fillers' check below.
set input_hold_margin 10.0
set input_setup_margin 10.0
proc input_end_slack {from pin type} {
  set path [lindex [find_timing_paths -from $from -to $pin -path_delay $type -group_path_count 1] 0]
  return [expr {[$path slack] * 1e12}]
}
set block [ord::get_db_block]
set pads {}
global_route -start_incremental
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $input_hold_margin] {
  set pin [$path pin]
  set from [[$path startpoint] pin]
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    puts "recover: $name is a port, left as it is"
    continue
  }
  set hold_before [input_end_slack $from $pin min]
  set setup_before [input_end_slack $from $pin max]
  lassign [$iterm getAvgXY] found x y
  set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name input_hold -net_name input_hold]
  set hold_after [input_end_slack $from $pin min]
  set setup_after [input_end_slack $from $pin max]
  set line [format "%s from %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" $name \
    [get_full_name $from] $hold_before $hold_after $setup_before $setup_after]
  if {$setup_after < $input_setup_margin} {
    set before [llength [$block getInsts]]
    remove_buffers [get_cells [$pad getName]]
    if {[llength [$block getInsts]] != $before - 1} {
      error "recover: [$pad getName] was not removed alone"
    }
    puts "recover: no input hold buffer at $line"
    continue
  }
  lappend pads $pad
  puts "recover: input hold buffer at $line"
}
set pad_names [lmap pad $pads {$pad getName}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $pad_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The buffers are legalized alone (a first form locked them too, and the router then found no
# access to a pin left off the rows, DRT-0073). Their nets are routed again, and so are the nets of
# every cell within 1 um of a buffer, so that the router may also move the wires beside it.
set halo [ord::microns_to_dbu 1.0]
set near {}
foreach pad $pads {
  set box [$pad getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      lappend near $inst
    }
  }
}
set rerouted [dict create]
foreach inst $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "recover: [llength $pads] input hold buffers, [dict size $rerouted] nets around them routed again"

# FILLERS
# Fillers go back into the gaps, and the router checks the wiring beside them.
filler_placement $kit_fillers
connect_supplies
detailed_route -output_drc $top_build/recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# MARKERS AT THE SLICES' ABSTRACT
# A marker between a top net and a slice alone lies against the slice's abstract, whose M4
# obstruction starts 0.048 um inside the pin edge over whole groups of pins, where the slice's
# own wires at those pins lie 0.1 um and more inside. These are listed for the layout check of
# the merged GDS and not counted here. Any other marker stops the run.
set report [open $top_build/recover_drc.rpt]
set text [read $report]
close $report
set slice_markers {}
set other_markers 0
foreach {-> type sources box} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)\n\s*bbox = ([^\n]+)} $text] {
  if {[regexp {^net:(\S+) inst:(u_slice\d) *$} $sources -> net slice]} {
    lappend slice_markers "$type $net $slice $box"
  } else {
    incr other_markers
  }
}
set list_file [open $top_build/recover_slice_markers.txt w]
puts $list_file [join $slice_markers \n]
close $list_file
puts "recover: [llength $slice_markers] markers against a slice's abstract, $other_markers others"

# ROUTE CHECKS
set markers [detailed_route_num_drvs]
if {$markers != [llength $slice_markers] || $other_markers} {
  error "recover: $markers violations left, [llength $slice_markers] of them against a slice's abstract"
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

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

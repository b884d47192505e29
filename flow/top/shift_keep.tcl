# Both corners, in the shift mode, on the routed top's extracted wires.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in detail
set top_sdc_mode scan_shift
source flow/top/load.tcl
read_spef -corner SS $top_build/detail.spef
read_spef -corner FF $top_build/detail.spef
read_port_budgets

# HOLD BUFFERS THAT SHIFT NEEDS
# The recovery stage times the functional mode only. A hold buffer stays if the worst shift
# hold path through it would keep less than 15 ps without every hold buffer on that path, so
# that a chain of them is judged whole.
set hold_keep 15.0
set kept {}
foreach name [lsort -dictionary [lmap cell [get_cells hold*] {get_full_name $cell}]] {
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  set arrivals [dict create]
  set buffers 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    dict set arrivals $pin [get_property $point arrival]
  }
  foreach pin [dict keys $arrivals] {
    if {[regexp {^(hold[^/]*)/Y$} $pin -> buffer] && [dict exists $arrivals $buffer/A]} {
      set buffers [expr {$buffers + [dict get $arrivals $pin] - [dict get $arrivals $buffer/A]}]
    }
  }
  if {[$path slack] * 1e12 - $buffers < $hold_keep} {
    lappend kept $name
  }
}
set list_file [open $top_build/shift_keep.txt w]
puts $list_file [join $kept \n]
close $list_file
puts "shift keep: [llength $kept] hold buffers needed by shift hold"

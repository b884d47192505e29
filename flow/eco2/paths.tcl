# Times what the change added, in one mode and corner: the two crossings of the top and every
# sink of the clock leaf that the new flop joined.
set ::clock_tree_built 1
set top_corners [list $::env(REPORT_CORNER)]
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl
read_spef $top_build/route.spef
read_port_budgets
set delay [expr {$::env(REPORT_CORNER) eq "FF" ? "min" : "max"}]

# CROSSINGS
# EVENT_HOLD from the core-side register to the notifier's send decision, and EVENT_WAITING from
# the notifier's pending events to the read data at the west end
foreach {name through} {
  event_hold spare_5_26/B
  event_waiting spare_3_30/A2
} {
  # Release 2.0's top, timed for comparison, has neither: there the spare pin is tied.
  set path [lindex [find_timing_paths -through [get_pins -quiet $through] -path_delay $delay] 0]
  if {$path eq ""} {
    puts "crossing $name absent"
    continue
  }
  puts [format "crossing %s %s %.1f" $name $delay [get_property $path slack]]
  report_checks -through [get_pins $through] -path_delay $delay -format full_clock_expanded -digits 1
}

# SINKS OF THE TOUCHED CLOCK LEAF
set leaf clknet_leaf_8_clk_trunk001_out_leaf_out
foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
  set inst [get_cells -of_objects $pin]
  set data [get_pins -of_objects $inst -filter "direction == input && name != CLK"]
  set path [lindex [find_timing_paths -to $data -path_delay $delay] 0]
  if {$path eq ""} {
    puts "leaf sink [get_full_name $inst] $delay untimed"
    continue
  }
  set slack [get_property $path slack]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "leaf sink %s %s slack %.1f clock %.1f" [get_full_name $inst] $delay $slack $arrival]
}

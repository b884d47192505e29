# CLOCK BALANCE
# Late arrival of the core clock at the top's registers and at the slices' registers, the
# latter taken as the arrival at the slice pin plus the slice view's max clock-tree path at
# the slew there. The registers on port paths must lie near their mean arrival.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The view's max clock-tree path, as lists of input slews and latencies. Flat timing put the
# mean late arrival of a slice's registers within 1 ps of it. The mean of the min and max
# paths comes out 22 ps early, which makes the slices late against the top.
proc view_latency_table {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;[^v]*cell_rise\((\w+)\)[^v]*values\("([^"]*)"} $text -> template values]} {
    error "balance: no max clock-tree path in $lib_file"
  }
  if {![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> slews]} {
    error "balance: no template $template in $lib_file"
  }
  return [list [split $slews ,] [split $values ,]]
}

# Late arrival at a slice's registers, from the arrival and slew at its clock pin
proc slice_register_arrival {pin_name} {
  lassign $::slice_latency_table slews values
  set pin [get_pins $pin_name]
  set slew [get_property $pin slew_max_rise]
  set last [expr {[llength $slews] - 2}]
  for {set k 0} {$k < $last && $slew > [lindex $slews [expr {$k + 1}]]} {incr k} {}
  set x0 [lindex $slews $k]
  set x1 [lindex $slews [expr {$k + 1}]]
  set y0 [lindex $values $k]
  set y1 [lindex $values [expr {$k + 1}]]
  set latency [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  return [expr {[clock_arrival $pin] + $latency}]
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

set balance_lib $::env(SLICE_LIB)
if {[info exists top_corners] && [llength $top_corners] == 1} {
  set balance_lib [string map [list _SS.lib _[lindex $top_corners 0].lib] $balance_lib]
}
set slice_latency_table [view_latency_table $balance_lib]
set slice_pins [lsort -dictionary [lmap pin [get_pins u_slice*/clk] {get_full_name $pin}]]
set tap_x {}
set slice_arrivals {}
foreach name $slice_pins {
  lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
  lappend tap_x [ord::dbu_to_microns $x]
  lappend slice_arrivals [slice_register_arrival $name]
}

set top_arrivals {}
for {set k 0} {$k < 8} {incr k} {
  set group($k) {}
}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] || [get_property [get_cells -of_objects $pin] ref_name] eq "qu_slice"} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  lappend top_arrivals $arrival
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set best 0
  for {set k 1} {$k < 8} {incr k} {
    if {abs($x - [lindex $tap_x $k]) < abs($x - [lindex $tap_x $best])} {
      set best $k
    }
  }
  lappend group($best) $arrival
}

foreach name $slice_pins {
  puts [format "balance: %s slew %.1f ps" $name [get_property [get_pins $name] slew_max_rise]]
}
puts "balance: tap  slice_regs  top_mean  top_min  top_max  top_mean-slice"
for {set k 0} {$k < 8} {incr k} {
  lassign [spread $group($k)] mean low high
  set slice_arrival [lindex $slice_arrivals $k]
  puts [format "balance: %3d  %10.1f  %8.1f  %7.1f  %7.1f  %14.1f" $k $slice_arrival $mean $low $high [expr {$mean - $slice_arrival}]]
}
lassign [spread $top_arrivals] top_mean top_low top_high
lassign [spread $slice_arrivals] slice_mean slice_low slice_high
set low [expr {min($top_low, $slice_low)}]
set high [expr {max($top_high, $slice_high)}]
puts [format "balance: top registers %.1f to %.1f ps, mean %.1f" $top_low $top_high $top_mean]
puts [format "balance: slice registers %.1f to %.1f ps, mean %.1f" $slice_low $slice_high $slice_mean]
puts [format "balance: top mean minus slice mean %.1f ps, spread over both %.1f ps" [expr {$top_mean - $slice_mean}] [expr {$high - $low}]]

# Registers on port paths of the core clock
set port_registers [concat \
  [get_fanout -from [get_ports {core* net_in* net_out_credit}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {core* net_in_credit net_out_valid net_out_flit*}] -startpoints_only -only_cells]]
set core_registers {}
foreach cell [all_registers -clock clk -cells] {
  dict set core_registers [get_full_name $cell] 1
}
set port_arrivals {}
foreach cell $port_registers {
  if {![dict exists $core_registers [get_full_name $cell]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {$pin eq ""} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend port_arrivals $arrival
  }
}
lassign [spread $port_arrivals] port_mean port_low port_high
puts [format "balance: %d port registers %.1f to %.1f ps, mean %.1f, widest %.1f ps from it" \
  [llength $port_arrivals] $port_low $port_high $port_mean [expr {max($port_high - $port_mean, $port_mean - $port_low)}]]

# Times the raw resets into the top's registers at SS in func, with the constraints of
# TOP_SDC: the worst path from each reset port, its arrival against the bound, and the
# endpoints that miss.
set ::clock_tree_built 1
set top_corners SS
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl
read_spef $top_build/route.spef
read_port_budgets

foreach port {rst_n ring_rst_n} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set missed 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr missed
    }
  }
  set worst [lindex $paths 0]
  if {$worst eq ""} {
    error "resets: no timed path from $port"
  }
  puts [format "reset %s: %d endpoints, worst slack %.1f ps, arrival %.1f ps, required %.1f ps at %s, %d missed" \
    $port [llength $paths] [get_property $worst slack] [get_property $worst arrival] [get_property $worst required] \
    [get_full_name [get_property $worst endpoint]] $missed]
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
}

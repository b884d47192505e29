source flow/common/kit.tcl

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set top_netlist $::env(MODEL_TOP_NETLIST)
set top_sdc constraints/bobolink_qu.sdc
if {[info exists ::env(MODEL_SDC)]} {
  set top_sdc $::env(MODEL_SDC)
}
set inputs [list $top_netlist]
if {$side eq "top"} {
  lappend inputs $::env(MODEL_TOP_SPEF) $::env(MODEL_SLICE_LIB) $top_sdc
} else {
  lappend inputs $::env(MODEL_LIB) $::env(MODEL_CLOCKS)
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "model timing: missing input $input"
    exit 1
  }
}

# DESIGN
# The routed top with the slices' views, or the unit's model alone in a wrapper that has
# the top's ports.
if {$side eq "top"} {
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_SLICE_LIB)
  read_liberty views/thermal_droop_sensor_[string tolower $corner].lib
  read_verilog $top_netlist
  link_design bobolink_qu
  read_spef $::env(MODEL_TOP_SPEF)

  # The model's own constraints: func, drivers left out, budgets from the built tree.
  set ::clock_tree_built 1
  set ::env(SDC_MODE) func
  set ::env(SDC_NO_DRIVERS) 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
} else {
  read_liberty $::env(MODEL_LIB)
  set header {}
  set connections {}
  set netlist [open $top_netlist]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend header "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [file join $::env(MODEL_OUT) unit_model.v]
  set file [open $wrapper w]
  puts $file "module unit_model ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
  puts $file [join $header \n]
  puts $file "  bobolink_qu u_unit ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design unit_model

  # The top's settings that reach the model's pins. Its checks already hold the unit's
  # derate and its delay arcs do not, so the derate goes on cell delays alone, as at the chip.
  # The port clocks are those of the top's written constraints in func.
  set file [open $::env(MODEL_CLOCKS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^create_clock .*\[get_ports } $line]} {
      eval $line
    }
  }
  close $file
  foreach clock {clk ring_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
      puts "model timing: $::env(MODEL_CLOCKS) creates no $clock"
      exit 1
    }
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_load 4 [get_ports {core*_req_ready core*_rsp_valid core*_rsp_status* core*_rsp_warp* core*_rsp_tag* core*_rsp_data*}]
  set_load 4 [get_ports {net_in_credit net_out_valid net_out_flit*}]
  set_load 8 [get_ports {ring_out_valid ring_out_data* scan_out*}]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  foreach clock {clk ring_clk} {
    set_input_delay 0 -clock $clock [get_ports -filter "direction == input" [expr {$clock eq "clk" ? "core* net_*" : "ring_in_*"}]]
    set_output_delay 0 -clock $clock [get_ports -filter "direction == output" [expr {$clock eq "clk" ? "core* net_*" : "ring_out_*"}]]
  }
}
set_clock_uncertainty 0 [all_clocks]

# FIGURES
# Each interface's worst input and output, with the budget taken out, so that both sides
# give the same figures. An input's setup or hold figure is its requirement against the
# clock at the port; an output's is its clock-to-output time.
proc worst_path {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

proc picoseconds {value} {
  return [expr {[sta::time_sta_ui $value]}]
}

set groups {}
for {set k 0} {$k < 8} {incr k} {
  lappend groups core$k clk "core${k}_*"
}
lappend groups net clk "net_*" ring ring_clk "ring_in_* ring_out_*"

set failures 0
foreach {group clock pattern} $groups {
  set period [get_property [get_clocks $clock] period]
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      puts "model timing: $group has no ${direction}s"
      incr failures
      continue
    }
    foreach kind {max min} {
      if {$direction eq "input"} {
        set path_end [worst_path $kind -from $ports -to [get_clocks $clock]]
      } else {
        set path_end [worst_path $kind -from [get_clocks $clock] -to $ports]
      }
      if {$path_end eq ""} {
        puts "model timing: $group has no $kind path on its ${direction}s"
        incr failures
        continue
      }
      set path [$path_end path]
      set points [get_property $path_end points]
      set start [get_property [lindex $points 0] arrival]
      set slack [picoseconds [$path_end slack]]
      set arrival [picoseconds [$path arrival]]
      set port [get_full_name [get_property [lindex $points [expr {$direction eq "input" ? 0 : "end"}]] pin]]
      if {$direction eq "input" && $kind eq "max"} {
        set figure [expr {$period - $slack - $start}]
        set name setup
      } elseif {$direction eq "input"} {
        set figure [expr {$start - $slack}]
        set name hold
      } else {
        set figure $arrival
        set name [expr {$kind eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
      }
      puts [format "figure %s %s %s %.2f %s" $corner $group $name $figure $port]
    }
  }
}
if {$failures} {
  puts "model timing: $failures failed"
  exit 1
}

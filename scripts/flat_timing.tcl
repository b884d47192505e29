source flow/common/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc_files [list $::env(FLAT_SDC)]
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  lappend sdc_files {*}$::env(FLAT_EXTRA_SDC)
}
foreach input [concat [list $top_netlist $top_spef $slice_netlist $slice_spef] $sdc_files] {
  if {![file readable $input]} {
    puts "flat timing: missing input $input"
    exit 1
  }
}

# LIBRARIES OF ONE CORNER
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty views/thermal_droop_sensor_[string tolower $corner].lib
read_liberty $kit_sram_lib

# DESIGN
read_verilog $slice_netlist
read_verilog $top_netlist
link_design bobolink_qu

# PARASITICS
read_spef $top_spef
set slices [lsort [lmap cell [get_cells -filter "ref_name == qu_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "flat timing: expected eight slices, found [llength $slices]"
  exit 1
}
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival, so the parasitics come first.
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# In func, scan_en is held at 0, so every scan flop takes D and no data enters at SI. The
# slices' views leave the shift paths out, and flat timing does too, in this mode only.
if {$mode eq "func"} {
  set_false_path -to [get_pins -hierarchical */SI]
}

# SLICE PORT BUDGETS
# With FLAT_BUDGETS set, the run only splits the setup paths through each group of slice pins
# where they cross the slice's edge, into the delay on the top's side and the delay inside the
# slice from the launching clock pin to the endpoint, each at its worst over all eight slices,
# so that the slice's port budgets can be set between them. The edge is taken at the first cell
# pin past it.
if {[info exists ::env(FLAT_BUDGETS)]} {
  set groups {
    park_inputs in {park_*}
    other_inputs in {write_* read_valid read_row* wake_* replay_take done_* rst_n}
    outputs out {read_data* replay_valid replay_index* replay_dir replay_queue* replay_warp* replay_tag* replay_data* replay_ticket*}
  }
  puts [format "%-14s %8s %10s %10s %10s %10s" group paths top_ps slice_ps sum_ps slack_ps]
  foreach {group direction patterns} $groups {
    set pins {}
    foreach slice $slices {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $slice/$pattern]
      }
    }
    set top_part 0.0
    set slice_part 0.0
    set longest 0.0
    set worst_slack ""
    set count 0
    foreach path_end [find_timing_paths -path_delay max -through $pins -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set points [get_property $path_end points]
      set launch [[lindex $points 0] arrival]
      set arrival [[lindex $points end] arrival]
      set first_inside [regexp {^u_slice[0-9]+/} [get_full_name [[lindex $points 0] pin]]]
      set edge ""
      foreach point $points {
        set inside [regexp {^u_slice[0-9]+/} [get_full_name [$point pin]]]
        if {$inside != $first_inside} {
          set edge [$point arrival]
          break
        }
      }
      if {$edge eq ""} {
        continue
      }
      if {$direction eq "in"} {
        set top_part [expr {max($top_part, $edge - $launch)}]
        set slice_part [expr {max($slice_part, $arrival - $edge)}]
      } else {
        set slice_part [expr {max($slice_part, $edge - $launch)}]
        set top_part [expr {max($top_part, $arrival - $edge)}]
      }
      set slack [$path_end slack]
      set longest [expr {max($longest, $arrival - $launch)}]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
      incr count
    }
    if {$count == 0} {
      puts "flat timing: no setup path through the $group of the slices"
      exit 1
    }
    puts [format "%-14s %8d %10.1f %10.1f %10.1f %10.1f" $group $count [expr {$top_part * 1e12}] \
      [expr {$slice_part * 1e12}] [expr {$longest * 1e12}] [expr {$worst_slack * 1e12}]]
  }
  exit 0
}

# WHOLE DESIGN
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# SLICE BOUNDARIES
# Paths into and out of each slice copy, through its pins other than the clock.
set failures 0
set table {}
foreach slice $slices {
  set boundary [get_pins -filter "name != clk" $slice/*]
  set row [list $slice]
  foreach kind {max min} {
    set slack [worst $kind -through $boundary]
    if {$slack eq ""} {
      puts "flat timing: $slice has no $kind path through its pins"
      incr failures
      lappend row -
      continue
    }
    lappend row [format %.1f $slack]
    if {$slack < 0} {
      incr failures
    }
  }
  lappend table $row
}

set setup [worst max]
set hold [worst min]
foreach figure [list $setup $hold] {
  if {$figure eq "" || $figure < 0} {
    incr failures
  }
}

puts "flat timing, $mode at $corner"
puts [format "%-10s %12s %12s" instance setup_ps hold_ps]
foreach row $table {
  puts [format "%-10s %12s %12s" {*}$row]
}
puts [format "%-10s %12s %12s" design [format %.1f $setup] [format %.1f $hold]]
if {$failures} {
  puts "flat timing: $failures failed"
  exit 1
}
puts "flat timing: pass"

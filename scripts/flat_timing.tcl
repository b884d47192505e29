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

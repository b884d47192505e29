source flow/common/kit.tcl

set mode $::env(SDC_CHECK_MODE)
set corner $::env(SDC_CHECK_CORNER)
set sdc $::env(SDC_CHECK_FILE)
set netlist $::env(SDC_CHECK_NETLIST)
set spef $::env(SDC_CHECK_SPEF)
set slice_views $::env(SDC_CHECK_SLICE_VIEWS)
foreach input [list $sdc $netlist $spef] {
  if {![file readable $input]} {
    puts "sdc check: missing input $input"
    exit 1
  }
}

# PLAIN CONSTRAINTS
# The file must stand alone: no sourced file and no procedure outside the SDC commands.
set file [open $sdc]
set text [read $file]
close $file
set faults [regexp -all -line {^\s*(source|proc|package)\M} $text]
if {$faults || [string first /opt/signoff $text] >= 0} {
  puts "sdc check: $sdc sources other files or defines procedures"
  exit 1
}

# DESIGN AT ONE CORNER
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty $slice_views/qu_slice_$corner.lib
read_liberty views/thermal_droop_sensor_[string tolower $corner].lib
read_verilog $netlist
link_design bobolink_qu
read_spef $spef

# An object that matches nothing is only a warning here, which the make target fails on.
if {[catch {read_sdc $sdc} message]} {
  puts "sdc check: $message"
  exit 1
}

# SLACK
set failures 0
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "sdc check: no $kind path at $corner"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[sta::time_sta_ui [$path slack]]}]
  puts [format "sdc check: %s %s %s slack %+.1f ps at %s" $mode $corner \
    [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}
set clocks [llength [all_clocks]]
puts "sdc check: $mode, $clocks clocks"
if {$failures} {
  puts "sdc check: $failures failed"
  exit 1
}
puts "sdc check: pass"

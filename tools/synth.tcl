# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
# Run from the repository root. LEVEL is qu_slice or bobolink_qu.
set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

source flow/common/kit.tcl
set_thread_count 4

# LIBRARIES
# The SRAM view comes last, since the first library sets the time unit.
read_lef -tech $kit_tech_lef
read_lef -library [concat $kit_cell_lefs [list $kit_sram_lef]]
foreach lib $kit_libs(SS) {
  read_liberty $lib
}
read_liberty $kit_sram_lib
if {$level eq "bobolink_qu"} {
  read_liberty views/thermal_droop_sensor_ss.lib
}
set_dont_use $kit_dont_use

# REGISTERS
# Registers keep their names, places and polarity, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
if {$level eq "bobolink_qu"} {
  read_rtl -top $level -blackbox qu_slice -blackbox thermal_droop_sensor -unit_per_file $sources
} else {
  read_rtl -top $level -unit_per_file $sources
}

# CONSTRAINTS
set ::env(SDC_MODE) layout
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$level.v
write_reference -findings $out/reference.findings $out/reference.v

# The RTL list, for a reference without the scan outputs once the chains are stitched
set list [open $out/sources.txt w]
puts $list [join $sources \n]
close $list

set top_stage_in global_place
source flow/top/load.tcl

# SPARE CLUSTERS
# Where TOP_SPARE_CLUSTERS is set, the spares go in here, on the spine below the sensor's
# keep-out, and are legalized with the rest. Repair leaves them and their tie nets alone. The
# flops stay free, since a flop that may not be touched stops the clock tree builder.
if {[info exists ::env(TOP_SPARE_CLUSTERS)]} {
  source flow/top/spares.tcl
  set spare_cells [add_spare_clusters $::env(TOP_SPARE_CLUSTERS) [ord::microns_to_dbu 30.0]]
  foreach inst $spare_cells {
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  connect_supplies
  puts "spares: [llength $spare_cells] cells in $::env(TOP_SPARE_CLUSTERS) clusters"
}

# REPAIR AND LEGALIZATION
# test_mode is held by case analysis here but still reaches all eight slices, so its net is
# buffered too.
estimate_parasitics -placement
buffer_ports -buffer_cell $kit_port_buffer
# The nets between the ports and their buffers stay as they are, or later repairs rebuild
# logic straight onto a port. The scan inputs, which run to the slices' pins, and the test
# controls are left to repair_design, which gives them buffer trees.
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch [get_nets [lsearch -all -inline -not -regexp [lmap net $port_nets {get_full_name $net}] {^(scan_en|test_mode|scan_in.*)$}]]
repair_design -case_ports
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/report_stage.tcl

# Worst endpoints of each clock, the core clock first
foreach group {clk ring_clk sensor_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1 -format end
}

save_stage place
write_def $top_build/place.def

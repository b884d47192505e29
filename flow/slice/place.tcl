set build $::env(SLICE_BUILD)
set stage_in $build/4_global.odb
set sdc_file $::env(SLICE_SDC)
source flow/common/open.tcl

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -buffer_cell $kit_port_buffer
# The nets between the ports and their buffers stay as they are, or later repairs rebuild
# logic straight onto a port.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_design

# SETUP REPAIR
# Clocks are still ideal, so hold waits for the clock tree.
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/common/report_stage.tcl

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

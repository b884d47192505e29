set build $::env(SLICE_BUILD)
set stage_in $build/2_scan.odb
set sdc_file $::env(SLICE_SDC)
source flow/common/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6. The M6 straps are the block's supply pins, where
# the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring their supply on M4, and the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# Every signal pin is on the south edge between the SRAMs, facing the spine. Port-bound pins
# (park, replay, done) take the west half, centre-bound pins (store, wake) the east half, and
# the clock, reset and scan pins lie between them. The pins are placed after the grid, so
# that they keep clear of the M5 straps and their via stacks, which the router cannot pass.
set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set pin_left [expr {[ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getBBox] xMax]] + 2.0}]
set pin_right [expr {[ord::dbu_to_microns [[[$block findInst [lindex $srams 1]] getBBox] xMin]] - 2.0}]
set pin_middle [expr {($pin_left + $pin_right) / 2}]
set port_pins [get_ports {park_* done_* replay_*}]
set control_pins [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]
set centre_pins [get_ports {write_* read_* wake_*}]
set_io_pin_constraint -pin_names $port_pins -region bottom:$pin_left-[expr {$pin_middle - 2.5}]
set_io_pin_constraint -pin_names $control_pins -region bottom:[expr {$pin_middle - 2.5}]-[expr {$pin_middle + 2.5}]
set_io_pin_constraint -pin_names $centre_pins -region bottom:[expr {$pin_middle + 2.5}]-$pin_right

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

write_db $build/3_pdn.odb

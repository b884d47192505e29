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
# The SRAMs bring their supply on M4. Each draws about 3 mW, and the core's straps at 5.4 um
# left two per net across its 8.36 um, which dropped 0.79%. Straps at a fifth of that pitch
# carry it up to M6. No signal pin lies over the SRAMs.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# Every signal pin is on the south edge, facing the spine. Port-bound pins (park, replay, done)
# take the west part, and centre-bound pins (store, wake) with the clock, reset and scan pins
# the east part, in proportion to their counts. The range runs over the SRAMs too, since they
# block only M1 to M4 and the pins are on M5. The pins are placed after the grid, so that they
# keep clear of the M5 straps and their via stacks, which the router cannot pass.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set pin_left 0.5
set pin_right [expr {$die_width - 0.5}]
set port_pins [get_ports {park_* done_* replay_*}]
set centre_pins [get_ports {write_* read_* wake_* clk rst_n scan_en test_mode scan_in* scan_out*}]
set pin_split [expr {$pin_left + ($pin_right - $pin_left) * [llength $port_pins] / \
  ([llength $port_pins] + [llength $centre_pins])}]
set_io_pin_constraint -pin_names $port_pins -region bottom:$pin_left-$pin_split
set_io_pin_constraint -pin_names $centre_pins -region bottom:$pin_split-$pin_right

# Three M5 tracks between pins leave room for the top's via to M6 above each pin. Denser
# clusters crowded the top's wiring, and the top's router found no access to M3 pins this
# short, so M5 carries them all.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

write_db $build/3_pdn.odb

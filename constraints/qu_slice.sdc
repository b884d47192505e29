# MODE
# The sign-off run names the mode. The layout flow times the functional clock with the
# scan controls left free, so that shift paths get their hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# SPEED GRADE
# A grade's own constraints set these and then read this file.
if {![info exists core_period]} {
  set core_period 1066.6
  set slice_budget 693
  set park_budget 550
}

# CORE CLOCK
if {$mode eq "scan_shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan enable and test mode are tied low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan_shift"} {
  # Shift holds scan enable and test mode high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without the port drivers, which a timing model would count twice.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Slice ports keep 35% of the cycle inside the slice, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "scan_shift"} {
  set budget 4000
} else {
  set budget $slice_budget
}

# Reset and test inputs
# In the layout mode the test controls are timed at the functional clock, but they switch
# only in shift, where they have 6 ns. They get the whole functional cycle here.
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]
if {$mode eq "layout"} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode}]
}
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Slot store
set_input_delay {*}$outside -max $budget [get_ports {write_valid write_row* write_data* read_valid read_row*}]
set_input_delay {*}$outside -min 0 [get_ports {write_valid write_row* write_data* read_valid read_row*}]
set_output_delay {*}$outside -max $budget [get_ports read_data*]
set_output_delay {*}$outside -min 0 [get_ports read_data*]

# Waiter table
set waiter_inputs [get_ports {wake_* replay_take done_*}]
set waiter_outputs [get_ports {replay_valid replay_index* replay_dir replay_queue* replay_warp* replay_tag* replay_data* replay_ticket*}]
set_input_delay {*}$outside -max $budget $waiter_inputs
set_input_delay {*}$outside -min 0 $waiter_inputs
set_output_delay {*}$outside -max $budget $waiter_outputs
set_output_delay {*}$outside -min 0 $waiter_outputs

# Park request
# The park inputs get less than the other inputs. The core port's park registers sit directly beneath
# the slice, so the outside needs less, and every park bit loads the clock-gated storage of all
# waiter entries, so the slice needs more of the cycle.
if {$mode eq "scan_shift"} {
  set park_budget $budget
}
set_input_delay {*}$outside -max $park_budget [get_ports park_*]
set_input_delay {*}$outside -min 0 [get_ports park_*]

# MODE
# The sign-off run names the mode. The layout flow times the functional clocks with the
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
  set crossing_bound 1000
}

# CLOCKS
# The sensor drives its own clock out of the macro. In shift its readings are still
# timed, at the shift period, which is shorter than the sensor's own.
if {$mode eq "scan_shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  create_clock -name sensor_clk -period 10000 [get_pins u_sensor/clk_out]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  create_clock -name sensor_clk -period 50000 [get_pins u_sensor/clk_out]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The sensor's datasheet gives one figure for every corner, so its views count as typical only
# and carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_cells u_sensor]
set_timing_derate -late -cell_delay 1.10 [get_cells u_sensor]

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan enable and test mode are tied low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "layout"} {
  # The layout flow leaves scan enable free but keeps the functional clocks and resets.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan_shift"} {
  # Shift holds scan enable and test mode high, which also clocks the sensor domain from
  # ring_clk through the sensor clock mux.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # Both resets stay released while the chains shift.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
}

# DRIVERS AND LOADS
# Timing views are written without the drivers, which would count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
if {$mode eq "scan_shift"} {
  set_load 8 [all_outputs]
} else {
  set_load 4 [get_ports {core*_req_ready core*_rsp_valid core*_rsp_status* core*_rsp_warp* core*_rsp_tag* core*_rsp_data*}]
  set_load 4 [get_ports {net_in_credit net_out_valid net_out_flit*}]
  set_load 8 [get_ports {ring_out_valid ring_out_data* scan_out*}]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set core_inputs [get_ports {core*_req_valid core*_req_opcode* core*_req_queue* core*_req_warp* core*_req_tag* core*_req_data* core*_rsp_ready}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_status* core*_rsp_warp* core*_rsp_tag* core*_rsp_data*}]
set net_inputs [get_ports {net_in_valid net_in_flit* net_out_credit}]
set net_outputs [get_ports {net_in_credit net_out_valid net_out_flit*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

if {$mode eq "scan_shift"} {
  # Every port has 4 ns of the 10 ns shift cycle outside.
  set_input_delay {*}$core_outside -max 4000 [concat $core_inputs $net_inputs $core_test_inputs]
  set_input_delay {*}$core_outside -min 0 [concat $core_inputs $net_inputs $core_test_inputs]
  set_output_delay {*}$core_outside -max 4000 [concat $core_outputs $net_outputs $core_test_outputs]
  set_output_delay {*}$core_outside -min 0 [concat $core_outputs $net_outputs $core_test_outputs]
  set_input_delay {*}$ring_outside -max 4000 [concat $ring_inputs [get_ports {scan_in[19]}]]
  set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs [get_ports {scan_in[19]}]]
  set_input_delay {*}$core_outside -max 4000 [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
  set_output_delay {*}$ring_outside -max 4000 [concat $ring_outputs [get_ports {scan_out[19]}]]
  set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs [get_ports {scan_out[19]}]]
} else {
  # Core ports: the crossbar of the cluster abuts
  set_input_delay {*}$core_outside -max 430 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 430 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs

  # Network ports
  set_input_delay {*}$core_outside -max 580 $net_inputs
  set_input_delay {*}$core_outside -min 0 $net_inputs
  set_output_delay {*}$core_outside -max 580 $net_outputs
  set_output_delay {*}$core_outside -min 0 $net_outputs

  # Register ring
  set_input_delay {*}$ring_outside -max 5000 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 5000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs

  # Test ports, with the last chain shifting on ring_clk
  if {$mode eq "layout"} {
    # Scan enable switches only in shift, where it has 6 ns: here it gets the whole cycle,
    # and a bound below. The scan outputs have no functional path, since scan_en closes
    # their gates, so they get the whole cycle too.
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set scan_out_budget 0
  } else {
    set_input_delay {*}$core_outside -max 430 [get_ports scan_en]
    set scan_out_budget 430
  }
  set_input_delay {*}$core_outside -max 430 [lrange $core_test_inputs 1 end]
  set_input_delay {*}$core_outside -min 0 $core_test_inputs
  set_output_delay {*}$core_outside -max $scan_out_budget $core_test_outputs
  set_output_delay {*}$core_outside -min 0 $core_test_outputs
  set_input_delay {*}$ring_outside -max 430 [get_ports {scan_in[19]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
  set_output_delay {*}$ring_outside -max $scan_out_budget [get_ports {scan_out[19]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]
}

# SCAN ENABLE
if {$mode eq "layout"} {
  # The slices ask for scan_en well ahead of their clock, through their own enable trees,
  # and the ring and sensor flops take it across clocks. Those paths get 2 ns, a third of
  # what shift leaves, so that the enable tree stays short without being timed at the
  # core clock.
  set scan_enable_ends [concat [get_pins u_slice*/scan_en] [all_registers -clock {ring_clk sensor_clk}]]
  set_max_delay 2000 -from [get_ports scan_en] -to $scan_enable_ends
  # scan_en reaches scan_out[19], a ring clock port, through its output gate, so the crossing
  # bound below takes that path too, counted from the port budgets' reference register: about
  # 95 ps from pin to pin, which the repair then spends the scan enable tree on. No sign-off mode
  # times the path, since scan_en is constant in both. Where the layout's settings give
  # TOP_SCAN_OUT_FREE (release 2.2), the path gets the 2 ns of the other enable ends.
  if {[info exists ::env(TOP_SCAN_OUT_FREE)]} {
    set_max_delay 2000 -from [get_ports scan_en] -to [get_ports {scan_out[19]}]
  }
}

# SLICE SCAN INPUTS
# The slices' timing views give scan_in a setup time whatever scan_en is, but with scan_en
# low every slice flop takes its functional input, so these paths capture nothing outside
# shift, where they are timed at the shift period.
set slice_scan_inputs [get_pins u_slice*/scan_in*]
if {$mode eq "func"} {
  # Held by case analysis in func, so the slices' scan inputs are never captured.
  set_false_path -from [lrange $core_test_inputs 2 end] -to $slice_scan_inputs
} elseif {$mode eq "layout"} {
  # The layout flow keeps their hold checks for the shift, and drops setup at the core clock.
  set_false_path -setup -from [lrange $core_test_inputs 2 end] -to $slice_scan_inputs
}

# ASYNCHRONOUS RESETS
if {$mode ne "scan_shift"} {
  # Both resets reach reset synchronizers and a few handshake flops, in their own domain and
  # in the other ones, so they carry no port budget. Their delay to those registers is
  # bounded instead. Late change 3's constraints set reset_bound_ignores_insertion, and the
  # bound then counts from the port to the register alone, as every other bound here does.
  # Without it, as in the releases before, the capturing clock's insertion is added to the
  # bound.
  if {[info exists reset_bound_ignores_insertion]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
  } else {
    set_max_delay $crossing_bound -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
  }
  # The resets are asynchronous to every clock, so they have no hold relation.
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

  # The ring client samples each raw reset as data in the other domain, so that a running
  # domain enters reset on one edge. The port bound above, which names both ends, outranks
  # this one on these first stages and governs them; this one states the same bound.
  set foreign_reset_stages [get_pins {u_ring_client.u_core_reset_sync.stage1_q*/D u_ring_client.u_ring_reset_sync.stage1_q*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $foreign_reset_stages
  # A raw reset has no clock of its own, so these stages have no hold relation.
  set_false_path -hold -to $foreign_reset_stages
}

# CLOCK CROSSINGS
# Every path between two clocks ends on a two-flop synchronizer or on a word that such a
# synchronizer qualifies, so only the data delay is bounded. The bound stays under the core
# clock period, so that a held word has settled before its toggle can be seen.
# Core clock to ring clock: ring access acknowledge, read data and the core reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Synchronized crossing, so the core to ring paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring clock to core clock: ring access request, its held word and the ring reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Synchronized crossing, so the ring to core paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The sensor crossings lie beside the sensor. Their bound is far below both periods, so the
# ring side of each must be placed there and not with the rest of the ring client.
# Ring clock to sensor clock: configuration word, its toggle and the ring reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks sensor_clk]
# Synchronized crossing, so the ring to sensor paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sensor_clk]
# Sensor clock to ring clock: reading, its toggle and the configuration acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks ring_clk]
# Synchronized crossing, so the sensor to ring paths have no hold relation.
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks ring_clk]

# In shift the sensor-domain flops run on ring_clk and take their scan input, so the sensor's
# reading reaches only data pins that shift ignores, and the configuration that the sensor
# latches is never used. Its own clock then meets ring_clk only at the sensor's pins.
if {$mode eq "scan_shift"} {
  foreach pin [get_pins {u_sensor/code* u_sensor/cfg_*}] {
    # The sensor's reading and configuration arcs carry nothing that shift uses.
    set_disable_timing -from clk_out -to [get_property $pin lib_pin_name] [get_cells u_sensor]
  }
}

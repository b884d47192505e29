library (thermal_droop_sensor_ff) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1pW" ;
  nom_process : 1 ;
  nom_temperature : 0 ;
  nom_voltage : 0.77 ;
  voltage_map (VDDA, 0.7) ;
  voltage_map (VSS, 0) ;
  operating_conditions (PVT_0P77V_0C) {
    process : 1 ;
    temperature : 0 ;
    voltage : 0.77 ;
  }
  default_operating_conditions : PVT_0P77V_0C ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;

  lu_table_template (load_3) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("1, 8, 32") ;
  }

  type (code_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 12 ;
    bit_from : 11 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (mode_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (trim_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 5 ;
    bit_from : 4 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (thermal_droop_sensor) {
    area : 900 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;

    pg_pin (VDDA) {
      pg_type : primary_power ;
      voltage_name : VDDA ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
      voltage_name : VSS ;
    }

    /* CLOCK */
    pin (clk_out) {
      direction : output ;
      clock : true ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
      max_capacitance : 32 ;
    }

    /* READINGS */
    bus (code) {
      bus_type : code_bus ;
      direction : output ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
      max_capacitance : 32 ;
      timing () {
        related_pin : "clk_out" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (scalar) { values ("6000") ; }
        cell_fall (scalar) { values ("6000") ; }
        rise_transition (load_3) { values ("15, 40, 120") ; }
        fall_transition (load_3) { values ("15, 40, 120") ; }
      }
    }
    pin (code_valid) {
      direction : output ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
      max_capacitance : 32 ;
      timing () {
        related_pin : "clk_out" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (scalar) { values ("6000") ; }
        cell_fall (scalar) { values ("6000") ; }
        rise_transition (load_3) { values ("15, 40, 120") ; }
        fall_transition (load_3) { values ("15, 40, 120") ; }
      }
    }

    /* CONFIGURATION */
    pin (cfg_enable) {
      direction : input ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "clk_out" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("4000") ; }
        fall_constraint (scalar) { values ("4000") ; }
      }
      timing () {
        related_pin : "clk_out" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("50") ; }
        fall_constraint (scalar) { values ("50") ; }
      }
    }
    bus (cfg_mode) {
      bus_type : mode_bus ;
      direction : input ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "clk_out" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("4000") ; }
        fall_constraint (scalar) { values ("4000") ; }
      }
      timing () {
        related_pin : "clk_out" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("50") ; }
        fall_constraint (scalar) { values ("50") ; }
      }
    }
    bus (cfg_trim) {
      bus_type : trim_bus ;
      direction : input ;
      related_power_pin : VDDA ;
      related_ground_pin : VSS ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "clk_out" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("4000") ; }
        fall_constraint (scalar) { values ("4000") ; }
      }
      timing () {
        related_pin : "clk_out" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("50") ; }
        fall_constraint (scalar) { values ("50") ; }
      }
    }
  }
}

/* adc_4ch12, four-channel 12-bit ADC macro of Lullaby-SPA, fast corner */

library (adc_4ch12_fast_1p32V_m40C) {
  technology (cmos) ;
  delay_model : table_lookup ;

  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1uW" ;
  capacitive_load_unit (1, pf) ;

  nom_process : 1 ;
  nom_temperature : -40 ;
  nom_voltage : 1.32 ;
  operating_conditions (fast_1p32V_m40C) {
    process : 1 ;
    temperature : -40 ;
    voltage : 1.32 ;
  }
  default_operating_conditions : fast_1p32V_m40C ;

  voltage_map (VDD, 1.32) ;
  voltage_map (VSS, 0.0) ;
  voltage_map (AVDD, 1.32) ;
  voltage_map (AVSS, 0.0) ;

  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_fall : 80 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 2.5074 ;

  lu_table_template (adc_output_load) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.001, 0.01, 0.03, 0.1, 0.2") ;
  }

  type (adc_dout) {
    base_type : array ;
    data_type : bit ;
    bit_width : 48 ;
    bit_from : 47 ;
    bit_to : 0 ;
    downto : true ;
  }

  type (adc_vin) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (adc_4ch12) {
    area : 100800 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;

    pg_pin (VDD) {
      pg_type : primary_power ;
      voltage_name : VDD ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
      voltage_name : VSS ;
    }
    pg_pin (AVDD) {
      pg_type : primary_power ;
      voltage_name : AVDD ;
    }
    pg_pin (AVSS) {
      pg_type : primary_ground ;
      voltage_name : AVSS ;
    }

    /* Supply currents stay at 1 mA from VDD and 3 mA from AVDD at every corner, so each power is that current times the corner's supply. */
    cell_leakage_power : 5280 ;
    leakage_power () {
      related_pg_pin : VDD ;
      value : 1320 ;
    }
    leakage_power () {
      related_pg_pin : AVDD ;
      value : 3960 ;
    }

    /* CLK and EN load like one sg13g2_buf_2 input, and DOUT drives like its output (kit Liberty of this corner, 0.1 ns input slew). */
    pin (CLK) {
      direction : input ;
      clock : true ;
      capacitance : 0.00282 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }

    pin (EN) {
      direction : input ;
      capacitance : 0.00282 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "CLK" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.2") ;
        }
        fall_constraint (scalar) {
          values ("1.2") ;
        }
      }
      timing () {
        related_pin : "CLK" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.4") ;
        }
        fall_constraint (scalar) {
          values ("0.4") ;
        }
      }
    }

    bus (DOUT) {
      bus_type : adc_dout ;
      direction : output ;
      max_capacitance : 0.2 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      /* This corner takes the early end of the 0.5 to 2.0 ns output window, 0.5 ns at the lightest load. */
      timing () {
        related_pin : "CLK" ;
        timing_type : rising_edge ;
        cell_rise (adc_output_load) {
          values ("0.500, 0.508, 0.526, 0.588, 0.677") ;
        }
        rise_transition (adc_output_load) {
          values ("0.015, 0.027, 0.053, 0.144, 0.274") ;
        }
        cell_fall (adc_output_load) {
          values ("0.500, 0.507, 0.522, 0.574, 0.649") ;
        }
        fall_transition (adc_output_load) {
          values ("0.014, 0.023, 0.044, 0.115, 0.217") ;
        }
      }
    }

    /* VIN is analog and untimed, so it carries no load here. */
    bus (VIN) {
      bus_type : adc_vin ;
      direction : input ;
      capacitance : 0.0 ;
      related_power_pin : AVDD ;
      related_ground_pin : AVSS ;
    }
  }
}

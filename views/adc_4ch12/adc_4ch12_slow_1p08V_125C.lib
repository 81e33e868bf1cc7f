/* adc_4ch12, four-channel 12-bit ADC macro of Lullaby-SPA, slow corner */

library (adc_4ch12_slow_1p08V_125C) {
  technology (cmos) ;
  delay_model : table_lookup ;

  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1uW" ;
  capacitive_load_unit (1, pf) ;

  nom_process : 1 ;
  nom_temperature : 125 ;
  nom_voltage : 1.08 ;
  operating_conditions (slow_1p08V_125C) {
    process : 1 ;
    temperature : 125 ;
    voltage : 1.08 ;
  }
  default_operating_conditions : slow_1p08V_125C ;

  voltage_map (VDD, 1.08) ;
  voltage_map (VSS, 0.0) ;
  voltage_map (AVDD, 1.08) ;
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
    cell_leakage_power : 4320 ;
    leakage_power () {
      related_pg_pin : VDD ;
      value : 1080 ;
    }
    leakage_power () {
      related_pg_pin : AVDD ;
      value : 3240 ;
    }

    /* CLK and EN load like one sg13g2_buf_2 input, and DOUT drives like its output (kit Liberty of this corner, 0.1 ns input slew). */
    pin (CLK) {
      direction : input ;
      clock : true ;
      capacitance : 0.00245 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }

    pin (EN) {
      direction : input ;
      capacitance : 0.00245 ;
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
      /* This corner takes the late end of the 0.5 to 2.0 ns output window, 2.0 ns at the lightest load. */
      timing () {
        related_pin : "CLK" ;
        timing_type : rising_edge ;
        cell_rise (adc_output_load) {
          values ("2.000, 2.020, 2.063, 2.216, 2.434") ;
        }
        rise_transition (adc_output_load) {
          values ("0.026, 0.054, 0.116, 0.334, 0.645") ;
        }
        cell_fall (adc_output_load) {
          values ("2.000, 2.017, 2.054, 2.184, 2.370") ;
        }
        fall_transition (adc_output_load) {
          values ("0.026, 0.048, 0.098, 0.271, 0.518") ;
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

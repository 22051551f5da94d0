/* ============================================================================
   droop_thermal_sensor_FF.lib
   Droop and thermal sensor timing, FF corner
   ============================================================================ */
library (droop_thermal_sensor_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_fanout_load : 1;
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (sensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (sensor_constraint_template) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (sensor_bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (sensor_bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (sensor_bus_10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  /* Every figure is taken at the pins, and the 70 ps of internal clock
     insertion are inside them. The clock pin carries no clock tree path,
     which the timer would add to the pin's arrival a second time. */
  cell (droop_thermal_sensor) {
    area : 432;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 280000000;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (en) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("50, 50", "50, 50");
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("50, 50", "50, 50");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
      }
    }
    bus (thresh) {
      bus_type : sensor_bus_8;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("50, 50", "50, 50");
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("50, 50", "50, 50");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
      }
    }
    bus (droop) {
      bus_type : sensor_bus_2;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("110, 110", "110, 110");
        }
        cell_fall (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("110, 110", "110, 110");
        }
        rise_transition (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("12, 90", "12, 90");
        }
        fall_transition (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("12, 90", "12, 90");
        }
      }
    }
    bus (temp) {
      bus_type : sensor_bus_10;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("110, 110", "110, 110");
        }
        cell_fall (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("110, 110", "110, 110");
        }
        rise_transition (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("12, 90", "12, 90");
        }
        fall_transition (sensor_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("12, 90", "12, 90");
        }
      }
    }
  }
}

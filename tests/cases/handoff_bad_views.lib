library (bf_lane_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  capacitive_load_unit (1,ff);
  nom_voltage : 0.63;

  cell ("bf_lane") {
    is_macro_cell : true;
    pin("core_clk") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      clock : true;
    }
    pin("lane_locked") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : output;
    }
    pin("rx_valid") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("VDD") {
      direction : inout;
      capacitance : 0.0000;
    }
  }
}

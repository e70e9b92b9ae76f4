library (bf_lane_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  type ("dsk_level") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("bf_lane") {
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("lane_locked") {
      direction : input;
    }
    pin("lane_reset") {
      direction : input;
    }
    pin("VDD") {
      direction : input;
    }
    bus("dsk_level") {
      bus_type : dsk_level;
      direction : output;
    pin("dsk_level[0]") {
      direction : output;
    }
    }
  }
}

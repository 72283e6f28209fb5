library (regfile_8x4) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1uW";
  type (regfile_8x4_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (regfile_8x4) {
    area : 12.5;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      internal_power () {
        rise_power (scalar) { values ("0.05"); }
        fall_power (scalar) { values ("0.05"); }
      }
    }
    pin (wen) {
      direction : input;
      capacitance : 0.001;
    }
    bus (wdata) {
      bus_type : regfile_8x4_data;
      direction : input;
      capacitance : 0.001;
    }
    bus (rdata) {
      bus_type : regfile_8x4_data;
      direction : output;
    }
  }
}

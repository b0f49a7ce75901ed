library (tiny_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_temperature : 25.0;
  nom_voltage : 0.77;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  cell ("tiny") {
    area : 11.664;
    pin("a") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10");
        }
        fall_constraint(scalar) {
          values("10");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("60.0,60.0",\
 "60.0,60.0");
        }
        cell_fall(template_1) {
 values("60.0,60.0",\
 "60.0,60.0");
        }
      }
    }
  }
}

/* Pisolite-NPU planted timing model */
library (pisolite_npu_planted) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("4.3635,23.04,92.16");
  }
  cell ("pisolite_npu") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.8628;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("899.99664");
        }
        fall_constraint(scalar) {
          values("899.99664");
        }
      }
    }
    pin("s_axis_tready") {
      direction : output;
      capacitance : 4.3635;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("470.28,534.46,768.0");
        }
        cell_fall(template_1) {
          values("484.39,504.05,709.3");
        }
      }
    }
  }
}

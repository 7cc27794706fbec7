/* Pisolite-NPU planted timing model: the base that tree_cases.py offsets */
library (pisolite_npu_planted) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("4.3635,23.04,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("5,10,20,40");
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
          values("804.94617");
        }
        fall_constraint(scalar) {
          values("804.94617");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("159.69,160.94,162.2,164.59");
        }
        cell_fall(template_2) {
 values("164.60,165.76,166.94,169.66");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("231.03,232.29,233.54,235.93");
        }
        cell_fall(template_2) {
 values("244.36,245.52,246.7,249.42");
        }
      }
    }
    pin("m_axis_tlast") {
      direction : output;
      capacitance : 4.8296;
      max_capacitance : 46.08;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("343.51,465.03,618.06");
        }
        cell_fall(template_1) {
          values("352.97,474.48,627.51");
        }
      }
    }
  }
}

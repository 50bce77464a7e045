/* the clk_core pin of the release layout's SS view, cut out as a test case for flow/xch_cluster/compare_views.tcl */
library (xch_cluster_SS) {
  cell ("xch_cluster") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.1477;
      rise_capacitance : 2.147441;
      rise_capacitance_range (2.089128, 2.147441);
      fall_capacitance : 2.147688;
      fall_capacitance_range (2.090111, 2.147688);
      max_transition : 318.86145;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("122.89,122.63,122.35,121.72,120.38,117.88,112.24,101.15");
        }
        fall_constraint(template_3) {
 values("154.71,155.11,155.53,156.48,158.45,161.91,169.17,182.71");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("839.49585");
        }
        fall_constraint(scalar) {
          values("839.49585");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("439.42,439.99,440.57,441.86,444.2,447.7,451.86,456.05");
        }
        cell_fall(template_4) {
 values("450.16,451.05,451.98,454.07,458.05,464.48,475.09,491.53");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("494.72,495.28,495.85,497.14,499.47,502.9,507.13,511.45");
        }
        cell_fall(template_4) {
 values("517.91,518.8,519.72,521.8,525.79,532.25,542.93,559.62");
        }
      }
    }
  }
}

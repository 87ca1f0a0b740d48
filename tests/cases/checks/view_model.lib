/* Small timing view in the form write_timing_model gives, written for
   tests/checks/test_derate_view.py and tests/checks/test_view_checks.py. */
library (tile) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  cell ("tile") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("a[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-10.00000");
        }
        fall_constraint(scalar) {
          values("-20.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("400.00000");
        }
        fall_constraint(scalar) {
          values("410.00000");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("300.00000");
        }
      }
    }
  }
}

/* scan_en of the shift model at the fast corner, written by write_timing_model (handoff/timing_model.tcl) in one session and cut to this pin */
library (beam_selector_shift_fast) {
  cell ("beam_selector") {
    pin("scan_en") {
      direction : input;
      capacitance : 0.9301;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("160.80054");
        }
        fall_constraint(scalar) {
          values("166.55246");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1765.17542");
        }
        fall_constraint(scalar) {
          values("1862.87744");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-937.94275");
        }
        fall_constraint(scalar) {
          values("-953.77362");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1142.02942");
        }
        fall_constraint(scalar) {
          values("1202.86560");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-710.23602");
        }
        fall_constraint(scalar) {
          values("-718.96167");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("822.38007");
        }
        fall_constraint(scalar) {
          values("861.84052");
        }
      }
    }
  }
}

library (beam_selector_func_fast) {
  comment                        : "Run route-6, func at the fast corner, as make handoff writes it without the port drives and loads, cut to three pins";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : 0.0;
  nom_voltage                    : 0.77;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  cell ("beam_selector") {
    area : 31118.770 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 15.6937;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("201.02472");
        }
        cell_fall(scalar) {
          values("208.11877");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("317.65723");
        }
        cell_fall(scalar) {
          values("339.77686");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      capacitance : 0.3479;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("362.57697,364.61426,368.19562,374.98090,388.33310,414.88589,467.93115");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("8.02839,11.47610,18.59437,33.35741,63.69032,125.07802,248.30693");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("372.55792,374.56323,378.00327,384.17908,396.05740,419.53616,466.76163");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("7.70952,10.73261,16.58129,28.80694,54.08603,105.58367,209.30821");
        }
      }
    }
    pin("s_axis_tvalid") {
      direction : input;
      capacitance : 1.0904;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("162.03722");
        }
        fall_constraint(scalar) {
          values("168.63411");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-144.65343");
        }
        fall_constraint(scalar) {
          values("-145.21159");
        }
      }
    }
  }

}

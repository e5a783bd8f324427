library (beam_selector_func_fast) {
  comment                        : "Run route-6, func at the fast corner, as make handoff wrote it before the port drives and loads were left out, cut to three pins";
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
          values("221.38478");
        }
        cell_fall(scalar) {
          values("227.45392");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("339.40466");
        }
        cell_fall(scalar) {
          values("360.46362");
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
          values("397.56308,399.60034,403.18170,409.96698,423.31918,449.87201,502.91727");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("8.02839,11.47610,18.59437,33.35741,63.69032,125.07802,248.30693");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("406.80130,408.80661,412.24661,418.42242,430.30078,453.77951,501.00497");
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
          values("181.83034");
        }
        fall_constraint(scalar) {
          values("188.32486");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-163.07907");
        }
        fall_constraint(scalar) {
          values("-163.50867");
        }
      }
    }
  }

}

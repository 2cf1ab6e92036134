library (blumenau_spec) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0.001,0.1");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,0.5");
  }
  type ("adc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("blumenau_spec") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0296;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("6.5");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("0,0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("0,0");
        }
      }
    }
    pin("cfg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0041;
      timing() {
        related_pin : "cfg_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("6.2");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("0,0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("0,0");
        }
      }
    }
    pin("m_axis_tready") {
      direction : input;
      capacitance : 0.0816;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.3,0.4", "0.2,0.3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-0.3,-0.4", "-0.2,-0.3");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      capacitance : 0.0015;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.5,2.9", "2.7,3.1");
        }
        cell_fall(delay) {
          values("2.4,2.8", "2.6,3.0");
        }
      }
    }
    pin("s_axil_awvalid") {
      direction : input;
      capacitance : 0.0099;
      timing() {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.5,0.6", "0.4,0.5");
        }
      }
      timing() {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-0.4,-0.5", "-0.3,-0.4");
        }
      }
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
    pin("adc_data[1]") {
      direction : input;
      capacitance : 0.0412;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.3,0.4", "0.2,0.3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-0.3,-0.4", "-0.2,-0.3");
        }
      }
    }
    pin("adc_data[0]") {
      direction : input;
      capacitance : 0.0412;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.3,0.4", "0.2,0.3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-0.3,-0.4", "-0.2,-0.3");
        }
      }
    }
    }
  }
}

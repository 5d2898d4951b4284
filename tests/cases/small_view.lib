/* Small Liberty view for the view comparison cases */
library (small_slice) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (template_out) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 5.76, 23.04");
  }
  lu_table_template (template_in) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 40, 160");
    index_2 ("10, 40, 160");
  }
  cell ("small_slice") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("128.4");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_out) {
          values("213.8, 215.2, 224.6");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_out) {
          values("250.0, 251.4, 260.7");
        }
      }
    }
    pin("gnt0_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_out) {
          values("421.5, 434.0, 482.5");
        }
        cell_fall(template_out) {
          values("424.5, 437.0, 485.5");
        }
        rise_transition(template_out) {
          values("51.5, 64.0, 112.5");
        }
        fall_transition(template_out) {
          values("49.5, 62.0, 110.5");
        }
      }
    }
    pin("gnt0_data[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_out) {
          values("433.0, 445.5, 494.0");
        }
        cell_fall(template_out) {
          values("436.0, 448.5, 497.0");
        }
        rise_transition(template_out) {
          values("63.0, 75.5, 124.0");
        }
        fall_transition(template_out) {
          values("61.0, 73.5, 122.0");
        }
      }
    }
    pin("gnt0_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_out) {
          values("406.2, 418.7, 467.2");
        }
        cell_fall(template_out) {
          values("409.2, 421.7, 470.2");
        }
        rise_transition(template_out) {
          values("36.2, 48.7, 97.2");
        }
        fall_transition(template_out) {
          values("34.2, 46.7, 95.2");
        }
      }
    }
    pin("req0_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_in) {
          values("-55.6, -51.6, -40.6", "-49.6, -45.6, -34.6", "-33.6, -29.6, -18.6");
        }
        fall_constraint(template_in) {
          values("-55.6, -51.6, -40.6", "-49.6, -45.6, -34.6", "-33.6, -29.6, -18.6");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_in) {
          values("151.0, 155.0, 166.0", "157.0, 161.0, 172.0", "173.0, 177.0, 188.0");
        }
        fall_constraint(template_in) {
          values("151.0, 155.0, 166.0", "157.0, 161.0, 172.0", "173.0, 177.0, 188.0");
        }
      }
    }
    pin("req0_data[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_in) {
          values("-47.2, -43.2, -32.2", "-41.2, -37.2, -26.2", "-25.2, -21.2, -10.2");
        }
        fall_constraint(template_in) {
          values("-47.2, -43.2, -32.2", "-41.2, -37.2, -26.2", "-25.2, -21.2, -10.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_in) {
          values("132.4, 136.4, 147.4", "138.4, 142.4, 153.4", "154.4, 158.4, 169.4");
        }
        fall_constraint(template_in) {
          values("132.4, 136.4, 147.4", "138.4, 142.4, 153.4", "154.4, 158.4, 169.4");
        }
      }
    }
    pin("req0_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_out) {
          values("465.8, 478.3, 526.8");
        }
        cell_fall(template_out) {
          values("468.8, 481.3, 529.8");
        }
        rise_transition(template_out) {
          values("95.8, 108.3, 156.8");
        }
        fall_transition(template_out) {
          values("93.8, 106.3, 154.8");
        }
      }
    }
    pin("req0_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_in) {
          values("43.0, 47.0, 58.0", "49.0, 53.0, 64.0", "65.0, 69.0, 80.0");
        }
        fall_constraint(template_in) {
          values("43.0, 47.0, 58.0", "49.0, 53.0, 64.0", "65.0, 69.0, 80.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_in) {
          values("140.1, 144.1, 155.1", "146.1, 150.1, 161.1", "162.1, 166.1, 177.1");
        }
        fall_constraint(template_in) {
          values("140.1, 144.1, 155.1", "146.1, 150.1, 161.1", "162.1, 166.1, 177.1");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_in) {
          values("9.3, 13.3, 24.3", "15.3, 19.3, 30.3", "31.3, 35.3, 46.3");
        }
        fall_constraint(template_in) {
          values("9.3, 13.3, 24.3", "15.3, 19.3, 30.3", "31.3, 35.3, 46.3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_in) {
          values("154.6, 158.6, 169.6", "160.6, 164.6, 175.6", "176.6, 180.6, 191.6");
        }
        fall_constraint(template_in) {
          values("154.6, 158.6, 169.6", "160.6, 164.6, 175.6", "176.6, 180.6, 191.6");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_in) {
          values("-94.2, -90.2, -79.2", "-88.2, -84.2, -73.2", "-72.2, -68.2, -57.2");
        }
        fall_constraint(template_in) {
          values("-94.2, -90.2, -79.2", "-88.2, -84.2, -73.2", "-72.2, -68.2, -57.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_in) {
          values("178.0, 182.0, 193.0", "184.0, 188.0, 199.0", "200.0, 204.0, 215.0");
        }
        fall_constraint(template_in) {
          values("178.0, 182.0, 193.0", "184.0, 188.0, 199.0", "200.0, 204.0, 215.0");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_out) {
          values("440.1, 452.6, 501.1");
        }
        cell_fall(template_out) {
          values("443.1, 455.6, 504.1");
        }
        rise_transition(template_out) {
          values("70.1, 82.6, 131.1");
        }
        fall_transition(template_out) {
          values("68.1, 80.6, 129.1");
        }
      }
    }
  }
}

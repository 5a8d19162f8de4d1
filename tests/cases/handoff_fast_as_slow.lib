/* handoff_fast_as_slow.lib  A fast view that carries the slow view's delays, as one
   written with the slow corner loaded would. Written for the check of hand-off views. */
library (vre_tile_ff) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("vre_tile") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("stall") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-59.12527");
        }
        fall_constraint(scalar) {
          values("-59.12527");
        }
      }
    }
    pin("drain_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("273.22354,277.40494,285.06339");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("272.68881,276.40805,282.73718");
        }
      }
    }
  }
}

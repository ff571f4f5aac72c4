library (esc_codec_shift_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  /* Early times stand in the groups with an sdf_cond. */
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40");
    index_2("0,5,10");
  }
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,40");
    index_2("0,20,40");
  }
  type ("q_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("esc_codec") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("d_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("20,22,24",\
 "18,20,22",\
 "16,18,20");
        }
        fall_constraint(check_template) {
 values("22,24,26",\
 "20,22,24",\
 "18,20,22");
        }
      }
    }
    pin("spare_in") {
      direction : input;
      capacitance : 0.0;
    }
    bus("q_out") {
      bus_type : q_out;
      direction : output;
      pin("q_out[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_template) {
 values("280,290,300",\
 "285,295,305",\
 "290,300,310");
          }
          cell_fall(delay_template) {
 values("282,292,302",\
 "287,297,307",\
 "292,302,312");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_template) {
 values("300,310,320",\
 "305,315,325",\
 "310,320,330");
          }
          cell_fall(delay_template) {
 values("302,312,322",\
 "307,317,327",\
 "312,322,332");
          }
        }
      }
    }
  }
}

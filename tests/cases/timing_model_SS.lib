/* Written by hand for tests/test_derate_model.py and tests/test_arc_table.py: a cut-down model of kokopu_pfp at SS, laid out as the router writes it. */
library (kokopu_pfp_SS) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("2,12");
  }
  lu_table_template(delay_small_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.5,10.5");
  }
  lu_table_template(transition_2) {
    variable_1 : total_output_net_capacitance;
    index_1("2,12");
  }
  lu_table_template(clock_2) {
    variable_1 : input_net_transition;
    index_1("0,20");
  }
  cell (kokopu_pfp) {
    pin("ref_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        related_pin : "ref_clk";
        timing_type : min_pulse_width;
        rise_constraint(clock_2) {
 values("80,82");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_2) {
 values("16.5,18");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_2) {
 values("388.8,392");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_2) {
 values("47.2,49");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_2) {
 values("57,59");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-263.67,-262",\
 "-264,-263");
        }
      }
    }
    pin("host_wr_valid") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("200,201",\
 "202,203");
        }
        fall_constraint(constraint_2x2) {
 values("190,191",\
 "192,193");
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("21.4,25",\
 "22,26");
        }
        fall_constraint(constraint_2x2) {
 values("10,12",\
 "11,13");
        }
      }
    }
    pin("host_rd_valid") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("500,540",\
 "510,550");
        }
        rise_transition(transition_2) {
 values("30,70");
        }
        cell_fall(delay_2x2) {
 values("490,530",\
 "500,540");
        }
        fall_transition(transition_2) {
 values("25,60");
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("600,640",\
 "610,650");
        }
        rise_transition(transition_2) {
 values("30,70");
        }
        cell_fall(delay_2x2) {
 values("590,630",\
 "600,640");
        }
        fall_transition(transition_2) {
 values("25,60");
        }
      }
    }
    pin("md_req_ready") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("210,211",\
 "212,213");
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("6.2,8",\
 "7,9");
        }
      }
    }
    bus("md_fill_addr") {
      direction : input;
      pin("md_fill_addr[0]") {
        capacitance : 0.7;
        timing() {
          related_pin : "ref_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
 values("205");
          }
        }
        timing() {
          related_pin : "ref_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
 values("1.5");
          }
        }
      }
      pin("md_fill_addr[1]") {
        capacitance : 0.7;
        timing() {
          related_pin : "ref_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
 values("206");
          }
        }
        timing() {
          related_pin : "ref_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
 values("2.5");
          }
        }
      }
    }
    pin("md_req_valid") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("480,520",\
 "490,530");
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("580,620",\
 "590,630");
        }
      }
    }
    pin("ahb_hsel") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
 values("50");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("310.6,312",\
 "311,313");
        }
      }
    }
    pin("ahb_hrdata") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_small_2x2) {
 values("160,200",\
 "170,210");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(delay_small_2x2) {
 values("190,230",\
 "200,240");
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_small_2x2) {
 values("480,520",\
 "490,530");
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise(delay_small_2x2) {
 values("620,660",\
 "630,670");
        }
      }
    }
  }
}

/* Written by hand for tests/test_eco_patch.py: the cells of the eco3 netlists, with pins and functions only. */
library (eco3_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";

  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }

  cell (NAND2xp5_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A & B)'";
    }
  }

  cell (OR2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A + B)";
    }
  }

  cell (NOR2xp33_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A | B)";
    }
  }

  cell (XOR2xp5_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A ^ B)";
    }
  }

  cell (AO21x1_ASAP7_75t_R) {
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A1 A2) + B";
    }
  }

  cell (AND4x1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B * C * D)";
    }
  }

  cell (NOR4xp25_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A * !B * !C * !D)";
    }
  }

  cell (TIEHIx1_ASAP7_75t_L) {
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) {
      direction : output;
      function : "0";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_L) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }

  cell (SDFHx1_ASAP7_75t_L) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!((SE * SI) + (!SE * D))";
    }
  }

  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (GCLK) {
      direction : output;
    }
  }

  cell (REGFILE4x2_ASAP7) {
    is_macro_cell : true;
    pin (clk) {
      clock : true;
      direction : input;
    }
    bus (raddr) {
      bus_type : addr2;
      direction : input;
    }
    bus (rdata) {
      bus_type : data2;
      direction : output;
    }
  }
}

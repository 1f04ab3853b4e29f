/* Buffers, and four-input cells that are not inverting AND-OR or OR-AND */
library (no_compound) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (AO22x1_TEST) {
    area : 0.08748;
    pin (A1) { direction : input; capacitance : 0.5; }
    pin (A2) { direction : input; capacitance : 0.5; }
    pin (B1) { direction : input; capacitance : 0.5; }
    pin (B2) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "(A1 * A2) + (B1 * B2)";
      max_capacitance : 46.08;
    }
  }
  cell (NAND4xp25_TEST) {
    area : 0.08748;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (C) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B) + (!C) + (!D)";
      max_capacitance : 23.04;
    }
  }
  cell (AOI21xp5_TEST) {
    area : 0.05832;
    pin (A1) { direction : input; capacitance : 0.5; }
    pin (A2) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B) + (!A2 * !B)";
      max_capacitance : 46.08;
    }
  }
  cell (XNOR4_TEST) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (C) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "!(A ^ B ^ C ^ D)";
      max_capacitance : 46.08;
    }
  }
  cell (HB1xp67_TEST) {
    area : 0.05832;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 23.04;
    }
  }
  cell (BUFx2_TEST) {
    area : 0.07290;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 92.16;
    }
  }
}

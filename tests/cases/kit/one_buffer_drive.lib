/* Four-input compound cells, and buffers of one drive only */
library (one_buffer_drive) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (AOI22xp5_TEST) {
    area : 0.08748;
    pin (A1) { direction : input; capacitance : 0.5; }
    pin (A2) { direction : input; capacitance : 0.5; }
    pin (B1) { direction : input; capacitance : 0.5; }
    pin (B2) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)";
      max_capacitance : 46.08;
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

/* A hand-written Liberty fragment for the pin timing report's case (make pin-timing-case): two inputs with
   constraint tables, one output with a clock-to-output table, and the setup and delay values the report must give. */
library (pin_timing_case) {
  cell (case_block) {
    pin ("clk") { direction : input; clock : true; }
    pin ("din[0]") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.50000"); }
        fall_constraint (scalar) { values ("0.75000"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-0.10000"); }
        fall_constraint (scalar) { values ("0.02500"); }
      }
    }
    pin ("din[1]") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (template_2) { values ("0.10000, 0.20000", "0.30000, 0.90000"); }
        fall_constraint (scalar) { values ("0.10000"); }
      }
    }
    pin ("dout") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) { index_1 ("0.001, 0.01"); values ("1.25000, 1.50000"); }
        cell_fall (template_1) { index_1 ("0.001, 0.01"); values ("1.40000, 1.75000"); }
      }
    }
  }
}

/* A view whose clk pin is missing: scripts/view_figures.py must fail on it. */
library (rename_stage_func) {
  cell (rename_stage) {
    pin("rst_n") {
      direction : input;
      capacitance : 0.6;
    }
  }
}

library (case_cells) {
  time_unit : "1ps";
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
  }
  cell (AOX21x1_ASAP7_75t_R) {
    area : 0.08748;
  }
}

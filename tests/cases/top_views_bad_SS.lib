library (clp_top_SS) {
  cell ("clp_top") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("clk_dram_ch0") {
      direction : output;
      timing() {
        related_pin : "clk_dram_ch0";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000,  11.52000");
          values("856.2,860.1");
        }
        cell_fall(template_1) {
          index_1("5.76000,  11.52000");
          values("-467.2,-465.0");
        }
      }
    }
    pin("clk_dram_ch1") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000,  11.52000");
          values("850.0,1.7e31");
        }
      }
    }
    pin("clk_dram_ch2") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000,  11.52000");
          values("850.0,840.0");
        }
      }
    }
    pin("clk_dram_ch3") {
      direction : output;
    }
  }
}

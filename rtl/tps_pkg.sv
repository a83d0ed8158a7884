// Shared parameters and the run configuration of the transponder scanner.
package tps_pkg;

  localparam int EQ_TAPS = 3;  // equalizer taps, 3 to 6

  typedef struct packed {
    logic [3:0]  span_first;
    logic [3:0]  span_last;
    logic [2:0]  avg_log2;
    logic [15:0] settle;
    logic [15:0] threshold;
    logic [7:0]  min_width;
    logic [15:0] refine_kbd;
    logic [3:0]  carrier_kp;
    logic [3:0]  carrier_ki;
    logic [3:0]  timing_kp;
    logic [3:0]  timing_ki;
    logic [3:0]  cma_step;
    logic [3:0]  lms_step;
    logic [15:0] cma_radius;
    logic [5:0]  entry_first;
    logic [6:0]  entry_count;  // 0 means 64
  } tps_cfg_t;

endpackage

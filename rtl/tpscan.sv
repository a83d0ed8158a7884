// Installer transponder scanner and MER meter of the LNB channel-stacking switch.
module tpscan (
  // CLOCKS, RESETS AND TEST
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // CHANNELIZER
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        tune_strobe,
  output logic [23:0] tune_word
);

  import tps_pkg::*;

  // Chains are stitched in the layout, so the outputs stay low here
  assign scan_out = 8'd0;

  // RESETS
  logic rst_core_sync_n;
  logic rst_fab_sync_n;

  tps_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  tps_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .test_mode (test_mode),
    .rst_n_out (rst_fab_sync_n)
  );

  // CLOCK GATES
  logic fft_clk_en;
  logic capture_clk_en;
  logic demod_clk_en;
  logic clk_fft;
  logic clk_capture;
  logic clk_demod;

  tps_clock_gate u_fft_gate (
    .clk         (clk_core),
    .enable      (fft_clk_en),
    .test_enable (scan_en),
    .gclk        (clk_fft)
  );

  tps_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_clk_en),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );

  tps_clock_gate u_demod_gate (
    .clk         (clk_core),
    .enable      (demod_clk_en),
    .test_enable (scan_en),
    .gclk        (clk_demod)
  );

  // HOST AND SEQUENCER
  tps_cfg_t    cfg;
  logic        cmd_valid;
  logic        cmd_kind;
  logic        seq_idle;
  logic        evt_valid;
  logic        evt_kind;
  logic [6:0]  stat_entry_count;
  logic [15:0] stat_frame_max;
  logic [15:0] stat_demod_max;
  logic        fab_in_reset;

  // BAND MEMORY CLIENTS
  logic        band_st_req;
  logic [9:0]  band_st_addr;
  logic [63:0] band_st_wdata;
  logic        band_st_gnt;
  logic        band_fd_req;
  logic [9:0]  band_fd_addr;
  logic        band_fd_gnt;
  logic        band_fd_rvalid;
  logic        band_hs_req;
  logic [9:0]  band_hs_addr;
  logic        band_hs_gnt;
  logic        band_hs_rvalid;
  logic [63:0] band_rdata;

  // TABLE MEMORY CLIENTS
  logic         table_sq_req;
  logic         table_sq_we;
  logic [5:0]   table_sq_addr;
  logic [127:0] table_sq_wdata;
  logic [15:0]  table_sq_wbyte;
  logic         table_sq_gnt;
  logic         table_sq_rvalid;
  logic         table_hs_req;
  logic         table_hs_we;
  logic [5:0]   table_hs_addr;
  logic [127:0] table_hs_wdata;
  logic [15:0]  table_hs_wbyte;
  logic         table_hs_gnt;
  logic         table_hs_rvalid;
  logic [127:0] table_rdata;

  // SAMPLE STREAM AND SPECTRUM CONTROL
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        settled;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        spec_start;
  logic [1:0]  spec_mode;
  logic [3:0]  spec_span;
  logic [2:0]  spec_avg_log2;
  logic        spec_frame_tick;
  logic        spec_done;
  logic [9:0]  spec_peak_bin;

  // CAPTURE BUFFER AND DEMODULATOR
  logic        cap_wr_en;
  logic        cap_wr_half;
  logic [9:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;
  logic        dem_start;
  logic        dem_half;
  logic        dem_mod8;
  logic        dem_rd_en;
  logic [9:0]  dem_rd_addr;
  logic [63:0] dem_rd_data;
  logic        dem_done;
  logic [31:0] dem_err_sum;
  logic [31:0] dem_sig_sum;
  logic        dem_locked;

  // UNITS

  // DEMODULATOR
  tps_demod u_demod (
    .clk         (clk_demod),
    .rst_n       (rst_core_sync_n),
    .cfg         (cfg),
    .dem_start   (dem_start),
    .dem_half    (dem_half),
    .dem_mod8    (dem_mod8),
    .dem_rd_en   (dem_rd_en),
    .dem_rd_addr (dem_rd_addr),
    .dem_rd_data (dem_rd_data),
    .dem_done    (dem_done),
    .dem_err_sum (dem_err_sum),
    .dem_sig_sum (dem_sig_sum),
    .dem_locked  (dem_locked)
  );

  // CONTROL GROUP
  logic        tune_req;
  logic        tune_by_span;
  logic [3:0]  tune_span;
  logic [23:0] tune_freq;
  logic        cap_start;
  logic [1:0]  cap_job;
  logic        cap_half;
  logic        cap_mod8;
  logic [2:0]  cap_decim;
  logic [23:0] cap_step;
  logic [23:0] cap_nco_step;
  logic        cap_done;
  logic        cap_overrun;
  logic        fd_start;
  logic        fd_abort;
  logic [3:0]  fd_span_first;
  logic [3:0]  fd_span_last;
  logic        fd_wr_req;
  logic [5:0]  fd_wr_addr;
  logic [63:0] fd_wr_data;
  logic        fd_wr_gnt;
  logic        fd_done;
  logic [6:0]  fd_count;
  logic        fd_busy;

  tps_intake u_intake (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .tune_strobe  (tune_strobe),
    .tune_word    (tune_word),
    .tune_req     (tune_req),
    .tune_by_span (tune_by_span),
    .tune_span    (tune_span),
    .tune_freq    (tune_freq),
    .settle       (cfg.settle),
    .settled      (settled),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q)
  );

  tps_capture u_capture (
    .clk          (clk_capture),
    .rst_n        (rst_core_sync_n),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .cap_start    (cap_start),
    .cap_job      (cap_job),
    .cap_half     (cap_half),
    .cap_mod8     (cap_mod8),
    .cap_decim    (cap_decim),
    .cap_step     (cap_step),
    .cap_nco_step (cap_nco_step),
    .cap_done     (cap_done),
    .cap_overrun  (cap_overrun),
    .ref_valid    (ref_valid),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_half  (cap_wr_half),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data)
  );

  tps_finder u_finder (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .fd_start       (fd_start),
    .fd_abort       (fd_abort),
    .fd_span_first  (fd_span_first),
    .fd_span_last   (fd_span_last),
    .fd_threshold   (cfg.threshold),
    .fd_min_width   (cfg.min_width),
    .band_fd_req    (band_fd_req),
    .band_fd_addr   (band_fd_addr),
    .band_fd_gnt    (band_fd_gnt),
    .band_fd_rvalid (band_fd_rvalid),
    .band_rdata     (band_rdata),
    .fd_wr_req      (fd_wr_req),
    .fd_wr_addr     (fd_wr_addr),
    .fd_wr_data     (fd_wr_data),
    .fd_wr_gnt      (fd_wr_gnt),
    .fd_done        (fd_done),
    .fd_count       (fd_count),
    .fd_busy        (fd_busy)
  );

  tps_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .cfg              (cfg),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .seq_idle         (seq_idle),
    .evt_valid        (evt_valid),
    .evt_kind         (evt_kind),
    .stat_entry_count (stat_entry_count),
    .stat_frame_max   (stat_frame_max),
    .stat_demod_max   (stat_demod_max),
    .fab_in_reset     (fab_in_reset),
    .fft_clk_en       (fft_clk_en),
    .capture_clk_en   (capture_clk_en),
    .demod_clk_en     (demod_clk_en),
    .tune_req         (tune_req),
    .tune_by_span     (tune_by_span),
    .tune_span        (tune_span),
    .tune_freq        (tune_freq),
    .settled          (settled),
    .spec_start       (spec_start),
    .spec_mode        (spec_mode),
    .spec_span        (spec_span),
    .spec_avg_log2    (spec_avg_log2),
    .spec_frame_tick  (spec_frame_tick),
    .spec_done        (spec_done),
    .spec_peak_bin    (spec_peak_bin),
    .cap_start        (cap_start),
    .cap_job          (cap_job),
    .cap_half         (cap_half),
    .cap_mod8         (cap_mod8),
    .cap_decim        (cap_decim),
    .cap_step         (cap_step),
    .cap_nco_step     (cap_nco_step),
    .cap_done         (cap_done),
    .cap_overrun      (cap_overrun),
    .dem_start        (dem_start),
    .dem_half         (dem_half),
    .dem_mod8         (dem_mod8),
    .dem_done         (dem_done),
    .dem_err_sum      (dem_err_sum),
    .dem_sig_sum      (dem_sig_sum),
    .dem_locked       (dem_locked),
    .fd_start         (fd_start),
    .fd_abort         (fd_abort),
    .fd_span_first    (fd_span_first),
    .fd_span_last     (fd_span_last),
    .fd_wr_req        (fd_wr_req),
    .fd_wr_addr       (fd_wr_addr),
    .fd_wr_data       (fd_wr_data),
    .fd_wr_gnt        (fd_wr_gnt),
    .fd_done          (fd_done),
    .fd_count         (fd_count),
    .fd_busy          (fd_busy),
    .table_sq_req     (table_sq_req),
    .table_sq_we      (table_sq_we),
    .table_sq_addr    (table_sq_addr),
    .table_sq_wdata   (table_sq_wdata),
    .table_sq_wbyte   (table_sq_wbyte),
    .table_sq_gnt     (table_sq_gnt),
    .table_sq_rvalid  (table_sq_rvalid),
    .table_rdata      (table_rdata)
  );

  // HOST
  tps_host u_host (
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_sync_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .rst_fab_pin_n    (rst_fab_n),
    .irq              (irq),
    .cfg              (cfg),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .seq_idle         (seq_idle),
    .evt_valid        (evt_valid),
    .evt_kind         (evt_kind),
    .stat_entry_count (stat_entry_count),
    .stat_frame_max   (stat_frame_max),
    .stat_demod_max   (stat_demod_max),
    .fab_in_reset     (fab_in_reset),
    .band_hs_req      (band_hs_req),
    .band_hs_addr     (band_hs_addr),
    .band_hs_gnt      (band_hs_gnt),
    .band_hs_rvalid   (band_hs_rvalid),
    .band_rdata       (band_rdata),
    .table_hs_req     (table_hs_req),
    .table_hs_we      (table_hs_we),
    .table_hs_addr    (table_hs_addr),
    .table_hs_wdata   (table_hs_wdata),
    .table_hs_wbyte   (table_hs_wbyte),
    .table_hs_gnt     (table_hs_gnt),
    .table_hs_rvalid  (table_hs_rvalid),
    .table_rdata      (table_rdata)
  );

  // SPECTRUM ENGINE
  logic        win_take;
  logic        win_valid;
  logic [9:0]  win_index;
  logic [15:0] win_i;
  logic [15:0] win_q;
  logic        fft_valid;
  logic [8:0]  fft_bin;
  logic [15:0] fft_re0;
  logic [15:0] fft_im0;
  logic [15:0] fft_re1;
  logic [15:0] fft_im1;
  logic        fft_first;
  logic        fft_final;
  logic        fft_last;
  logic        avg_rd_en;
  logic [9:0]  avg_rd_bin;
  logic [31:0] avg_rd_data;
  logic        avg_ready;
  logic        stitch_done;

  tps_window u_window (
    .clk        (clk_fft),
    .rst_n      (rst_core_sync_n),
    .spec_start (spec_start),
    .spec_mode  (spec_mode),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .settled    (settled),
    .ref_valid  (ref_valid),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .win_take   (win_take),
    .win_valid  (win_valid),
    .win_index  (win_index),
    .win_i      (win_i),
    .win_q      (win_q)
  );

  tps_fft u_fft (
    .clk           (clk_fft),
    .rst_n         (rst_core_sync_n),
    .spec_start    (spec_start),
    .spec_mode     (spec_mode),
    .spec_avg_log2 (spec_avg_log2),
    .win_take      (win_take),
    .win_valid     (win_valid),
    .win_index     (win_index),
    .win_i         (win_i),
    .win_q         (win_q),
    .fft_valid     (fft_valid),
    .fft_bin       (fft_bin),
    .fft_re0       (fft_re0),
    .fft_im0       (fft_im0),
    .fft_re1       (fft_re1),
    .fft_im1       (fft_im1),
    .fft_first     (fft_first),
    .fft_final     (fft_final),
    .fft_last      (fft_last)
  );

  tps_power u_power (
    .clk             (clk_fft),
    .rst_n           (rst_core_sync_n),
    .spec_start      (spec_start),
    .spec_mode       (spec_mode),
    .fft_valid       (fft_valid),
    .fft_bin         (fft_bin),
    .fft_re0         (fft_re0),
    .fft_im0         (fft_im0),
    .fft_re1         (fft_re1),
    .fft_im1         (fft_im1),
    .fft_first       (fft_first),
    .fft_final       (fft_final),
    .fft_last        (fft_last),
    .avg_rd_en       (avg_rd_en),
    .avg_rd_bin      (avg_rd_bin),
    .avg_rd_data     (avg_rd_data),
    .avg_ready       (avg_ready),
    .stitch_done     (stitch_done),
    .spec_frame_tick (spec_frame_tick),
    .spec_done       (spec_done),
    .spec_peak_bin   (spec_peak_bin)
  );

  tps_stitch u_stitch (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .spec_start    (spec_start),
    .spec_span     (spec_span),
    .spec_avg_log2 (spec_avg_log2),
    .avg_ready     (avg_ready),
    .avg_rd_en     (avg_rd_en),
    .avg_rd_bin    (avg_rd_bin),
    .avg_rd_data   (avg_rd_data),
    .band_st_req   (band_st_req),
    .band_st_addr  (band_st_addr),
    .band_st_wdata (band_st_wdata),
    .band_st_gnt   (band_st_gnt),
    .stitch_done   (stitch_done)
  );


  // BAND SPECTRUM MEMORY
  logic [1:0]  band_ram_en;
  logic        band_ram_we;
  logic [8:0]  band_ram_addr;
  logic [63:0] band_ram_wdata;
  logic [63:0] band_ram0_rdata;
  logic [63:0] band_ram1_rdata;

  tps_band_arbiter u_band_arbiter (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .st_req     (band_st_req),
    .st_addr    (band_st_addr),
    .st_wdata   (band_st_wdata),
    .st_gnt     (band_st_gnt),
    .fd_req     (band_fd_req),
    .fd_addr    (band_fd_addr),
    .fd_gnt     (band_fd_gnt),
    .fd_rvalid  (band_fd_rvalid),
    .hs_req     (band_hs_req),
    .hs_addr    (band_hs_addr),
    .hs_gnt     (band_hs_gnt),
    .hs_rvalid  (band_hs_rvalid),
    .rdata      (band_rdata),
    .ram_en     (band_ram_en),
    .ram_we     (band_ram_we),
    .ram_addr   (band_ram_addr),
    .ram_wdata  (band_ram_wdata),
    .ram0_rdata (band_ram0_rdata),
    .ram1_rdata (band_ram1_rdata)
  );

  tps_sram_1p512x64 u_band_ram0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (band_ram_en[0]),
    .we    (band_ram_we),
    .addr  (band_ram_addr),
    .wdata (band_ram_wdata),
    .rdata (band_ram0_rdata)
  );

  tps_sram_1p512x64 u_band_ram1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (band_ram_en[1]),
    .we    (band_ram_we),
    .addr  (band_ram_addr),
    .wdata (band_ram_wdata),
    .rdata (band_ram1_rdata)
  );

  // TRANSPONDER TABLE MEMORY
  logic         table_ram_en;
  logic         table_ram_we;
  logic [5:0]   table_ram_addr;
  logic [127:0] table_ram_wdata;
  logic [15:0]  table_ram_wbyte;
  logic [63:0]  table_ram0_rdata;
  logic [63:0]  table_ram1_rdata;

  tps_table_arbiter u_table_arbiter (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .sq_req     (table_sq_req),
    .sq_we      (table_sq_we),
    .sq_addr    (table_sq_addr),
    .sq_wdata   (table_sq_wdata),
    .sq_wbyte   (table_sq_wbyte),
    .sq_gnt     (table_sq_gnt),
    .sq_rvalid  (table_sq_rvalid),
    .hs_req     (table_hs_req),
    .hs_we      (table_hs_we),
    .hs_addr    (table_hs_addr),
    .hs_wdata   (table_hs_wdata),
    .hs_wbyte   (table_hs_wbyte),
    .hs_gnt     (table_hs_gnt),
    .hs_rvalid  (table_hs_rvalid),
    .rdata      (table_rdata),
    .ram_en     (table_ram_en),
    .ram_we     (table_ram_we),
    .ram_addr   (table_ram_addr),
    .ram_wdata  (table_ram_wdata),
    .ram_wbyte  (table_ram_wbyte),
    .ram0_rdata (table_ram0_rdata),
    .ram1_rdata (table_ram1_rdata)
  );

  tps_sram_1p64x64 u_table_ram0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (table_ram_en),
    .we    (table_ram_we),
    .addr  (table_ram_addr),
    .wdata (table_ram_wdata[63:0]),
    .wbyte (table_ram_wbyte[7:0]),
    .rdata (table_ram0_rdata)
  );

  tps_sram_1p64x64 u_table_ram1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (table_ram_en),
    .we    (table_ram_we),
    .addr  (table_ram_addr),
    .wdata (table_ram_wdata[127:64]),
    .wbyte (table_ram_wbyte[15:8]),
    .rdata (table_ram1_rdata)
  );

  // CAPTURE BUFFER, HALF 0 IN RAM0 AND RAM1, HALF 1 IN RAM2 AND RAM3
  logic [3:0]       capture_ram_en;
  logic [3:0]       capture_ram_we;
  logic [3:0][8:0]  capture_ram_addr;
  logic [63:0]      capture_ram_wdata;
  logic [3:0][63:0] capture_ram_rdata;

  tps_capture_switch u_capture_switch (
    .clk         (clk_core),
    .cap_wr_en   (cap_wr_en),
    .cap_wr_half (cap_wr_half),
    .cap_wr_addr (cap_wr_addr),
    .cap_wr_data (cap_wr_data),
    .dem_rd_en   (dem_rd_en),
    .dem_half    (dem_half),
    .dem_rd_addr (dem_rd_addr),
    .dem_rd_data (dem_rd_data),
    .ram_en      (capture_ram_en),
    .ram_we      (capture_ram_we),
    .ram_addr    (capture_ram_addr),
    .ram_wdata   (capture_ram_wdata),
    .ram_rdata   (capture_ram_rdata)
  );

  tps_sram_1p512x64 u_capture_ram0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (capture_ram_en[0]),
    .we    (capture_ram_we[0]),
    .addr  (capture_ram_addr[0]),
    .wdata (capture_ram_wdata),
    .rdata (capture_ram_rdata[0])
  );

  tps_sram_1p512x64 u_capture_ram1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (capture_ram_en[1]),
    .we    (capture_ram_we[1]),
    .addr  (capture_ram_addr[1]),
    .wdata (capture_ram_wdata),
    .rdata (capture_ram_rdata[1])
  );

  tps_sram_1p512x64 u_capture_ram2 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (capture_ram_en[2]),
    .we    (capture_ram_we[2]),
    .addr  (capture_ram_addr[2]),
    .wdata (capture_ram_wdata),
    .rdata (capture_ram_rdata[2])
  );

  tps_sram_1p512x64 u_capture_ram3 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .en    (capture_ram_en[3]),
    .we    (capture_ram_we[3]),
    .addr  (capture_ram_addr[3]),
    .wdata (capture_ram_wdata),
    .rdata (capture_ram_rdata[3])
  );

endmodule

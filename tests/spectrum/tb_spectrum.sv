// Spectrum engine units wired as in the top level, on one clock for clk_fft and clk_core.
module tb_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        settled,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        spec_start,
  input  logic [1:0]  spec_mode,
  input  logic [3:0]  spec_span,
  input  logic [2:0]  spec_avg_log2,
  output logic        spec_frame_tick,
  output logic        spec_done,
  output logic [9:0]  spec_peak_bin,
  output logic        band_st_req,
  output logic [9:0]  band_st_addr,
  output logic [63:0] band_st_wdata,
  input  logic        band_st_gnt,
  output logic        win_take,
  output logic        window_accept,
  output logic        window_first,
  output logic        frame_end,
  output logic        fft_valid,
  output logic [8:0]  fft_bin,
  output logic [15:0] fft_re0,
  output logic [15:0] fft_im0,
  output logic [15:0] fft_re1,
  output logic [15:0] fft_im1
);

  logic        win_valid;
  logic [9:0]  win_index;
  logic [15:0] win_i;
  logic [15:0] win_q;
  logic        fft_first;
  logic        fft_final;
  logic        fft_last;
  logic        avg_rd_en;
  logic [9:0]  avg_rd_bin;
  logic [31:0] avg_rd_data;
  logic        avg_ready;
  logic        stitch_done;

  // Frame start as seen inside the window, for the alignment check
  assign window_accept = u_window.accept;
  assign window_first  = u_window.accept & (u_window.count == 10'd0);
  assign frame_end     = u_power.frame_end;

  tps_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .clk           (clk),
    .rst_n         (rst_n),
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
    .clk             (clk),
    .rst_n           (rst_n),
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
    .clk           (clk),
    .rst_n         (rst_n),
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

endmodule

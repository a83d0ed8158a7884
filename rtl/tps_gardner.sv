// Sample read-ahead, cubic Farrow interpolator and Gardner symbol timing loop.
module tps_gardner (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,           // new half: timing integral to its preset
  input  logic                pass_start,      // pulse: preload, then pass_samples interpolated samples
  input  logic                measure,
  input  logic [11:0]         pass_samples,
  input  logic [20:0]         start_delta,     // first position minus one, Q1.20
  input  logic [3:0]          timing_kp,
  input  logic [3:0]          timing_ki,
  output logic                rd_en,
  output logic [9:0]          rd_addr,
  input  logic [63:0]         rd_data,
  output logic                z_valid,
  output logic                z_odd,           // z holds the midpoint-phase sample 2k+1
  output logic signed [11:0]  z_re,
  output logic signed [11:0]  z_im,
  output logic [18:0]         level_sum,       // |I| + |Q| over the first 64 acquire samples
  output logic [31:0]         span_start,      // Q12.20, position of acquire sample 832
  output logic [31:0]         end_position,    // Q12.20, position after the last sample
  output logic [10:0]         summed_end       // first measure symbol with a sample past the half
);

  localparam logic [19:0] STEP_NOMINAL = 20'd943718;
  localparam logic [19:0] STEP_MIN = 20'h80000;
  localparam logic [19:0] STEP_MAX = 20'hFFFFF;
  localparam int PRELOAD = 9;
  // Level sums at RMS 4,467, 5,312, 6,317 and 7,512 at 16 bits, a quarter octave apart.
  localparam logic [18:0] LEVEL_THRESHOLD_1 = 19'd21700;
  localparam logic [18:0] LEVEL_THRESHOLD_2 = 19'd25800;
  localparam logic [18:0] LEVEL_THRESHOLD_3 = 19'd30700;
  localparam logic [18:0] LEVEL_THRESHOLD_4 = 19'd36500;
  localparam logic [10:0] HOLD_SYMBOLS = 11'd192;       // acquire symbols with the integral frozen
  localparam logic [10:0] NARROW_SYMBOL = 11'd384;      // first acquire symbol with the narrow integral gain
  localparam logic signed [18:0] INTEGRAL_PRESET = 19'sd16384;  // a rate 1.77% above the estimate
  localparam logic [11:0] SPAN_FIRST_SAMPLE = 12'd832;  // the last 1,024 acquire samples
  localparam logic [10:0] RATE_FIRST_SYMBOL = 11'd8;
  localparam logic [10:0] RATE_HYSTERESIS_SYMBOL = 11'd40;
  localparam logic [10:0] RATE_NARROW_SYMBOL = 11'd256;
  localparam logic [10:0] RATE_LAST_SYMBOL = 11'd512;
  localparam logic [11:0] LAST_WINDOW_BASE = 12'd2044;  // window of samples 2,044 to 2,047
  localparam int RATE_LAG = 5;

  // PASS CONTROL
  logic [3:0]  preload_count;
  logic        preloading;
  logic        streaming;
  logic [11:0] sample_count;
  logic        sample_odd;
  logic        extra_shift;

  // POSITION
  logic [19:0] frac;
  logic [11:0] window_base;
  logic [19:0] step;
  logic [20:0] frac_sum;
  logic        window_shift;

  // SAMPLE BUFFER
  logic [47:0] buffer [4];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic [1:0]  in_flight;
  logic        buffer_half;
  logic [2:0]  read_pipe;
  logic [23:0] head_sample;
  logic        buffer_pop;
  logic [23:0] window [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_count <= '0;
      preloading <= 1'b0;
      streaming <= 1'b0;
      sample_count <= '0;
      sample_odd <= 1'b0;
      extra_shift <= 1'b0;
    end else if (pass_start) begin
      preload_count <= '0;
      preloading <= 1'b1;
      streaming <= 1'b0;
      sample_count <= '0;
      sample_odd <= 1'b0;
      extra_shift <= start_delta[20];
    end else if (preloading) begin
      preload_count <= preload_count + 4'd1;
      if (preload_count == 4'(PRELOAD - 1)) begin
        preloading <= 1'b0;
        streaming <= 1'b1;
      end
    end else if (streaming) begin
      sample_count <= sample_count + 12'd1;
      sample_odd <= ~sample_odd;
      if (sample_count == pass_samples - 12'd1) begin
        streaming <= 1'b0;
      end
    end
  end

  // READ AHEAD
  // Reads keep at most four words buffered or in flight, which covers the three-cycle read latency at the
  // highest consumption of one sample a cycle.
  assign rd_en = (preloading || streaming) && (buffer_count + 3'(in_flight) < 3'd4);
  assign head_sample = buffer_half ? buffer[buffer_read][47:24] : buffer[buffer_read][23:0];
  assign buffer_pop = window_shift && buffer_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
      read_pipe <= '0;
      in_flight <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      buffer_half <= 1'b0;
    end else if (pass_start) begin
      rd_addr <= '0;
      read_pipe <= '0;
      in_flight <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      buffer_half <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], rd_en};
      in_flight <= in_flight + 2'(rd_en) - 2'(read_pipe[2]);
      buffer_count <= buffer_count + 3'(read_pipe[2]) - 3'(buffer_pop);
      if (rd_en) begin
        rd_addr <= rd_addr + 10'd1;
      end
      if (read_pipe[2]) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (window_shift) begin
        buffer_half <= ~buffer_half;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      buffer[buffer_write] <= {rd_data[63:52], rd_data[47:36], rd_data[31:20], rd_data[15:4]};
    end
  end

  // WINDOW AND POSITION
  assign frac_sum = {1'b0, frac} + {1'b0, step};
  always_comb begin
    window_shift = 1'b0;
    if (preloading) begin
      window_shift = (preload_count >= 4'd4 && preload_count <= 4'd7) || (preload_count == 4'd8 && extra_shift);
    end else if (streaming) begin
      window_shift = frac_sum[20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
      window_base <= '0;
    end else if (pass_start) begin
      frac <= start_delta[19:0];
      window_base <= 12'hFFC;
    end else begin
      if (streaming) begin
        frac <= frac_sum[19:0];
      end
      if (window_shift) begin
        window_base <= window_base + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window[3];
      window[3] <= head_sample;
    end
  end

  assign end_position = {window_base + 12'd1, frac};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_start <= '0;
    end else if (streaming && !measure && sample_count == SPAN_FIRST_SAMPLE) begin
      span_start <= end_position;
    end
  end

  // END OF THE HALF
  // A slow carrier runs the measure pass off the end of the half, where the window wraps to its first samples. The
  // symbol of the first such sample ends the sums.
  logic past_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_end <= 1'b0;
      summed_end <= '1;
    end else if (pass_start) begin
      past_end <= 1'b0;
      summed_end <= '1;
    end else if (streaming && measure && !past_end && window_base > LAST_WINDOW_BASE) begin
      past_end <= 1'b1;
      summed_end <= sample_count[11:1];
    end
  end

  // FARROW COEFFICIENTS
  logic               f1_valid;
  logic               f1_odd;
  logic [5:0]         f1_mu;
  logic signed [15:0] f1_c3 [2];
  logic signed [15:0] f1_c2 [2];
  logic signed [13:0] f1_c1 [2];
  logic signed [11:0] f1_x0 [2];

  always_ff @(posedge clk) begin
    f1_mu <= frac[19:14];
    for (int part = 0; part < 2; part++) begin
      logic signed [15:0] xm1;
      logic signed [15:0] x0;
      logic signed [15:0] x1;
      logic signed [15:0] x2;
      xm1 = 16'(signed'(window[0][12*part +: 12]));
      x0 = 16'(signed'(window[1][12*part +: 12]));
      x1 = 16'(signed'(window[2][12*part +: 12]));
      x2 = 16'(signed'(window[3][12*part +: 12]));
      f1_c3[part] <= x2 - xm1 + 16'sd3 * (x0 - x1);
      f1_c2[part] <= 16'sd2 * xm1 - 16'sd5 * x0 + 16'sd4 * x1 - x2;
      f1_c1[part] <= 14'(x1 - xm1);
      f1_x0[part] <= x0[11:0];
    end
  end

  // HORNER STAGES
  // Each step takes two cycles: two partial products with mu are registered, then summed with the coefficient.
  logic               p1_valid;
  logic               p1_odd;
  logic [5:0]         p1_mu;
  logic signed [19:0] p1_high3 [2];
  logic signed [18:0] p1_low3 [2];
  logic signed [15:0] p1_c2 [2];
  logic signed [13:0] p1_c1 [2];
  logic signed [11:0] p1_x0 [2];
  logic               f2_valid;
  logic               f2_odd;
  logic [5:0]         f2_mu;
  logic signed [16:0] f2_t2 [2];
  logic signed [13:0] f2_c1 [2];
  logic signed [11:0] f2_x0 [2];
  logic               p2_valid;
  logic               p2_odd;
  logic [5:0]         p2_mu;
  logic signed [20:0] p2_high2 [2];
  logic signed [19:0] p2_low2 [2];
  logic signed [13:0] p2_c1 [2];
  logic signed [11:0] p2_x0 [2];
  logic               f3_valid;
  logic               f3_odd;
  logic [5:0]         f3_mu;
  logic signed [16:0] f3_t1 [2];
  logic signed [11:0] f3_x0 [2];
  logic               p3_valid;
  logic               p3_odd;
  logic signed [20:0] p3_high1 [2];
  logic signed [19:0] p3_low1 [2];
  logic signed [11:0] p3_x0 [2];
  logic signed [11:0] z_next [2];

  always_ff @(posedge clk) begin
    p1_mu <= f1_mu;
    f2_mu <= p1_mu;
    p2_mu <= f2_mu;
    f3_mu <= p2_mu;
    for (int part = 0; part < 2; part++) begin
      p1_high3[part] <= f1_c3[part] * $signed({1'b0, f1_mu[5:3]});
      p1_low3[part] <= f1_c3[part] * $signed({1'b0, f1_mu[2:0]});
      p1_c2[part] <= f1_c2[part];
      p1_c1[part] <= f1_c1[part];
      p1_x0[part] <= f1_x0[part];
      f2_t2[part] <= 17'(p1_c2[part] + (((23'(p1_high3[part]) <<< 3) + 23'(p1_low3[part])) >>> 6));
      f2_c1[part] <= p1_c1[part];
      f2_x0[part] <= p1_x0[part];
      p2_high2[part] <= f2_t2[part] * $signed({1'b0, f2_mu[5:3]});
      p2_low2[part] <= f2_t2[part] * $signed({1'b0, f2_mu[2:0]});
      p2_c1[part] <= f2_c1[part];
      p2_x0[part] <= f2_x0[part];
      f3_t1[part] <= 17'(p2_c1[part] + (((24'(p2_high2[part]) <<< 3) + 24'(p2_low2[part])) >>> 6));
      f3_x0[part] <= p2_x0[part];
      p3_high1[part] <= f3_t1[part] * $signed({1'b0, f3_mu[5:3]});
      p3_low1[part] <= f3_t1[part] * $signed({1'b0, f3_mu[2:0]}) + 20'sd64;
      p3_x0[part] <= f3_x0[part];
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [17:0] sum;
      sum = 18'(p3_x0[part]) + 18'(((24'(p3_high1[part]) <<< 3) + 24'(p3_low1[part])) >>> 7);
      if (sum > 18'sd2047) begin
        z_next[part] = 12'sh7FF;
      end else if (sum < -18'sd2048) begin
        z_next[part] = -12'sh800;
      end else begin
        z_next[part] = sum[11:0];
      end
    end
  end

  // Invalid slots carry zero, so the detector and the equalizer see zero history before sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      p1_valid <= 1'b0;
      f2_valid <= 1'b0;
      p2_valid <= 1'b0;
      f3_valid <= 1'b0;
      p3_valid <= 1'b0;
      f1_odd <= 1'b0;
      p1_odd <= 1'b0;
      f2_odd <= 1'b0;
      p2_odd <= 1'b0;
      f3_odd <= 1'b0;
      p3_odd <= 1'b0;
      z_valid <= 1'b0;
      z_odd <= 1'b0;
      z_re <= '0;
      z_im <= '0;
    end else begin
      f1_valid <= streaming && !pass_start;
      p1_valid <= f1_valid && !pass_start;
      f2_valid <= p1_valid && !pass_start;
      p2_valid <= f2_valid && !pass_start;
      f3_valid <= p2_valid && !pass_start;
      p3_valid <= f3_valid && !pass_start;
      f1_odd <= sample_odd;
      p1_odd <= f1_odd;
      f2_odd <= p1_odd;
      p2_odd <= f2_odd;
      f3_odd <= p2_odd;
      p3_odd <= f3_odd;
      z_valid <= p3_valid && !pass_start;
      z_odd <= p3_odd;
      z_re <= (p3_valid && !pass_start) ? z_next[0] : '0;
      z_im <= (p3_valid && !pass_start) ? z_next[1] : '0;
    end
  end

  // DETECTOR GAIN
  // The detector gain goes with the square of the carrier amplitude. The first 64 acquire samples give a level
  // class from 0 to 4, and the detector is scaled by 1, 3/4, 1/2, 3/8 or 1/4, which keeps the loop bandwidth
  // within 20% over the capture's amplitude range.
  logic [11:0] z_index;
  logic [2:0]  level_class;
  logic [11:0] z_magnitude_re;
  logic [11:0] z_magnitude_im;
  logic [2:0]  class_next;

  assign z_magnitude_re = z_re < 0 ? 12'(-13'(z_re)) : 12'(z_re);
  assign z_magnitude_im = z_im < 0 ? 12'(-13'(z_im)) : 12'(z_im);
  assign class_next = 3'(level_sum > LEVEL_THRESHOLD_1) + 3'(level_sum > LEVEL_THRESHOLD_2)
                      + 3'(level_sum > LEVEL_THRESHOLD_3) + 3'(level_sum > LEVEL_THRESHOLD_4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_index <= '0;
      level_sum <= '0;
      level_class <= '0;
    end else if (clear) begin
      z_index <= '0;
      level_sum <= '0;
      level_class <= '0;
    end else if (pass_start) begin
      z_index <= '0;
      level_sum <= '0;
    end else if (z_valid) begin
      z_index <= z_index + 12'd1;
      if (!measure && z_index < 12'd64) begin
        level_sum <= level_sum + 19'(z_magnitude_re) + 19'(z_magnitude_im);
      end
      if (!measure && z_index == 12'd64) begin
        level_class <= class_next;
      end
    end
  end

  // TIMING ERROR DETECTOR
  logic signed [11:0] mid_re;
  logic signed [11:0] mid_im;
  logic signed [11:0] early_re;
  logic signed [11:0] early_im;
  logic               ted1_valid;
  logic signed [8:0]  ted1_diff_re;
  logic signed [8:0]  ted1_diff_im;
  logic signed [9:0]  ted1_mid_re;
  logic signed [9:0]  ted1_mid_im;
  logic               ted2_valid;
  logic signed [18:0] ted2_product_re;
  logic signed [18:0] ted2_product_im;
  logic               ted3_valid;
  logic signed [15:0] ted3;
  logic               filter_valid;
  logic signed [23:0] proportional;
  logic signed [19:0] ted_sum;
  logic signed [12:0] diff_re;
  logic signed [12:0] diff_im;
  logic signed [15:0] ted_saturated;
  logic               ted_scaled_now;
  logic               three_quarters;
  logic [1:0]         ted1_shift;
  logic [1:0]         ted2_shift;
  logic signed [11:0] mid_scaled_re;
  logic signed [11:0] mid_scaled_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_re <= '0;
      mid_im <= '0;
      early_re <= '0;
      early_im <= '0;
    end else if (pass_start) begin
      mid_re <= '0;
      mid_im <= '0;
      early_re <= '0;
      early_im <= '0;
    end else begin
      mid_re <= z_re;
      mid_im <= z_im;
      early_re <= mid_re;
      early_im <= mid_im;
    end
  end

  assign diff_re = 13'(z_re) - 13'(early_re);
  assign diff_im = 13'(z_im) - 13'(early_im);
  assign ted_sum = 20'(ted2_product_re) + 20'(ted2_product_im);
  assign ted_scaled_now = measure || z_index >= 12'd72;
  assign three_quarters = ted_scaled_now && level_class[0];
  assign mid_scaled_re = three_quarters ? (mid_re >>> 2) - (mid_re >>> 4) : mid_re >>> 2;
  assign mid_scaled_im = three_quarters ? (mid_im >>> 2) - (mid_im >>> 4) : mid_im >>> 2;

  always_ff @(posedge clk) begin
    ted1_diff_re <= 9'(diff_re >>> 4);
    ted1_diff_im <= 9'(diff_im >>> 4);
    ted1_mid_re <= 10'(mid_scaled_re);
    ted1_mid_im <= 10'(mid_scaled_im);
    ted1_shift <= ted_scaled_now ? level_class[2:1] : 2'd0;
    ted2_product_re <= ted1_diff_re * ted1_mid_re;
    ted2_product_im <= ted1_diff_im * ted1_mid_im;
    ted2_shift <= ted1_shift;
    ted3 <= ted_saturated >>> ted2_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ted1_valid <= 1'b0;
      ted2_valid <= 1'b0;
      ted3_valid <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      ted1_valid <= z_valid && !z_odd && !pass_start;
      ted2_valid <= ted1_valid && !pass_start;
      ted3_valid <= ted2_valid && !pass_start;
      filter_valid <= ted3_valid && !pass_start;
    end
  end

  always_comb begin
    if (ted_sum > 20'sd32767) begin
      ted_saturated = 16'sh7FFF;
    end else if (ted_sum < -20'sd32768) begin
      ted_saturated = -16'sh8000;
    end else begin
      ted_saturated = ted_sum[15:0];
    end
  end

  // RATE DETECTOR
  // Two leaky sums form a timing phasor from magnitudes (max + min / 2): strobe z[2k] plus z[2k-2] minus twice the
  // midpoint z[2k-1], and the quarter point z[2k] + z[2k-1] minus z[2k-1] + z[2k-2]. The sign of its rotation over
  // RATE_LAG symbols steps the integral. Each sign moves only past a hysteresis of level_sum / 128, which keeps a
  // phasor that does not turn from stepping. The comparisons are registered after each symbol's sum update and the
  // step after the next update, so the integral of symbol k takes the step from the sums through symbol k - 2.
  logic [11:0]         absolute_re;         // |z[n]|
  logic [11:0]         absolute_im;
  logic [12:0]         pair_absolute_re;    // |z[n] + z[n-1]|
  logic [12:0]         pair_absolute_im;
  logic signed [12:0]  pair_re;
  logic signed [12:0]  pair_im;
  logic [11:0]         magnitude_now;       // z[n]
  logic [11:0]         magnitude_previous;  // z[n-1]
  logic [11:0]         magnitude_early;     // z[n-2]
  logic [12:0]         pair_now;            // z[n] + z[n-1]
  logic [12:0]         pair_previous;       // z[n-1] + z[n-2]
  logic signed [13:0]  strobe_term;
  logic signed [13:0]  quarter_term;
  logic [10:0]         symbol_index;
  logic signed [17:0]  strobe_sum;
  logic signed [17:0]  quarter_sum;
  logic signed [17:0]  threshold;
  logic                strobe_high;         // sum above the hysteresis
  logic                strobe_low;          // sum below it
  logic                quarter_high;
  logic                quarter_low;
  logic                strobe_negative;
  logic                quarter_negative;
  logic                strobe_next;
  logic                quarter_next;
  logic                strobe_turned;       // strobe sign against the quarter sign RATE_LAG symbols back
  logic                quarter_turned;
  logic [RATE_LAG-1:0] history_strobe;      // signs of the last symbols, newest in bit 0
  logic [RATE_LAG-1:0] history_quarter;
  logic signed [11:0]  rate_step;
  logic signed [11:0]  frequency_term;

  function automatic logic [12:0] max_half_min(input logic [12:0] a, input logic [12:0] b);
    return a > b ? a + (b >> 1) : b + (a >> 1);
  endfunction

  assign pair_re = 13'(z_re) + 13'(mid_re);
  assign pair_im = 13'(z_im) + 13'(mid_im);

  // Magnitudes reach the term registers in time for the strobe's sum update.
  always_ff @(posedge clk) begin
    absolute_re <= z_magnitude_re;
    absolute_im <= z_magnitude_im;
    pair_absolute_re <= pair_re < 0 ? 13'(-14'(pair_re)) : 13'(pair_re);
    pair_absolute_im <= pair_im < 0 ? 13'(-14'(pair_im)) : 13'(pair_im);
    magnitude_now <= 12'(max_half_min(13'(absolute_re), 13'(absolute_im)));
    magnitude_previous <= magnitude_now;
    magnitude_early <= magnitude_previous;
    pair_now <= max_half_min(pair_absolute_re, pair_absolute_im);
    pair_previous <= pair_now;
    strobe_term <= 14'(magnitude_now) + 14'(magnitude_early) - 14'({magnitude_previous, 1'b0});
    quarter_term <= 14'(pair_now) - 14'(pair_previous);
  end

  assign threshold = (symbol_index >= RATE_HYSTERESIS_SYMBOL) ? 18'(level_sum[18:7]) : 18'sd0;
  assign strobe_next = strobe_high ? 1'b0 : strobe_low ? 1'b1 : strobe_negative;
  assign quarter_next = quarter_high ? 1'b0 : quarter_low ? 1'b1 : quarter_negative;

  always_ff @(posedge clk) begin
    strobe_high <= strobe_sum > threshold;
    strobe_low <= strobe_sum < -threshold;
    quarter_high <= quarter_sum > threshold;
    quarter_low <= quarter_sum < -threshold;
  end

  assign strobe_turned = strobe_next != history_quarter[RATE_LAG-1];
  assign quarter_turned = quarter_next != history_strobe[RATE_LAG-1];

  always_comb begin
    rate_step = '0;
    if (!measure && symbol_index >= RATE_FIRST_SYMBOL && symbol_index < RATE_LAST_SYMBOL) begin
      if (strobe_turned && !quarter_turned) begin
        rate_step = symbol_index < RATE_NARROW_SYMBOL ? 12'sd1024 : 12'sd512;
      end else if (quarter_turned && !strobe_turned) begin
        rate_step = symbol_index < RATE_NARROW_SYMBOL ? -12'sd1024 : -12'sd512;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index <= '0;
      strobe_sum <= '0;
      quarter_sum <= '0;
      strobe_negative <= 1'b0;
      quarter_negative <= 1'b0;
      history_strobe <= '0;
      history_quarter <= '0;
      frequency_term <= '0;
    end else if (pass_start) begin
      symbol_index <= '0;
      strobe_sum <= '0;
      quarter_sum <= '0;
      strobe_negative <= 1'b0;
      quarter_negative <= 1'b0;
      history_strobe <= '0;
      history_quarter <= '0;
      frequency_term <= '0;
    end else if (ted3_valid) begin
      symbol_index <= symbol_index + 11'd1;
      strobe_sum <= strobe_sum + 18'(strobe_term) - (strobe_sum >>> 3);
      quarter_sum <= quarter_sum + 18'(quarter_term) - (quarter_sum >>> 3);
      strobe_negative <= strobe_next;
      quarter_negative <= quarter_next;
      history_strobe <= {history_strobe[RATE_LAG-2:0], strobe_next};
      history_quarter <= {history_quarter[RATE_LAG-2:0], quarter_next};
      frequency_term <= rate_step;
    end
  end

  // LOOP FILTER
  logic signed [23:0] ted_scaled;
  logic signed [23:0] integral_term;
  logic signed [24:0] integral_sum;
  logic               integral_held;
  logic signed [18:0] integral;
  logic signed [25:0] step_sum;
  logic [3:0]         integral_shift;

  // The integral's shift comes from a register, so the narrow gain adds no logic to the integral's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_shift <= '0;
    end else if (measure || symbol_index >= NARROW_SYMBOL) begin
      integral_shift <= timing_ki > 4'd13 ? 4'd15 : timing_ki + 4'd2;
    end else begin
      integral_shift <= timing_ki;
    end
  end

  assign ted_scaled = {ted3, 8'd0};
  assign integral_held = !measure && symbol_index < HOLD_SYMBOLS;
  assign integral_term = integral_held ? 24'sd0 : ted_scaled >>> integral_shift;
  assign integral_sum = 25'(integral) + 25'(integral_term) + 25'(frequency_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
    end else if (clear) begin
      integral <= INTEGRAL_PRESET;
      proportional <= '0;
    end else if (ted3_valid) begin
      proportional <= ted_scaled >>> timing_kp;
      if (integral_sum > 25'sd262143) begin
        integral <= 19'sd262143;
      end else if (integral_sum < -25'sd262144) begin
        integral <= -19'sd262144;
      end else begin
        integral <= integral_sum[18:0];
      end
    end
  end

  // STEP
  // A pass starts from the acquired rate with no proportional term.
  assign step_sum = 26'($signed({1'b0, STEP_NOMINAL})) - 26'(integral) - ((pass_start || !filter_valid) ? 26'sd0
                    : 26'(proportional));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_NOMINAL;
    end else if (pass_start || filter_valid) begin
      if (step_sum < 26'($signed({1'b0, STEP_MIN}))) begin
        step <= STEP_MIN;
      end else if (step_sum > 26'($signed({1'b0, STEP_MAX}))) begin
        step <= STEP_MAX;
      end else begin
        step <= step_sum[19:0];
      end
    end
  end

endmodule

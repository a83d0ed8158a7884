// Capture of one transponder: CIC decimator, NCO mixer, resampler, gain and the ping-pong writer.
module tps_capture (
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE STREAM
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  // JOB CONTROL
  input  logic        cap_start,
  input  logic [1:0]  cap_job,       // 0 fill a half, 1 refinement |x|^2, 2 refinement x^M
  input  logic        cap_half,
  input  logic        cap_mod8,
  input  logic [2:0]  cap_decim,
  input  logic [23:0] cap_step,
  input  logic [23:0] cap_nco_step,
  output logic        cap_done,
  output logic        cap_overrun,   // the squarer fell behind, so the job's refinement samples are void

  // REFINEMENT SAMPLES
  output logic        ref_valid,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q,

  // CAPTURE MEMORY WRITE
  output logic        cap_wr_en,
  output logic        cap_wr_half,
  output logic [9:0]  cap_wr_addr,
  output logic [63:0] cap_wr_data
);

  localparam logic [1:0] JOB_FILL  = 2'd0;
  localparam logic [1:0] JOB_POWER = 2'd1;
  localparam logic [1:0] JOB_POWER_M = 2'd2;

  // Level is measured on resampler outputs 8 to 263, and the stored block starts at
  // output 280, which leaves at least 16 cycles for the gain to be ready
  localparam int LEVEL_FIRST = 8;
  localparam int LEVEL_LAST  = 263;
  localparam int BLOCK_FIRST = 280;

  // An x^8 job passes on the first 1,024 of every 3,072 squarer outputs, four blocks in all. The gap of 2,048
  // samples outlasts the FFT's 4,608 cycles between frames with a sample every 3.125 cycles (8,000 kBd).
  localparam int X8_PERIOD = 3072;
  localparam int X8_SPAN   = 3 * X8_PERIOD + 1024;

  // JOB SETUP
  logic        running;
  logic [1:0]  job;
  logic        mod8;
  logic [2:0]  decim;
  logic [23:0] step;
  logic [23:0] nco_step;
  logic        clear;

  assign clear = cap_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job         <= JOB_FILL;
      cap_wr_half <= 1'b0;
      mod8        <= 1'b0;
      decim       <= 3'd0;
      step        <= 24'd0;
      nco_step    <= 24'd0;
    end else if (cap_start) begin
      job         <= cap_job;
      cap_wr_half <= cap_half;
      mod8        <= cap_mod8;
      decim       <= cap_decim;
      step        <= cap_step;
      nco_step    <= cap_nco_step;
    end
  end

  // DECIMATOR, MIXER AND RESAMPLER
  // The NCO runs on the decimated stream and only from n = 1, where inputs are at
  // least two cycles apart. Its step is given per channelizer sample.
  logic               cic_valid;
  logic signed [13:0] cic_i;
  logic signed [13:0] cic_q;
  logic               mix_enable;
  logic               mix_valid;
  logic signed [13:0] mix_i;
  logic signed [13:0] mix_q;
  logic               y_valid;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  assign mix_enable = decim != 3'd0 && nco_step != 24'd0;

  tps_cic u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .decim     (decim),
    .in_valid  (in_valid & running),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (cic_valid),
    .out_i     (cic_i),
    .out_q     (cic_q)
  );

  // The NCO step is registered from the job settings and is steady before the first CIC output
  logic [23:0] mix_step;

  always_ff @(posedge clk) begin
    mix_step <= nco_step << decim;
  end

  tps_mixer u_mixer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .enable     (mix_enable),
    .phase_step (mix_step),
    .in_valid   (cic_valid),
    .in_i       (cic_i),
    .in_q       (cic_q),
    .out_valid  (mix_valid),
    .out_i      (mix_i),
    .out_q      (mix_q)
  );

  tps_resampler u_resampler (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .step      (step),
    .in_valid  (mix_valid),
    .in_i      (mix_i),
    .in_q      (mix_q),
    .out_valid (y_valid),
    .out_i     (y_i),
    .out_q     (y_q)
  );

  // LEVEL AND GAIN
  logic [11:0]       y_count;
  logic [8:0]        level_count;
  logic [31:0]       level_sum;
  logic              gain_ready;
  logic signed [4:0] gain;
  logic signed [4:0] gain_next;
  logic              level_take;
  logic              square_valid;
  logic              square_tag;
  logic [23:0]       square_power;
  logic [4:0]        square_exponent;
  logic signed [11:0] square_re;
  logic signed [11:0] square_im;
  logic              square_overflow;
  logic [5:0]        square_shift;

  assign level_take = y_valid && y_count >= 12'(LEVEL_FIRST) && y_count <= 12'(LEVEL_LAST);

  // Gain puts the mean power in [2^24, 2^26): the sum of 256 powers of y / 4 is
  // about 16 times the mean power of y, so with e its leading bit, gain = ceil((28 - e) / 2)
  always_comb begin
    logic [4:0] leading;
    logic signed [6:0] twice;
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (level_sum[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
    twice = 7'sd29 - $signed({2'b00, leading});
    if (level_sum == 32'd0 || twice >= 7'sd24) begin
      gain_next = 5'sd12;
    end else begin
      gain_next = 5'(twice >>> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_count     <= 12'd0;
      level_count <= 9'd0;
      gain_ready  <= 1'b0;
      gain        <= 5'sd0;
    end else if (clear) begin
      y_count     <= 12'd0;
      level_count <= 9'd0;
      gain_ready  <= 1'b0;
    end else begin
      if (y_valid && y_count != 12'hfff) begin
        y_count <= y_count + 12'd1;
      end
      if (square_valid && !square_tag) begin
        level_count <= level_count + 9'd1;
      end
      if (level_count == 9'd256 && !gain_ready) begin
        gain       <= gain_next;
        gain_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      level_sum <= 32'd0;
    end else if (square_valid && !square_tag) begin
      level_sum <= level_sum + 32'(square_power);
    end
  end

  // GAIN STAGE
  logic [13:0]        block_count;
  logic [13:0]        block_length;
  logic               block_take;
  logic [4:0]         gain_shift;
  logic signed [27:0] scaled [2];
  logic signed [15:0] gained [2];
  logic               w_valid;
  logic [11:0]        w_index;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;

  logic signed [27:0] gain_rounding;

  always_comb begin
    if (job == JOB_FILL) begin
      block_length = 14'd2048;
    end else if (job == JOB_POWER_M && mod8) begin
      block_length = 14'(X8_SPAN);
    end else begin
      block_length = 14'd1024;
    end
  end

  assign block_take   = y_valid && running && y_count >= 12'(BLOCK_FIRST) && block_count < block_length;

  // Shift and rounding term follow the gain one cycle later, long before output 280
  always_ff @(posedge clk) begin
    gain_shift    <= 5'(5'sd12 - gain);
    gain_rounding <= (5'(5'sd12 - gain) == 5'd0) ? 28'sd0 : (28'sd1 <<< (5'(5'sd12 - gain) - 5'd1));
  end

  always_comb begin
    logic signed [15:0] sample [2];
    sample[0] = 16'(y_i);
    sample[1] = 16'(y_q);
    for (int lane = 0; lane < 2; lane++) begin
      scaled[lane] = ($signed({sample[lane], 12'd0}) + gain_rounding) >>> gain_shift;
      if (scaled[lane] > 28'sd32767) begin
        gained[lane] = 16'sd32767;
      end else if (scaled[lane] < -28'sd32768) begin
        gained[lane] = -16'sd32768;
      end else begin
        gained[lane] = 16'(scaled[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 14'd0;
      w_valid     <= 1'b0;
    end else if (clear) begin
      block_count <= 14'd0;
      w_valid     <= 1'b0;
    end else begin
      w_valid <= block_take;
      if (block_take) begin
        block_count <= block_count + 14'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    w_index <= block_count[11:0];
    w_i     <= gained[0];
    w_q     <= gained[1];
  end

  // PREFILTER
  // Both refinement blocks are smoothed by (1, 1) / 2 from zero state. This takes out much of the noise that the
  // resampler folds in from near half its output rate, where the carrier has little power.
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic               smooth_valid;
  logic signed [16:0] smooth_i;
  logic signed [16:0] smooth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_valid <= 1'b0;
    end else if (clear) begin
      smooth_valid <= 1'b0;
    end else begin
      smooth_valid <= w_valid && job != JOB_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      previous_i <= 16'sd0;
      previous_q <= 16'sd0;
    end else if (w_valid) begin
      previous_i <= w_i;
      previous_q <= w_q;
    end
    smooth_i <= 17'(w_i) + 17'(previous_i);
    smooth_q <= 17'(w_q) + 17'(previous_q);
  end

  // SQUARER
  logic              square_in_valid;
  logic signed [11:0] square_in_re;
  logic signed [11:0] square_in_im;
  logic [1:0]        square_in_passes;
  logic              square_in_tag;

  always_comb begin
    if (level_take) begin
      square_in_valid  = running;
      square_in_re     = 12'(y_i >>> 2);
      square_in_im     = 12'(y_q >>> 2);
      square_in_passes = 2'd0;
      square_in_tag    = 1'b0;
    end else begin
      square_in_valid  = smooth_valid;
      square_in_re     = 12'(smooth_i >>> 5);
      square_in_im     = 12'(smooth_q >>> 5);
      square_in_passes = (job == JOB_POWER) ? 2'd0 : (mod8 ? 2'd3 : 2'd2);
      square_in_tag    = 1'b1;
    end
  end

  tps_squarer u_squarer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_valid     (square_in_valid),
    .in_re        (square_in_re),
    .in_im        (square_in_im),
    .in_passes    (square_in_passes),
    .in_tag       (square_in_tag),
    .out_valid    (square_valid),
    .out_tag      (square_tag),
    .out_power    (square_power),
    .out_exponent (square_exponent),
    .out_re       (square_re),
    .out_im       (square_im),
    .out_shift    (square_shift),
    .overflow     (square_overflow)
  );

  assign cap_overrun = square_overflow;

  // REFINEMENT OUTPUT
  logic [11:0] ref_phase;      // squarer output within its x^8 period
  logic [1:0]  ref_block;
  logic        ref_take;
  logic        ref_end;

  assign ref_take = square_valid && square_tag && running;
  assign ref_end  = ref_phase == 12'd1023 && (ref_block == 2'd3 || !(job == JOB_POWER_M && mod8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_phase <= 12'd0;
      ref_block <= 2'd0;
    end else if (clear) begin
      ref_valid <= 1'b0;
      ref_phase <= 12'd0;
      ref_block <= 2'd0;
    end else begin
      ref_valid <= ref_take && ref_phase < 12'd1024;
      if (ref_take) begin
        if (ref_phase == 12'(X8_PERIOD - 1)) begin
          ref_phase <= 12'd0;
          ref_block <= ref_block + 2'd1;
        end else begin
          ref_phase <= ref_phase + 12'd1;
        end
      end
    end
  end

  // The rate block takes log2 |x|^2 in Q5.10, the exponent and ten bits below the leading one. At
  // roll-off 0.2 the symbol-rate line stands clear of the continuous spectrum of the log, not of the power.
  logic [23:0] power_aligned;

  assign power_aligned = square_power << (5'd23 - square_exponent);

  // x^8 is shifted right by 29 less its total normalization shift, 0 to 11, so that it keeps about |x|^2 of
  // its magnitude. With the phase alone the carrier line and the side lines a rate off differ by about 1 dB.
  localparam logic [5:0] X8_WEIGHT_SHIFT = 6'd29;
  localparam logic [5:0] X8_WEIGHT_DROP  = 6'd11;

  logic [5:0]         weight_drop;
  logic signed [11:0] weighted_re;
  logic signed [11:0] weighted_im;

  always_comb begin
    if (!mod8 || square_shift >= X8_WEIGHT_SHIFT) begin
      weight_drop = 6'd0;
    end else if (square_shift <= X8_WEIGHT_SHIFT - X8_WEIGHT_DROP) begin
      weight_drop = X8_WEIGHT_DROP;
    end else begin
      weight_drop = X8_WEIGHT_SHIFT - square_shift;
    end
  end

  assign weighted_re = square_re >>> weight_drop;
  assign weighted_im = square_im >>> weight_drop;

  // After an overrun the job runs to its end with zero samples, so the spectrum engine still gets its frames
  always_ff @(posedge clk) begin
    if (square_overflow) begin
      ref_i <= 16'd0;
      ref_q <= 16'd0;
    end else if (job == JOB_POWER) begin
      ref_i <= {1'b0, square_exponent, power_aligned[22:13]};
      ref_q <= 16'd0;
    end else begin
      ref_i <= 16'(weighted_re) <<< 4;
      ref_q <= 16'(weighted_im) <<< 4;
    end
  end

  // BUFFER WRITER
  logic [15:0] pair_i;
  logic [15:0] pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_wr_en <= 1'b0;
    end else begin
      cap_wr_en <= w_valid && job == JOB_FILL && w_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid && !w_index[0]) begin
      pair_i <= w_i;
      pair_q <= w_q;
    end
    cap_wr_addr <= w_index[10:1];
    cap_wr_data <= {w_q, w_i, pair_q, pair_i};
  end

  // COMPLETION
  logic finished;

  assign finished = (job == JOB_FILL) ? (w_valid && w_index == 12'd2047)
                                      : (ref_take && ref_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (cap_start) begin
        running <= 1'b1;
      end else if (running && finished) begin
        running  <= 1'b0;
        cap_done <= 1'b1;
      end
    end
  end

endmodule

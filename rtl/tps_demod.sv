// Demodulator for one buffer half: acquire pass, hand-over, then measure pass with the energy sums.
module tps_demod #(
  parameter int TAPS = tps_pkg::EQ_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  tps_pkg::tps_cfg_t  cfg,
  input  logic               dem_start,
  input  logic               dem_half,
  input  logic               dem_mod8,
  output logic               dem_rd_en,
  output logic [9:0]         dem_rd_addr,
  input  logic [63:0]        dem_rd_data,
  output logic               dem_done,
  output logic [31:0]        dem_err_sum,
  output logic [31:0]        dem_sig_sum,
  output logic               dem_locked
);

  localparam logic [11:0] ACQUIRE_SAMPLES = 12'd1856;
  localparam logic [11:0] MEASURE_SAMPLES = 12'd2176;
  localparam logic [10:0] CMA_SYMBOLS = 11'd464;
  localparam logic [10:0] WIDE_SYMBOL = 11'd450;
  localparam logic [10:0] WIDE_MEASURE_END = 11'd320;
  localparam logic [10:0] FIRST_SUMMED = 11'd64;
  localparam logic [10:0] LAST_SUMMED = 11'd1087;
  // Cycles from a pass start to the last tap update: preload, one sample a cycle, then the drain.
  localparam logic [12:0] PASS_OVERHEAD = 13'd37;
  localparam logic [4:0]  SEARCH_CYCLES = 5'd23;
  localparam logic [23:0] LOCK_LIMIT = 24'(7 << 19);

  typedef enum logic [2:0] {
    IDLE,
    ACQUIRE,
    RATE,
    EXTRAPOLATE,
    RESTART,
    SEARCH,
    LAUNCH,
    MEASURE
  } state_t;

  state_t      state;
  logic        clear;
  logic        pass_start;
  logic        measure;
  logic        mod8;
  logic [12:0] pass_count;
  logic [4:0]  search_count;
  logic [20:0] start_delta;

  // LOOP CONFIGURATION
  // The configuration registers sit in the host core across the die. A registered copy beside the loops gives that
  // route a cycle of its own: after the clock tree, cfg.timing_ki through the timing loop's shift into its
  // integral missed setup by 1.128 ns, most of it fanout buffers and wire from the host. The host refuses
  // configuration writes while the engine is busy, and the demodulator starts only after a capture, long after
  // START, so the copy equals the registers while the loops run.
  tps_pkg::tps_cfg_t loop_cfg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cfg <= '0;
    end else begin
      loop_cfg <= cfg;
    end
  end

  // The half is selected at the capture memories from the sequencer's own copy.
  logic unused_half;
  assign unused_half = dem_half;

  assign clear = dem_start && state == IDLE;

  // GROUP DATAPATH
  logic               z_valid;
  logic               z_odd;
  logic signed [11:0] z_re;
  logic signed [11:0] z_im;
  logic [18:0]        level_sum;
  logic [31:0]        span_start;
  logic [31:0]        end_position;
  logic               y_valid;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic               phi_valid;
  logic [2:0]         phi_tag;
  logic [15:0]        phi;
  logic               angle_valid;
  logic [1:0]         angle_tag;
  logic [15:0]        angle;
  logic [13:0]        error_magnitude;
  logic [23:0]        theta;
  logic signed [23:0] nu;
  logic               theta_load;
  logic [23:0]        theta_start;
  logic               e_valid;
  logic               e_cma;
  logic signed [11:0] e_re;
  logic signed [11:0] e_im;
  logic [23:0]        lock_sum;
  logic [10:0]        summed_end;
  logic [2:0]         symbol_tag;
  logic signed [11:0] delayed_re [5];
  logic signed [11:0] delayed_im [5];

  tps_gardner u_gardner (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .pass_start   (pass_start),
    .measure      (measure),
    .pass_samples (measure ? MEASURE_SAMPLES : ACQUIRE_SAMPLES),
    .start_delta  (start_delta),
    .timing_kp    (loop_cfg.timing_kp),
    .timing_ki    (loop_cfg.timing_ki),
    .rd_en        (dem_rd_en),
    .rd_addr      (dem_rd_addr),
    .rd_data      (dem_rd_data),
    .z_valid      (z_valid),
    .z_odd        (z_odd),
    .z_re         (z_re),
    .z_im         (z_im),
    .level_sum    (level_sum),
    .span_start   (span_start),
    .end_position (end_position),
    .summed_end   (summed_end)
  );

  tps_equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .pass_start (pass_start),
    .measure    (measure),
    .radius     (loop_cfg.cma_radius),
    .level_sum  (level_sum),
    .cma_step   (loop_cfg.cma_step),
    .lms_step   (loop_cfg.lms_step),
    .z_valid    (z_valid),
    .z_odd      (z_odd),
    .z_re       (z_re),
    .z_im       (z_im),
    .e_valid    (e_valid),
    .e_cma      (e_cma),
    .e_re       (e_re),
    .e_im       (e_im),
    .y_valid    (y_valid),
    .y_re       (y_re),
    .y_im       (y_im)
  );

  tps_cordic #(
    .TAG_BITS (3)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (y_valid),
    .in_tag    (symbol_tag),
    .in_re     (y_re),
    .in_im     (y_im),
    .out_valid (phi_valid),
    .out_tag   (phi_tag),
    .angle     (phi)
  );

  tps_carrier #(
    .TAG_BITS (3)
  ) u_carrier (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .theta_load      (theta_load),
    .theta_start     (theta_start),
    .mod8            (mod8),
    .frequency_aid   (!measure),
    .carrier_kp      (loop_cfg.carrier_kp),
    .carrier_ki      (loop_cfg.carrier_ki),
    .phi_valid       (phi_valid),
    .phi_tag         (phi_tag),
    .phi             (phi),
    .angle_valid     (angle_valid),
    .angle_tag       (angle_tag),
    .angle           (angle),
    .error_magnitude (error_magnitude),
    .theta           (theta),
    .nu              (nu)
  );

  tps_mer u_mer (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .radius          (loop_cfg.cma_radius),
    .angle_valid     (angle_valid),
    .angle_tag       (angle_tag),
    .angle           (angle),
    .error_magnitude (error_magnitude),
    .y_re            (delayed_re[4]),
    .y_im            (delayed_im[4]),
    .e_valid         (e_valid),
    .e_cma           (e_cma),
    .e_re            (e_re),
    .e_im            (e_im),
    .err_sum         (dem_err_sum),
    .sig_sum         (dem_sig_sum),
    .lock_sum        (lock_sum)
  );

  // SYMBOL FLAGS
  logic [10:0] symbol_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (pass_start) begin
      symbol_count <= '0;
    end else if (y_valid) begin
      symbol_count <= symbol_count + 11'd1;
    end
  end

  assign symbol_tag[0] = !measure && symbol_count < CMA_SYMBOLS;
  assign symbol_tag[1] = measure && symbol_count >= FIRST_SUMMED && symbol_count <= LAST_SUMMED
                         && symbol_count < summed_end;
  assign symbol_tag[2] = measure ? symbol_count < WIDE_MEASURE_END : symbol_count >= WIDE_SYMBOL;

  // OUTPUT DELAY TO THE ERROR STAGE
  // Each output is held for two cycles, so a stage loads on every second tap of the valid delay.
  logic [7:0] y_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_delay <= '0;
    end else begin
      y_delay <= {y_delay[6:0], y_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      delayed_re[0] <= y_re;
      delayed_im[0] <= y_im;
    end
    for (int i = 1; i < 5; i++) begin
      if (y_delay[2 * i - 1]) begin
        delayed_re[i] <= delayed_re[i - 1];
        delayed_im[i] <= delayed_im[i - 1];
      end
    end
  end

  // RESTART POINT
  // The measure pass starts on a strobe of the acquired timing: the end position goes back 1,856 steps at the rate
  // that the last 1,024 acquire samples took, and is then moved by whole symbols into [1, 1 + 2 step), the carrier
  // phase moving with it. The span holds the proportional term's share of the rate, which the integral lacks. The
  // first 1,024 of those steps end at span_start.
  logic [29:0]        span;
  logic [29:0]        extrapolation;
  logic [19:0]        rate;
  logic signed [33:0] position;
  logic signed [33:0] symbol_length;
  logic signed [33:0] position_low;
  logic [23:0]        theta_work;
  logic               below;
  logic               above;

  assign symbol_length = 34'({rate, 1'b0});
  assign position_low = 34'sd1048576;
  assign below = position < position_low;
  assign above = position >= position_low + symbol_length;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_start <= 1'b0;
      measure <= 1'b0;
      mod8 <= 1'b0;
      pass_count <= '0;
      search_count <= '0;
      start_delta <= '0;
      theta_load <= 1'b0;
      theta_start <= '0;
      span <= '0;
      extrapolation <= '0;
      rate <= '0;
      position <= '0;
      theta_work <= '0;
      dem_done <= 1'b0;
      dem_locked <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      theta_load <= 1'b0;
      dem_done <= 1'b0;
      pass_count <= pass_count + 13'd1;
      case (state)
        IDLE: begin
          if (dem_start) begin
            state <= ACQUIRE;
            pass_start <= 1'b1;
            measure <= 1'b0;
            mod8 <= dem_mod8;
            start_delta <= '0;
            pass_count <= '0;
          end
        end
        ACQUIRE: begin
          if (pass_count == 13'(ACQUIRE_SAMPLES) + PASS_OVERHEAD) begin
            state <= RATE;
          end
        end
        RATE: begin
          span <= 30'(end_position - span_start);
          state <= EXTRAPOLATE;
        end
        EXTRAPOLATE: begin
          rate <= span[29:10];
          extrapolation <= (span >> 1) + (span >> 2) + (span >> 4);
          theta_work <= theta - 24'({nu, 10'd0}) + 24'({nu, 6'd0}) + 24'({nu, 5'd0});
          state <= RESTART;
        end
        RESTART: begin
          position <= $signed({2'b00, span_start}) - 34'(extrapolation);
          search_count <= '0;
          state <= SEARCH;
        end
        SEARCH: begin
          search_count <= search_count + 5'd1;
          if (below) begin
            position <= position + symbol_length;
            theta_work <= theta_work + nu;
          end else if (above) begin
            position <= position - symbol_length;
            theta_work <= theta_work - nu;
          end
          if (search_count == SEARCH_CYCLES - 5'd1) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= MEASURE;
          pass_start <= 1'b1;
          measure <= 1'b1;
          pass_count <= '0;
          theta_load <= 1'b1;
          theta_start <= theta_work;
          start_delta <= (below || above) ? 21'd0 : 21'(position - position_low);
        end
        MEASURE: begin
          if (pass_count == 13'(MEASURE_SAMPLES) + PASS_OVERHEAD) begin
            state <= IDLE;
            dem_done <= 1'b1;
            dem_locked <= lock_sum < LOCK_LIMIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

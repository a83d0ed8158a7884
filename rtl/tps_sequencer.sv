// Run sequencer: scan and measure commands, clock-gate enables, table writes and statistics.
module tps_sequencer
  import tps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // HOST
  input  tps_cfg_t     cfg,
  input  logic         cmd_valid,
  input  logic         cmd_kind,          // 0 scan, 1 measure
  output logic         seq_idle,
  output logic         evt_valid,
  output logic         evt_kind,
  output logic [6:0]   stat_entry_count,
  output logic [15:0]  stat_frame_max,
  output logic [15:0]  stat_demod_max,
  input  logic         fab_in_reset,

  // CLOCK GATES
  output logic         fft_clk_en,
  output logic         capture_clk_en,
  output logic         demod_clk_en,

  // INTAKE
  output logic         tune_req,
  output logic         tune_by_span,
  output logic [3:0]   tune_span,
  output logic [23:0]  tune_freq,
  input  logic         settled,

  // SPECTRUM
  output logic         spec_start,
  output logic [1:0]   spec_mode,
  output logic [3:0]   spec_span,
  output logic [2:0]   spec_avg_log2,
  input  logic         spec_frame_tick,
  input  logic         spec_done,
  input  logic [9:0]   spec_peak_bin,

  // CAPTURE
  output logic         cap_start,
  output logic [1:0]   cap_job,
  output logic         cap_half,
  output logic         cap_mod8,
  output logic [2:0]   cap_decim,
  output logic [23:0]  cap_step,
  output logic [23:0]  cap_nco_step,
  input  logic         cap_done,
  input  logic         cap_overrun,

  // DEMODULATOR
  output logic         dem_start,
  output logic         dem_half,
  output logic         dem_mod8,
  input  logic         dem_done,
  input  logic [31:0]  dem_err_sum,
  input  logic [31:0]  dem_sig_sum,
  input  logic         dem_locked,

  // FINDER
  output logic         fd_start,
  output logic         fd_abort,
  output logic [3:0]   fd_span_first,
  output logic [3:0]   fd_span_last,
  input  logic         fd_wr_req,
  input  logic [5:0]   fd_wr_addr,
  input  logic [63:0]  fd_wr_data,
  output logic         fd_wr_gnt,
  input  logic         fd_done,
  input  logic [6:0]   fd_count,
  input  logic         fd_busy,

  // TABLE CLIENT
  output logic         table_sq_req,
  output logic         table_sq_we,
  output logic [5:0]   table_sq_addr,
  output logic [127:0] table_sq_wdata,
  output logic [15:0]  table_sq_wbyte,
  input  logic         table_sq_gnt,
  input  logic         table_sq_rvalid,
  input  logic [127:0] table_rdata
);

  // The squarer keeps pace with a sample every cycle while the resampler's outputs are at least two
  // input samples apart for x^4 and three for x^8, that is up to 12,500 and 8,333 kBd at 4 R_est
  localparam logic [15:0] REFINE_LIMIT      = 16'd9000;
  localparam logic [15:0] REFINE_LIMIT_8PSK = 16'd8000;
  localparam logic [15:0] RATE_MIN     = 16'd500;
  localparam logic [15:0] RATE_MAX     = 16'd45000;

  typedef enum logic [3:0] {
    IDLE,
    SCAN_TUNE,
    SCAN_SETTLE,
    SCAN_SPECTRUM,
    SCAN_CLEAR,
    SCAN_FIND,
    MEASURE,
    FINISH,
    ABORT_CLEAR,
    ABORT_DRAIN,
    ABORT_HOLD
  } phase_t;

  typedef enum logic [4:0] {
    F_IDLE,
    F_NEXT,
    F_READ,
    F_READ_WAIT,
    F_CHECK,
    F_SETTLE,
    F_PARAM,
    F_PARAM_DIVIDE,
    F_REF_WAKE,
    F_REF_WAIT,
    F_RATE,
    F_OFFSET,
    F_OFFSET_DIVIDE,
    F_INCREMENT,
    F_REF_WRITE,
    F_FILL_WAKE,
    F_FILL_WAIT,
    F_HANDOFF,
    F_DONE
  } fill_t;

  typedef enum logic [1:0] {
    D_IDLE,
    D_WAKE,
    D_RUN,
    D_WRITE
  } demod_t;

  phase_t phase;
  fill_t  fill;
  demod_t demod;

  logic aborting;

  assign aborting = fab_in_reset && phase != ABORT_CLEAR && phase != ABORT_DRAIN && phase != ABORT_HOLD;
  assign seq_idle = phase == IDLE;

  // UNITS IN FLIGHT
  // The spectrum engine and the demodulator have no abort, so every started job is waited for
  logic spec_busy;
  logic cap_busy;
  logic dem_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_busy <= 1'b0;
      cap_busy  <= 1'b0;
      dem_busy  <= 1'b0;
    end else begin
      if (spec_start) begin
        spec_busy <= 1'b1;
      end else if (spec_done) begin
        spec_busy <= 1'b0;
      end
      if (cap_start) begin
        cap_busy <= 1'b1;
      end else if (cap_done) begin
        cap_busy <= 1'b0;
      end
      if (dem_start) begin
        dem_busy <= 1'b1;
      end else if (dem_done) begin
        dem_busy <= 1'b0;
      end
    end
  end

  // CLOCK GATE ENABLES
  // Each enable leads its start pulse by two cycles and trails the unit's done by 16
  logic       fft_need;
  logic       capture_need;
  logic       demod_need;
  logic [3:0] fft_tail;
  logic [3:0] capture_tail;
  logic [3:0] demod_tail;

  assign fft_need     = spec_busy || phase == SCAN_TUNE || phase == SCAN_SETTLE || phase == SCAN_SPECTRUM
                     || fill == F_REF_WAKE || fill == F_REF_WAIT;
  assign capture_need = cap_busy || fill == F_REF_WAKE || fill == F_REF_WAIT
                     || fill == F_FILL_WAKE || fill == F_FILL_WAIT;
  assign demod_need   = dem_busy || demod == D_WAKE || demod == D_RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_tail       <= 4'd0;
      capture_tail   <= 4'd0;
      demod_tail     <= 4'd0;
      fft_clk_en     <= 1'b0;
      capture_clk_en <= 1'b0;
      demod_clk_en   <= 1'b0;
    end else begin
      fft_tail       <= fft_need ? 4'd15 : fft_tail - 4'(fft_tail != 4'd0);
      capture_tail   <= capture_need ? 4'd15 : capture_tail - 4'(capture_tail != 4'd0);
      demod_tail     <= demod_need ? 4'd15 : demod_tail - 4'(demod_tail != 4'd0);
      fft_clk_en     <= fft_need || fft_tail != 4'd0;
      capture_clk_en <= capture_need || capture_tail != 4'd0;
      demod_clk_en   <= demod_need || demod_tail != 4'd0;
    end
  end

  // RUN SETTINGS
  logic [3:0] span_last;
  logic [2:0] avg_log2;
  logic [6:0] entry_total;

  assign span_last   = (cfg.span_last < cfg.span_first) ? cfg.span_first : cfg.span_last;
  assign avg_log2    = (cfg.avg_log2 > 3'd4) ? 3'd4 : cfg.avg_log2;
  assign entry_total = (cfg.entry_count == 7'd0 || cfg.entry_count > 7'd64) ? 7'd64 : cfg.entry_count;

  // TABLE CLIENT
  // Clears first, then finder entries, then demodulator results, then the fill thread
  logic         clear_req;
  logic [6:0]   clear_index;
  logic         result_req;
  logic [5:0]   result_addr;
  logic [127:0] result_wdata;
  logic         fill_req;
  logic         fill_we;
  logic [5:0]   fill_addr;
  logic [127:0] fill_wdata;
  logic         finder_sel;
  logic         result_sel;
  logic         fill_sel;

  assign clear_req  = (phase == SCAN_CLEAR || phase == ABORT_CLEAR) && clear_index != 7'd64;
  assign finder_sel = !clear_req && phase == SCAN_FIND && fd_wr_req;
  assign result_sel = !clear_req && !finder_sel && result_req;
  assign fill_sel   = !clear_req && !finder_sel && !result_req && fill_req;

  always_comb begin
    table_sq_req   = clear_req | finder_sel | result_sel | fill_sel;
    table_sq_we    = 1'b1;
    table_sq_addr  = clear_index[5:0];
    table_sq_wdata = '0;
    table_sq_wbyte = 16'h0080;
    if (finder_sel) begin
      table_sq_addr  = fd_wr_addr;
      table_sq_wdata = {64'd0, fd_wr_data};
      table_sq_wbyte = 16'hffff;
    end else if (result_sel) begin
      table_sq_addr  = result_addr;
      table_sq_wdata = result_wdata;
      table_sq_wbyte = 16'hff80;
    end else if (fill_sel) begin
      table_sq_we    = fill_we;
      table_sq_addr  = fill_addr;
      table_sq_wdata = fill_wdata;
      table_sq_wbyte = 16'h00e7;
    end
  end

  assign fd_wr_gnt = finder_sel & table_sq_gnt;

  // ARITHMETIC
  logic        mul_start;
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic        mul_done;
  logic [31:0] mul_product;
  logic        div_start;
  logic [47:0] div_numerator;
  logic [23:0] div_denominator;
  logic        div_done;
  logic [31:0] div_quotient;

  tps_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mul_start),
    .multiplicand (mul_a),
    .multiplier   (mul_b),
    .done         (mul_done),
    .product      (mul_product)
  );

  tps_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (div_numerator),
    .denominator (div_denominator),
    .done        (div_done),
    .quotient    (div_quotient)
  );

  // SHARED OUTPUTS
  logic        scan_tune;
  logic        scan_spec_start;
  logic        fill_tune;
  logic        fill_spec_start;
  logic [1:0]  fill_spec_mode;
  logic [23:0] fill_centre;
  logic [3:0]  span;

  assign tune_req     = scan_tune | fill_tune;
  assign tune_by_span = phase != MEASURE;
  assign tune_span    = span;
  assign tune_freq    = fill_centre;
  assign spec_start   = scan_spec_start | fill_spec_start;
  assign spec_mode    = (phase == MEASURE) ? fill_spec_mode : 2'd0;
  assign spec_span    = span;

  // MAIN PHASES
  logic [1:0]  guard;
  logic        frame_seen;
  logic [15:0] frame_cycles;
  logic        fill_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      evt_valid        <= 1'b0;
      evt_kind         <= 1'b0;
      scan_tune        <= 1'b0;
      scan_spec_start  <= 1'b0;
      spec_avg_log2    <= 3'd0;
      fd_start         <= 1'b0;
      fd_abort         <= 1'b0;
      fd_span_first    <= 4'd0;
      fd_span_last     <= 4'd0;
      clear_index      <= 7'd0;
      span             <= 4'd0;
      guard            <= 2'd0;
      frame_seen       <= 1'b0;
      frame_cycles     <= 16'd0;
      stat_entry_count <= 7'd0;
      stat_frame_max   <= 16'd0;
    end else begin
      evt_valid <= 1'b0;
      fd_start  <= 1'b0;
      fd_abort  <= 1'b0;
      scan_tune       <= 1'b0;
      scan_spec_start <= 1'b0;

      // Frame interval, counted only between ticks of one span
      if (phase == SCAN_SPECTRUM) begin
        if (spec_frame_tick) begin
          frame_cycles <= 16'd1;
          frame_seen   <= 1'b1;
          if (frame_seen && frame_cycles > stat_frame_max) begin
            stat_frame_max <= frame_cycles;
          end
        end else if (frame_cycles != 16'hffff) begin
          frame_cycles <= frame_cycles + 16'd1;
        end
      end

      if (aborting) begin
        fd_abort    <= 1'b1;
        clear_index <= 7'd0;
        phase       <= ABORT_CLEAR;
      end else begin
        case (phase)
          IDLE: begin
            if (cmd_valid && !cmd_kind) begin
              span           <= cfg.span_first;
              fd_span_first  <= cfg.span_first;
              fd_span_last   <= span_last;
              spec_avg_log2  <= avg_log2;
              stat_frame_max <= 16'd0;
              phase          <= SCAN_TUNE;
            end else if (cmd_valid) begin
              phase <= MEASURE;
            end
          end

          SCAN_TUNE: begin
            scan_tune <= 1'b1;
            guard     <= 2'd3;
            phase        <= SCAN_SETTLE;
          end

          // The intake drops settled one cycle after the request, so the guard skips the stale value
          SCAN_SETTLE: begin
            if (guard != 2'd0) begin
              guard <= guard - 2'd1;
            end else if (settled) begin
              scan_spec_start <= 1'b1;
              frame_seen      <= 1'b0;
              frame_cycles    <= 16'd0;
              phase        <= SCAN_SPECTRUM;
            end
          end

          SCAN_SPECTRUM: begin
            if (spec_done) begin
              if (span == fd_span_last) begin
                clear_index <= 7'd0;
                phase       <= SCAN_CLEAR;
              end else begin
                span  <= span + 4'd1;
                phase <= SCAN_TUNE;
              end
            end
          end

          SCAN_CLEAR: begin
            if (clear_req && table_sq_gnt) begin
              clear_index <= clear_index + 7'd1;
            end
            if (clear_index == 7'd64) begin
              fd_start <= 1'b1;
              phase    <= SCAN_FIND;
            end
          end

          SCAN_FIND: begin
            if (fd_done) begin
              stat_entry_count <= fd_count;
              evt_kind         <= 1'b0;
              phase            <= FINISH;
            end
          end

          MEASURE: begin
            if (fill_finished && demod == D_IDLE) begin
              evt_kind <= 1'b1;
              phase    <= FINISH;
            end
          end

          FINISH: begin
            evt_valid <= 1'b1;
            phase     <= IDLE;
          end

          ABORT_CLEAR: begin
            if (clear_req && table_sq_gnt) begin
              clear_index <= clear_index + 7'd1;
            end
            if (clear_index == 7'd64) begin
              phase <= ABORT_DRAIN;
            end
          end

          ABORT_DRAIN: begin
            if (!spec_busy && !cap_busy && !dem_busy && !fd_busy) begin
              phase <= ABORT_HOLD;
            end
          end

          ABORT_HOLD: begin
            if (!fab_in_reset) begin
              phase <= IDLE;
            end
          end

          default: phase <= IDLE;
        endcase
      end
    end
  end

  // FILL THREAD
  // Reads each entry, tunes to it, refines it when slow, and fills one half of the buffer
  logic [5:0]  entry;
  logic [6:0]  remaining;
  logic        fill_half;
  logic [63:0] entry_word;
  logic [1:0]  entry_mod;
  logic [15:0] entry_rate;
  logic        refine;
  logic [15:0] rate_reference;
  logic [15:0] rate_new;
  logic [1:0]  fill_guard;
  logic [1:0]  wake;
  logic        ref_stage;
  logic [9:0]  peak_rate;
  logic [9:0]  peak_carrier;
  logic        offset_negative;
  logic [15:0] offset_words;
  logic [23:0] increment;       // up to 755,000 at 512 bins and 9 MBd
  logic        param_refine;
  logic [15:0] param_rate;
  logic [2:0]  param_n;
  logic [19:0] param_a;
  logic [18:0] param_b;
  logic [24:0] param_limit;

  assign entry_mod  = entry_word[57:56];
  assign increment  = 24'((mul_product + 32'd512) >> 10);
  assign entry_rate = entry_word[55:40];

  // Decimation n is the largest with a resampler step of at least 2, and the step
  // is A / (B 2^n) with A / B the input samples per output: 100000 / (1.8 R) or 100000 / (4 R)
  // A refinement block takes a step down to 1, so that the decimator rather than the resampler rejects the
  // noise that would fold into the x^M lines.
  assign param_a     = param_refine ? 20'd100000 : 20'd500000;
  assign param_b     = param_refine ? 19'({param_rate, 2'b00}) : 19'(param_rate) * 19'd9;
  assign param_limit = 25'(param_b) << (param_refine ? param_n : param_n + 3'd1);

  function automatic logic [15:0] clamp_rate(input logic [15:0] rate);
    if (rate < RATE_MIN) begin
      return RATE_MIN;
    end else if (rate > RATE_MAX) begin
      return RATE_MAX;
    end
    return rate;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill            <= F_IDLE;
      fill_tune       <= 1'b0;
      fill_spec_start <= 1'b0;
      fill_spec_mode  <= 2'd1;
      fill_centre     <= 24'd0;
      fill_req        <= 1'b0;
      fill_we         <= 1'b0;
      fill_addr       <= 6'd0;
      fill_half       <= 1'b0;
      cap_start       <= 1'b0;
      cap_job         <= 2'd0;
      cap_half        <= 1'b0;
      cap_mod8        <= 1'b0;
      cap_decim       <= 3'd0;
      cap_step        <= 24'd0;
      cap_nco_step    <= 24'd0;
      div_start       <= 1'b0;
      mul_start       <= 1'b0;
      entry           <= 6'd0;
      remaining       <= 7'd0;
      wake            <= 2'd0;
    end else begin
      fill_tune       <= 1'b0;
      fill_spec_start <= 1'b0;
      cap_start       <= 1'b0;
      div_start       <= 1'b0;
      mul_start       <= 1'b0;
      if (aborting) begin
        fill     <= F_IDLE;
        fill_req <= 1'b0;
      end else begin
        case (fill)
          F_IDLE: begin
            if (phase == IDLE && cmd_valid && cmd_kind) begin
              entry     <= cfg.entry_first;
              remaining <= entry_total;
              fill_half <= 1'b0;
              fill      <= F_NEXT;
            end
          end

          F_NEXT: begin
            if (remaining == 7'd0) begin
              fill <= F_DONE;
            end else begin
              fill_req  <= 1'b1;
              fill_we   <= 1'b0;
              fill_addr <= entry;
              fill      <= F_READ;
            end
          end

          F_READ: begin
            if (fill_sel && table_sq_gnt) begin
              fill_req <= 1'b0;
              fill     <= F_READ_WAIT;
            end
          end

          F_READ_WAIT: begin
            if (table_sq_rvalid) begin
              entry_word <= table_rdata[63:0];
              fill       <= F_CHECK;
            end
          end

          // Entries that are invalid or marked skip are passed over without a write
          F_CHECK: begin
            if (!entry_word[58] || entry_mod[1]) begin
              entry     <= entry + 6'd1;
              remaining <= remaining - 7'd1;
              fill      <= F_NEXT;
            end else begin
              fill_tune      <= 1'b1;
              fill_centre    <= entry_word[23:0];
              fill_guard     <= 2'd3;
              refine         <= entry_rate < cfg.refine_kbd
                             && entry_rate < (entry_mod[0] ? REFINE_LIMIT_8PSK : REFINE_LIMIT);
              rate_reference <= (entry_rate < RATE_MIN) ? RATE_MIN : entry_rate;
              rate_new       <= clamp_rate(entry_rate);
              cap_nco_step   <= 24'd0;
              fill           <= F_SETTLE;
            end
          end

          F_SETTLE: begin
            if (fill_guard != 2'd0) begin
              fill_guard <= fill_guard - 2'd1;
            end else if (settled) begin
              param_refine <= refine;
              param_rate   <= refine ? rate_reference : rate_new;
              param_n      <= 3'd5;
              ref_stage    <= 1'b0;
              fill         <= F_PARAM;
            end
          end

          F_PARAM: begin
            if ({5'd0, param_a} >= param_limit || param_n == 3'd0) begin
              div_start       <= 1'b1;
              div_numerator   <= {6'd0, param_a, 22'd0};
              div_denominator <= 24'(param_b) << param_n;
              fill            <= F_PARAM_DIVIDE;
            end else begin
              param_n <= param_n - 3'd1;
            end
          end

          F_PARAM_DIVIDE: begin
            if (div_done) begin
              cap_decim <= param_n;
              cap_step  <= div_quotient[23:0];
              wake      <= 2'd2;
              if (param_refine) begin
                fill <= F_REF_WAKE;
              end else begin
                fill <= F_FILL_WAKE;
              end
            end
          end

          // Both refinement blocks use the same capture settings at 4 samples per symbol
          F_REF_WAKE: begin
            if (wake != 2'd0) begin
              wake <= wake - 2'd1;
            end else begin
              fill_spec_start <= 1'b1;
              fill_spec_mode  <= ref_stage ? {1'b1, entry_mod[0]} : 2'd1;
              cap_start       <= 1'b1;
              cap_job         <= ref_stage ? 2'd2 : 2'd1;
              cap_mod8        <= entry_mod[0];
              fill            <= F_REF_WAIT;
            end
          end

          // An overrun voids the refinement, so the entry is filled at its own centre and rate and stays unrefined
          F_REF_WAIT: begin
            if (!spec_busy && !cap_busy && !fill_spec_start && !cap_start) begin
              if (cap_overrun) begin
                refine       <= 1'b0;
                param_refine <= 1'b0;
                param_rate   <= rate_new;
                param_n      <= 3'd5;
                fill         <= F_PARAM;
              end else if (!ref_stage) begin
                peak_rate <= spec_peak_bin;
                ref_stage <= 1'b1;
                wake      <= 2'd2;
                fill      <= F_REF_WAKE;
              end else begin
                peak_carrier <= spec_peak_bin;
                mul_start    <= 1'b1;
                mul_a        <= rate_reference;
                mul_b        <= {6'd0, peak_rate};
                fill         <= F_RATE;
              end
            end
          end

          // Symbol rate is the estimate times k / 256 for the |x|^2 line in bin k
          F_RATE: begin
            if (mul_done) begin
              rate_new        <= 16'((mul_product + 32'd128) >> 8);
              offset_negative <= peak_carrier[9];
              mul_start       <= 1'b1;
              mul_a           <= peak_carrier[9] ? 16'(11'd1024 - {1'b0, peak_carrier}) : {6'd0, peak_carrier};
              mul_b           <= rate_reference;
              fill            <= F_OFFSET;
            end
          end

          // Offset in tune words is b R 16 / (1000 M) for the x^M line in signed bin b
          F_OFFSET: begin
            if (mul_done) begin
              div_start       <= 1'b1;
              div_numerator   <= 48'({mul_product, 4'd0}) + (entry_mod[0] ? 48'd4000 : 48'd2000);
              div_denominator <= entry_mod[0] ? 24'd8000 : 24'd4000;
              fill            <= F_OFFSET_DIVIDE;
            end
          end

          F_OFFSET_DIVIDE: begin
            if (div_done) begin
              offset_words <= div_quotient[15:0];
              mul_start    <= 1'b1;
              mul_a        <= div_quotient[15:0];
              mul_b        <= 16'd41943;
              fill         <= F_INCREMENT;
            end
          end

          // NCO step per input sample is 40.96 per tune word, 41943 / 1024
          F_INCREMENT: begin
            if (mul_done) begin
              cap_nco_step <= offset_negative ? -increment : increment;
              fill_centre  <= offset_negative ? fill_centre - 24'(offset_words) : fill_centre + 24'(offset_words);
              fill_req     <= 1'b1;
              fill_we      <= 1'b1;
              fill_addr    <= entry;
              fill         <= F_REF_WRITE;
            end
          end

          F_REF_WRITE: begin
            if (fill_sel && table_sq_gnt) begin
              fill_req     <= 1'b0;
              param_refine <= 1'b0;
              param_rate   <= clamp_rate(rate_new);
              param_n      <= 3'd5;
              fill         <= F_PARAM;
            end
          end

          F_FILL_WAKE: begin
            if (wake != 2'd0) begin
              wake <= wake - 2'd1;
            end else begin
              cap_start <= 1'b1;
              cap_job   <= 2'd0;
              cap_half  <= fill_half;
              fill      <= F_FILL_WAIT;
            end
          end

          F_FILL_WAIT: begin
            if (!cap_busy && !cap_start) begin
              fill <= F_HANDOFF;
            end
          end

          F_HANDOFF: begin
            if (demod == D_IDLE) begin
              fill_half <= ~fill_half;
              entry     <= entry + 6'd1;
              remaining <= remaining - 7'd1;
              fill      <= F_NEXT;
            end
          end

          F_DONE: begin
            if (phase != MEASURE) begin
              fill <= F_IDLE;
            end
          end

          default: fill <= F_IDLE;
        endcase
      end
    end
  end

  assign fill_finished = fill == F_DONE;
  assign fill_wdata    = {64'd0, 2'b00, 1'b0, 1'b1, 1'b0, 1'b1, entry_mod, rate_new, 16'd0, fill_centre};

  // DEMODULATOR THREAD
  logic [15:0] demod_cycles;
  logic [1:0]  demod_wake;
  logic        result_refined;
  logic [1:0]  result_mod;
  logic        result_locked;
  logic [31:0] result_err;
  logic [31:0] result_sig;

  assign result_wdata = {result_sig, result_err, 2'b00, result_locked, result_refined, 1'b1, 1'b1, result_mod, 56'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod          <= D_IDLE;
      dem_start      <= 1'b0;
      dem_half       <= 1'b0;
      dem_mod8       <= 1'b0;
      result_req     <= 1'b0;
      result_addr    <= 6'd0;
      demod_wake     <= 2'd0;
      demod_cycles   <= 16'd0;
      stat_demod_max <= 16'd0;
    end else begin
      dem_start <= 1'b0;
      if (phase == IDLE && cmd_valid && cmd_kind && !fab_in_reset) begin
        stat_demod_max <= 16'd0;
      end
      if (aborting) begin
        demod      <= D_IDLE;
        result_req <= 1'b0;
      end else begin
        case (demod)
          D_IDLE: begin
            if (fill == F_HANDOFF) begin
              dem_half       <= fill_half;
              dem_mod8       <= entry_mod[0];
              result_addr    <= entry;
              result_mod     <= entry_mod;
              result_refined <= refine;
              demod_wake     <= 2'd2;
              demod          <= D_WAKE;
            end
          end

          D_WAKE: begin
            if (demod_wake != 2'd0) begin
              demod_wake <= demod_wake - 2'd1;
            end else begin
              dem_start    <= 1'b1;
              demod_cycles <= 16'd0;
              demod        <= D_RUN;
            end
          end

          D_RUN: begin
            if (demod_cycles != 16'hffff) begin
              demod_cycles <= demod_cycles + 16'd1;
            end
            if (dem_done && !dem_start) begin
              result_err    <= dem_err_sum;
              result_sig    <= dem_sig_sum;
              result_locked <= dem_locked;
              if (demod_cycles > stat_demod_max) begin
                stat_demod_max <= demod_cycles;
              end
              result_req <= 1'b1;
              demod      <= D_WRITE;
            end
          end

          D_WRITE: begin
            if (result_sel && table_sq_gnt) begin
              result_req <= 1'b0;
              demod      <= D_IDLE;
            end
          end

          default: demod <= D_IDLE;
        endcase
      end
    end
  end

endmodule

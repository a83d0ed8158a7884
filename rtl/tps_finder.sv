// Carrier finder: noise floor, runs above it, interpolated edges and the table entries they give.
module tps_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fd_start,
  input  logic        fd_abort,
  input  logic [3:0]  fd_span_first,
  input  logic [3:0]  fd_span_last,    // not below fd_span_first
  input  logic [15:0] fd_threshold,
  input  logic [7:0]  fd_min_width,

  // BAND MEMORY CLIENT
  output logic        band_fd_req,
  output logic [9:0]  band_fd_addr,
  input  logic        band_fd_gnt,
  input  logic        band_fd_rvalid,
  input  logic [63:0] band_rdata,

  // ENTRY WRITES
  output logic        fd_wr_req,
  output logic [5:0]  fd_wr_addr,
  output logic [63:0] fd_wr_data,
  input  logic        fd_wr_gnt,

  output logic        fd_done,
  output logic [6:0]  fd_count,
  output logic        fd_busy
);

  localparam logic [23:0] BAND_BASE = 24'd3891600;  // tune word of band bin 0

  typedef enum logic [3:0] {
    IDLE,
    FLOOR,
    RUNS,
    EDGE_LAUNCH,
    EDGES,
    LEFT_SETUP,
    LEFT_DIVIDE,
    RIGHT_SETUP,
    RIGHT_DIVIDE,
    MEASURE,
    PRODUCT,
    CHECK,
    WRITE,
    RESUME,
    DONE
  } state_t;

  state_t state;

  // SMOOTHED STREAM
  logic        stream_start;
  logic        stream_stop;
  logic [11:0] stream_first;
  logic [11:0] stream_last;
  logic        s_valid;
  logic        s_last;
  logic [11:0] s_bin;
  logic [15:0] s_value;
  logic [11:0] range_first;
  logic [11:0] range_last;

  assign range_first = {fd_span_first, 8'd0};
  assign range_last  = {fd_span_last, 8'hff};

  tps_band_stream u_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (stream_start),
    .stop        (stream_stop | fd_abort),
    .first_bin   (stream_first),
    .last_bin    (stream_last),
    .range_first (range_first),
    .range_last  (range_last),
    .band_req    (band_fd_req),
    .band_addr   (band_fd_addr),
    .band_gnt    (band_fd_gnt),
    .band_rvalid (band_fd_rvalid),
    .band_rdata  (band_rdata),
    .s_valid     (s_valid),
    .s_last      (s_last),
    .s_bin       (s_bin),
    .s_value     (s_value)
  );

  // NOISE FLOOR
  logic [19:0] block_sum;
  logic [19:0] block_total;
  logic [15:0] noise_floor;
  logic [16:0] level;

  assign block_total = block_sum + 20'(s_value);

  // The run level is registered, because the floor is steady for the whole run search
  // and its first bin arrives several cycles after the floor pass ends
  always_ff @(posedge clk) begin
    level <= 17'(noise_floor) + 17'(fd_threshold);
  end

  // RUNS
  logic        in_run;
  logic [11:0] run_first;
  logic [11:0] run_last;
  logic [15:0] run_peak;
  logic        above;
  logic [11:0] next_first;
  logic [11:0] next_last;
  logic [15:0] next_peak;
  logic        run_closes;
  logic        run_wide;
  logic        range_end;
  logic [11:0] resume_bin;

  assign above      = {1'b0, s_value} > level;
  assign next_first = (above && !in_run) ? s_bin : run_first;
  assign next_last  = above ? s_bin : run_last;
  assign next_peak  = !above ? run_peak : (!in_run || s_value > run_peak) ? s_value : run_peak;
  assign run_closes = (in_run && !above) || (above && s_last);
  assign run_wide   = (next_last - next_first + 12'd1) >= 12'(fd_min_width);

  // EDGE SEARCH
  logic signed [17:0] half;            // 3 dB below the peak
  logic               have_previous;
  logic [15:0]        previous;
  logic               found_left;
  logic [11:0]        left_bin;
  logic [15:0]        left_value;
  logic [15:0]        left_outer;
  logic [11:0]        right_bin;
  logic [15:0]        right_value;
  logic [15:0]        right_outer;
  logic               right_pending;
  logic               at_half;

  assign at_half = s_bin >= run_first && s_bin <= run_last && $signed({2'b00, s_value}) >= half;

  // EDGE FRACTIONS
  // floor(16 num / den), clamped to 16, by four restoring steps once num < den
  logic signed [17:0] left_num;
  logic signed [17:0] left_den;
  logic signed [17:0] right_num;
  logic signed [17:0] right_den;
  logic [16:0]        remainder;
  logic [16:0]        divisor;
  logic [17:0]        doubled;
  logic [4:0]         fraction;
  logic [1:0]         divide_step;
  logic [16:0]        edge_left;
  logic [16:0]        edge_right;
  logic [17:0]        edge_sum;

  assign left_num  = half - $signed({2'b00, left_outer});
  assign left_den  = $signed({2'b00, left_value}) - $signed({2'b00, left_outer});
  assign right_num = $signed({2'b00, right_value}) - half;
  assign right_den = $signed({2'b00, right_value}) - $signed({2'b00, right_outer});
  logic               quotient_bit;
  logic [4:0]         next_fraction;

  assign doubled       = {remainder, 1'b0};
  assign quotient_bit  = doubled >= {1'b0, divisor};
  assign next_fraction = {fraction[3:0], quotient_bit};
  assign edge_sum  = 18'(edge_left) + 18'(edge_right);

  // ENTRY
  logic [16:0] centre16;
  logic [16:0] bandwidth;
  logic [31:0] rate_product;
  logic [23:0] centre_word;
  logic [21:0] rate_kbd;

  assign rate_kbd = rate_product[31:10];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      stream_start <= 1'b0;
      stream_stop  <= 1'b0;
      fd_wr_req    <= 1'b0;
      fd_done      <= 1'b0;
      fd_count     <= 7'd0;
      fd_busy      <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      stream_stop  <= 1'b0;
      fd_done      <= 1'b0;
      if (fd_abort) begin
        state     <= IDLE;
        fd_wr_req <= 1'b0;
        fd_busy   <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (fd_start) begin
              fd_count     <= 7'd0;
              fd_busy      <= 1'b1;
              block_sum    <= 20'd0;
              noise_floor  <= 16'hffff;
              stream_first <= range_first;
              stream_last  <= range_last;
              stream_start <= 1'b1;
              state        <= FLOOR;
            end
          end

          // Blocks of 16 bins are aligned to the range start, a multiple of 256
          FLOOR: begin
            if (s_valid) begin
              if (s_bin[3:0] == 4'hf) begin
                block_sum <= 20'd0;
                if (block_total[19:4] < noise_floor) begin
                  noise_floor <= block_total[19:4];
                end
              end else begin
                block_sum <= block_total;
              end
              if (s_last) begin
                in_run       <= 1'b0;
                stream_start <= 1'b1;
                state        <= RUNS;
              end
            end
          end

          RUNS: begin
            if (s_valid) begin
              in_run     <= above;
              run_first  <= next_first;
              run_last   <= next_last;
              run_peak   <= next_peak;
              range_end  <= s_last;
              resume_bin <= s_bin + 12'd1;
              if (run_closes && run_wide) begin
                // Stop the walk and come back to s_bin + 1 once the entry is done
                stream_stop   <= 1'b1;
                half          <= $signed({2'b00, next_peak}) - 18'sd256;
                stream_first  <= (next_first == range_first) ? range_first : next_first - 12'd1;
                stream_last   <= (next_last == range_last) ? range_last : next_last + 12'd1;
                have_previous <= 1'b0;
                found_left    <= 1'b0;
                right_pending <= 1'b0;
                state         <= EDGE_LAUNCH;
              end else if (s_last) begin
                state <= DONE;
              end
            end
          end

          // One cycle for the stop to clear the walk, so no bin of the old walk is taken
          EDGE_LAUNCH: begin
            stream_start <= 1'b1;
            state        <= EDGES;
          end

          EDGES: begin
            if (s_valid) begin
              previous      <= s_value;
              have_previous <= 1'b1;
              if (right_pending || at_half) begin
                right_outer <= s_value;
              end
              right_pending <= at_half;
              if (at_half) begin
                right_bin   <= s_bin;
                right_value <= s_value;
                if (!found_left) begin
                  found_left <= 1'b1;
                  left_bin   <= s_bin;
                  left_value <= s_value;
                  left_outer <= have_previous ? previous : s_value;
                end
              end
              if (s_last) begin
                state <= LEFT_SETUP;
              end
            end
          end

          // A negative numerator counts as zero, and a fraction of 16 or more is 16
          LEFT_SETUP: begin
            remainder   <= left_num[17] ? 17'd0 : 17'(left_num);
            divisor     <= 17'(left_den);
            fraction    <= 5'd0;
            divide_step <= 2'd0;
            if (left_den <= 18'sd0) begin
              edge_left <= {1'b0, left_bin, 4'd0};
              state     <= RIGHT_SETUP;
            end else if (!left_num[17] && left_num >= left_den) begin
              edge_left <= {1'b0, left_bin, 4'd0};
              state     <= RIGHT_SETUP;
            end else begin
              state <= LEFT_DIVIDE;
            end
          end

          LEFT_DIVIDE: begin
            remainder   <= quotient_bit ? 17'(doubled - {1'b0, divisor}) : doubled[16:0];
            fraction    <= next_fraction;
            divide_step <= divide_step + 2'd1;
            if (divide_step == 2'd3) begin
              edge_left <= {1'b0, left_bin, 4'd0} - 17'd16 + 17'(next_fraction);
              state     <= RIGHT_SETUP;
            end
          end

          RIGHT_SETUP: begin
            remainder   <= 17'(right_num);
            divisor     <= 17'(right_den);
            fraction    <= 5'd0;
            divide_step <= 2'd0;
            if (right_den <= 18'sd0) begin
              edge_right <= {1'b0, right_bin, 4'd0};
              state      <= MEASURE;
            end else if (right_num >= right_den) begin
              edge_right <= {1'b0, right_bin, 4'd0} + 17'd16;
              state      <= MEASURE;
            end else begin
              state <= RIGHT_DIVIDE;
            end
          end

          RIGHT_DIVIDE: begin
            remainder   <= quotient_bit ? 17'(doubled - {1'b0, divisor}) : doubled[16:0];
            fraction    <= next_fraction;
            divide_step <= divide_step + 2'd1;
            if (divide_step == 2'd3) begin
              edge_right <= {1'b0, right_bin, 4'd0} + 17'(next_fraction);
              state      <= MEASURE;
            end
          end

          MEASURE: begin
            centre16  <= edge_sum[17:1];
            bandwidth <= edge_right - edge_left;
            state     <= PRODUCT;
          end

          PRODUCT: begin
            // 18750 = 2^14 + 2^11 + 2^8 + 2^6 - 2^1 and 75 = 2^6 + 2^3 + 2^1 + 1
            rate_product <= (32'(bandwidth) << 14) + (32'(bandwidth) << 11) + (32'(bandwidth) << 8)
                          + (32'(bandwidth) << 6) - (32'(bandwidth) << 1);
            centre_word  <= BAND_BASE + (24'(centre16) << 6) + (24'(centre16) << 3) + (24'(centre16) << 1)
                          + 24'(centre16);
            state        <= CHECK;
          end

          CHECK: begin
            fd_wr_addr <= fd_count[5:0];
            fd_wr_data <= {5'd0, 1'b1, 2'd0, rate_kbd[15:0], (bandwidth[16] ? 16'hffff : bandwidth[15:0]), centre_word};
            if (rate_kbd >= 22'd1000 && rate_kbd <= 22'd45000) begin
              fd_wr_req <= 1'b1;
              state     <= WRITE;
            end else begin
              state <= RESUME;
            end
          end

          WRITE: begin
            if (fd_wr_gnt) begin
              fd_wr_req <= 1'b0;
              fd_count  <= fd_count + 7'd1;
              state     <= RESUME;
            end
          end

          RESUME: begin
            if (range_end || fd_count == 7'd64) begin
              state <= DONE;
            end else begin
              in_run       <= 1'b0;
              stream_first <= resume_bin;
              stream_last  <= range_last;
              stream_start <= 1'b1;
              state        <= RUNS;
            end
          end

          DONE: begin
            fd_done <= 1'b1;
            fd_busy <= 1'b0;
            state   <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule

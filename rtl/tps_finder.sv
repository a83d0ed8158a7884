// Carrier finder: noise floor, runs above it, plateau and edge areas, and the table entries they give.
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
    PLATEAU_SETUP,
    PLATEAU_LAUNCH,
    PLATEAU,
    REFERENCE,
    EDGE_LAUNCH,
    EDGES,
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
  logic [15:0] p_value;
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
    .s_value     (s_value),
    .p_value     (p_value)
  );

  // NOISE FLOOR
  logic [19:0] block_sum;
  logic [19:0] block_total;
  logic [15:0] noise_floor;
  logic [16:0] level;
  logic [16:0] centre_low;

  assign block_total = block_sum + 20'(s_value);

  // The run level and the centre window are registered, because the floor is steady for the
  // whole run search and its first bin arrives several cycles after the floor pass ends
  always_ff @(posedge clk) begin
    level      <= 17'(noise_floor) + 17'(fd_threshold);
    centre_low <= 17'(noise_floor) + 17'd256;
  end

  // RUNS
  logic        in_run;
  logic [11:0] run_first;
  logic [11:0] run_last;
  logic        above;
  logic [11:0] next_first;
  logic [11:0] next_last;
  logic [11:0] next_width;
  logic        run_closes;
  logic        run_wide;
  logic        range_end;
  logic [11:0] resume_bin;
  logic [11:0] run_width;

  assign above      = {1'b0, s_value} > level;
  assign next_first = (above && !in_run) ? s_bin : run_first;
  assign next_last  = above ? s_bin : run_last;
  assign next_width = next_last - next_first + 12'd1;
  assign run_closes = (in_run && !above) || (above && s_last);
  assign run_wide   = next_width >= 12'(fd_min_width);

  // PLATEAU
  // The 2^k bins in the middle of the run, 2^k the largest power of two not above three quarters of its width
  logic [3:0]  plateau_shift;
  logic [11:0] plateau_centre;
  logic [11:0] plateau_below;
  logic [11:0] plateau_above;
  logic [11:0] plateau_part;
  logic [26:0] plateau_sum;
  logic [15:0] plateau_level;

  assign plateau_part = (run_width >> 1) + (run_width >> 2);

  always_comb begin
    plateau_below = 12'd0;
    plateau_above = 12'd0;
    if (plateau_shift != 4'd0) begin
      plateau_below = 12'd1 << (plateau_shift - 4'd1);
      plateau_above = plateau_below - 12'd1;
    end
  end

  // EDGE AREAS
  // Rate: p, or s for a run of 16 bins or more, clipped to the 3 dB window from 4.4 dB below the
  // plateau. Centre: s clipped to the 6 dB window from 3 dB above the floor, right of the split
  // bin minus left of it.
  logic [11:0]        split_bin;
  logic               width_smoothed;
  logic [11:0]        edge_first;
  logic [11:0]        edge_last;
  logic signed [17:0] rate_low;
  logic [15:0]        width_value;
  logic signed [18:0] rate_excess;
  logic signed [18:0] centre_excess;
  logic               weight_valid;
  logic [8:0]         rate_weight;
  logic [9:0]         centre_weight;
  logic               weight_right;
  logic               weight_left;
  logic [20:0]        rate_area;
  logic signed [23:0] centre_balance;

  assign width_value   = width_smoothed ? s_value : p_value;
  assign rate_excess   = $signed({3'b000, width_value}) - 19'(rate_low);
  assign centre_excess = $signed({3'b000, s_value}) - $signed({2'b00, centre_low});

  // Two bins beyond each end of the run, inside the range
  assign edge_first = (run_first <= range_first + 12'd1) ? range_first : run_first - 12'd2;
  assign edge_last  = (run_last >= range_last - 12'd1) ? range_last : run_last + 12'd2;

  // ENTRY
  logic [16:0] centre16;
  logic [16:0] bandwidth;
  logic [31:0] rate_product;
  logic [23:0] centre_word;
  logic [21:0] rate_kbd;
  logic [15:0] rate_written;

  assign centre16  = centre_balance[22:6];
  assign bandwidth = rate_area[20:4];
  assign rate_kbd  = rate_product[31:10];

  // A 45 MBd carrier read up to 4% high is still entered, at 45,000 kBd
  assign rate_written = (rate_kbd > 22'd45000) ? 16'd45000 : rate_kbd[15:0];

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
      weight_valid <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      stream_stop  <= 1'b0;
      fd_done      <= 1'b0;
      weight_valid <= 1'b0;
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
              run_width  <= next_width;
              range_end  <= s_last;
              resume_bin <= s_bin + 12'd1;
              if (run_closes && run_wide) begin
                // Stop the walk and come back to s_bin + 1 once the entry is done
                stream_stop <= 1'b1;
                state       <= PLATEAU_SETUP;
              end else if (s_last) begin
                state <= DONE;
              end
            end
          end

          // This cycle also lets the stop clear the walk, so no bin of the old walk is taken
          PLATEAU_SETUP: begin
            plateau_shift  <= 4'd0;
            for (int bit_index = 1; bit_index < 12; bit_index++) begin
              if (plateau_part[bit_index]) begin
                plateau_shift <= 4'(bit_index);
              end
            end
            width_smoothed <= run_width >= 12'd16;
            plateau_centre <= 12'((13'(run_first) + 13'(run_last) + 13'd1) >> 1);
            split_bin      <= 12'((13'(run_first) + 13'(run_last)) >> 1);
            state          <= PLATEAU_LAUNCH;
          end

          PLATEAU_LAUNCH: begin
            plateau_sum  <= 27'd0;
            stream_first <= plateau_centre - plateau_below;
            stream_last  <= plateau_centre + plateau_above;
            stream_start <= 1'b1;
            state        <= PLATEAU;
          end

          PLATEAU: begin
            if (s_valid) begin
              plateau_sum <= plateau_sum + 27'(s_value);
              if (s_last) begin
                state <= REFERENCE;
              end
            end
          end

          REFERENCE: begin
            plateau_level <= 16'(plateau_sum >> plateau_shift);
            stream_first  <= edge_first;
            stream_last   <= edge_last;
            state         <= EDGE_LAUNCH;
          end

          // Half a bin is added to the width, and the balance carries the split bin and the rounding
          EDGE_LAUNCH: begin
            rate_low       <= $signed({2'b00, plateau_level}) - 18'sd376;
            rate_area      <= 21'd136;
            centre_balance <= $signed({2'b00, split_bin, 10'd0}) + 24'sd32;
            stream_start   <= 1'b1;
            state          <= EDGES;
          end

          EDGES: begin
            if (s_valid) begin
              weight_valid  <= 1'b1;
              rate_weight   <= rate_excess[18] ? 9'd0 : (rate_excess > 19'sd256) ? 9'd256 : rate_excess[8:0];
              centre_weight <= centre_excess[18] ? 10'd0 : (centre_excess > 19'sd512) ? 10'd512 : centre_excess[9:0];
              weight_right  <= s_bin > split_bin;
              weight_left   <= s_bin < split_bin;
              if (s_last) begin
                state <= MEASURE;
              end
            end
          end

          // The last weight is summed in this cycle
          MEASURE: begin
            state <= PRODUCT;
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
            fd_wr_data <= {5'd0, 1'b1, 2'd0, rate_written, (bandwidth[16] ? 16'hffff : bandwidth[15:0]), centre_word};
            if (rate_kbd >= 22'd1000 && rate_kbd <= 22'd46800) begin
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

        if (weight_valid) begin
          rate_area <= rate_area + 21'(rate_weight);
          if (weight_right) begin
            centre_balance <= centre_balance + 24'(centre_weight);
          end else if (weight_left) begin
            centre_balance <= centre_balance - 24'(centre_weight);
          end
        end
      end
    end
  end

endmodule

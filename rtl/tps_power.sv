// Bin power of two FFT outputs a cycle, summed over the frames of a span, or searched for its peak.
module tps_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spec_start,
  input  logic [1:0]  spec_mode,
  input  logic        fft_valid,
  input  logic [8:0]  fft_bin,
  input  logic [15:0] fft_re0,
  input  logic [15:0] fft_im0,
  input  logic [15:0] fft_re1,
  input  logic [15:0] fft_im1,
  input  logic        fft_first,
  input  logic        fft_final,
  input  logic        fft_last,
  input  logic        avg_rd_en,
  input  logic [9:0]  avg_rd_bin,
  output logic [31:0] avg_rd_data,    // three cycles after avg_rd_en
  output logic        avg_ready,
  input  logic        stitch_done,
  output logic        spec_frame_tick,
  output logic        spec_done,
  output logic [9:0]  spec_peak_bin
);

  // MODE
  logic [1:0] mode;
  logic       refine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd0;
    end else if (spec_start) begin
      mode <= spec_mode;
    end
  end

  assign refine = mode != 2'd0;

  // TAG PIPELINE
  logic [6:1]       pipe_valid;
  logic [6:1]       pipe_first;
  logic [6:1]       pipe_final;
  logic [6:1]       pipe_last;
  logic [6:1][8:0]  pipe_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (spec_start) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[5:1], fft_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[5:1], fft_first};
    pipe_final <= {pipe_final[5:1], fft_final};
    pipe_last  <= {pipe_last[5:1], fft_last};
    pipe_bin   <= {pipe_bin[5:1], fft_bin};
  end

  // INPUT REGISTERS
  // Each component is registered here so that the partial product arrays fan out from a local flop
  logic [3:0][15:0] component_1;

  always_ff @(posedge clk) begin
    component_1 <= {fft_im1, fft_re1, fft_im0, fft_re0};
  end

  // PARTIAL SQUARES
  // x = 256 u + 16 w + v with u signed and w, v unsigned nibbles, so
  // x^2 = 65536 u^2 + 512 u (16 w + v) + (16 w + v)^2. The cross product is formed as two 8 x 5 products,
  // since one 8 x 9 product missed the period after placement (WNS -0.874 ns, component_1 to cross_2).
  logic [3:0][15:0] upper_square_2;
  logic [3:0][12:0] cross_high_2;
  logic [3:0][12:0] cross_low_2;
  logic [3:0][15:0] lower_square_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      upper_square_2[c] <= signed'(component_1[c][15:8]) * signed'(component_1[c][15:8]);
      cross_high_2[c]   <= signed'(component_1[c][15:8]) * signed'({1'b0, component_1[c][7:4]});
      cross_low_2[c]    <= signed'(component_1[c][15:8]) * signed'({1'b0, component_1[c][3:0]});
      lower_square_2[c] <= component_1[c][7:0] * component_1[c][7:0];
    end
  end

  // SQUARES
  logic [3:0][31:0] square_3;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      square_3[c] <= {upper_square_2[c], 16'd0}
                   + {{6{cross_high_2[c][12]}}, cross_high_2[c], 13'd0}
                   + {{10{cross_low_2[c][12]}}, cross_low_2[c], 9'd0}
                   + {16'd0, lower_square_2[c]};
    end
  end

  // POWER
  // Four LSBs are dropped so that sixteen frames of full-scale bins still fit in 32 bits
  logic [31:0] magnitude0;
  logic [31:0] magnitude1;
  logic [27:0] power0_4;
  logic [27:0] power1_4;

  assign magnitude0 = square_3[0] + square_3[1];
  assign magnitude1 = square_3[2] + square_3[3];

  always_ff @(posedge clk) begin
    power0_4 <= magnitude0[31:4];
    power1_4 <= magnitude1[31:4];
  end

  // CARRIER SEARCH READS
  // The x^M powers are kept in the averaging memory, which a MEASURE does not use otherwise, and the four x^8
  // blocks of an 8PSK entry are summed there like the frames of a span. A second pass then
  // reads three bins a step, one a cycle: the upper ends of the three-bin windows a rate line below and above
  // bin n, and bin n - 1, whose score the previous step needs. Steps start at n = -2 to fill the windows.
  logic        carrier_mode;
  logic [9:0]  rate_bin;
  logic        search_run;
  logic [1:0]  search_phase;       // 0 below, 1 above, 2 centre
  logic [10:0] search_step;
  logic [9:0]  below_bin;
  logic [9:0]  above_bin;
  logic [9:0]  centre_bin;
  logic        search_read;
  logic [9:0]  search_read_bin;
  logic [1:0]  search_read_phase;
  logic        search_read_scored;

  assign carrier_mode = mode[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_run  <= 1'b0;
      search_read <= 1'b0;
    end else if (spec_start) begin
      search_run  <= 1'b0;
      search_read <= 1'b0;
    end else begin
      search_read <= search_run;
      if (pipe_valid[6] & pipe_last[6] & pipe_final[6] & carrier_mode) begin
        search_run <= 1'b1;
      end else if (search_phase == 2'd2 && search_step == 11'd1026) begin
        search_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!search_run) begin
      search_phase <= 2'd0;
      search_step  <= 11'd0;
      below_bin    <= 10'd1023 - rate_bin;
      above_bin    <= rate_bin - 10'd1;
      centre_bin   <= 10'd1021;
    end else begin
      search_phase <= (search_phase == 2'd2) ? 2'd0 : search_phase + 2'd1;
      if (search_phase == 2'd2) begin
        search_step <= search_step + 11'd1;
        below_bin   <= below_bin + 10'd1;
        above_bin   <= above_bin + 10'd1;
        centre_bin  <= centre_bin + 10'd1;
      end
    end
    case (search_phase)
      2'd0:    search_read_bin <= below_bin;
      2'd1:    search_read_bin <= above_bin;
      default: search_read_bin <= centre_bin;
    endcase
    search_read_phase  <= search_phase;
    search_read_scored <= search_step >= 11'd2 && search_step <= 11'd1025;
  end

  // AVERAGING MEMORY READ
  // Bins k and k + 512 share the address k mod 512 and sit in opposite banks (parity of k). The read
  // is issued one cycle after the FFT output so that its data meets the power in cycle 4.
  logic [1:0]       read_enable;
  logic [8:0]       read_address;
  logic [1:0][31:0] read_data;
  logic [2:0]       stitch_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = (pipe_valid[1] & (~refine | carrier_mode)) | (avg_rd_en & ((^avg_rd_bin) == 1'(b)))
                     | (search_read & ((^search_read_bin) == 1'(b)));
    end
    if (avg_rd_en) begin
      read_address = avg_rd_bin[8:0];
    end else if (search_read) begin
      read_address = search_read_bin[8:0];
    end else begin
      read_address = pipe_bin[1];
    end
  end

  always_ff @(posedge clk) begin
    stitch_bank <= {stitch_bank[1:0], ^avg_rd_bin};
  end

  assign avg_rd_data = stitch_bank[2] ? read_data[1] : read_data[0];

  // ACCUMULATION
  // The 32-bit sum is split at bit 16 with the carry registered, so the upper half is added a cycle later
  logic        bank_4;
  logic [31:0] old0;
  logic [31:0] old1;
  logic [16:0] lower0_5;
  logic [16:0] lower1_5;
  logic [15:0] old_upper0_5;
  logic [15:0] old_upper1_5;
  logic [11:0] power_upper0_5;
  logic [11:0] power_upper1_5;
  logic [31:0] total0_6;
  logic [31:0] total1_6;

  assign bank_4 = ^pipe_bin[4];
  assign old0   = pipe_first[4] ? 32'd0 : (bank_4 ? read_data[1] : read_data[0]);
  assign old1   = pipe_first[4] ? 32'd0 : (bank_4 ? read_data[0] : read_data[1]);

  always_ff @(posedge clk) begin
    lower0_5       <= {1'b0, old0[15:0]} + {1'b0, power0_4[15:0]};
    lower1_5       <= {1'b0, old1[15:0]} + {1'b0, power1_4[15:0]};
    old_upper0_5   <= old0[31:16];
    old_upper1_5   <= old1[31:16];
    power_upper0_5 <= power0_4[27:16];
    power_upper1_5 <= power1_4[27:16];
  end

  always_ff @(posedge clk) begin
    total0_6 <= {old_upper0_5 + 16'(power_upper0_5) + 16'(lower0_5[16]), lower0_5[15:0]};
    total1_6 <= {old_upper1_5 + 16'(power_upper1_5) + 16'(lower1_5[16]), lower1_5[15:0]};
  end

  // AVERAGING MEMORY WRITE
  logic             bank_6;
  logic [1:0]       write_enable;
  logic [1:0][31:0] write_data;

  assign bank_6 = ^pipe_bin[6];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = pipe_valid[6] & (~refine | carrier_mode);
      write_data[b]   = (bank_6 == 1'(b)) ? total0_6 : total1_6;
    end
  end

  tps_sram_2p512x32 u_avg_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_enable[0]),
    .rd_addr (read_address),
    .rd_data (read_data[0]),
    .wr_en   (write_enable[0]),
    .wr_addr (pipe_bin[6]),
    .wr_data (write_data[0])
  );

  tps_sram_2p512x32 u_avg_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_enable[1]),
    .rd_addr (read_address),
    .rd_data (read_data[1]),
    .wr_en   (write_enable[1]),
    .wr_addr (pipe_bin[6]),
    .wr_data (write_data[1])
  );

  // CARRIER SCORES
  // Score of bin n is P[n] + g min(W[n - r], W[n + r]), with P the power without its eight low bits (ten for the
  // sum of four x^8 blocks), W the sum of three neighbouring bins, r the last rate line and g 2 for x^4 (mode 2) or 4 for x^8 (mode 3). A step
  // takes three cycles, so one adder forms both window pairs and the score, and one more ends both windows.
  logic [2:0]       arrive_pipe;
  logic [2:0][1:0]  arrive_phase_pipe;
  logic [2:0]       arrive_bank_pipe;
  logic [2:0]       arrive_scored_pipe;
  logic [1:0]       arrive_phase;
  logic             arrive_bank;
  logic [19:0]      arrive_power;
  logic             window_start;  // the above bin of a scored step arrives
  logic [2:0][19:0] below_power;
  logic [2:0][19:0] above_power;
  logic [19:0]      centre_power;
  logic [6:1]       tick;
  logic [23:0]      adder_a;
  logic [23:0]      adder_b;
  logic [23:0]      pair_sum;      // a window pair, then the score
  logic [21:0]      below_sum;
  logic [21:0]      above_sum;
  logic             below_less;
  logic [21:0]      side_sum;
  logic [9:0]       score_bin;
  logic             search_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_pipe  <= '0;
      window_start <= 1'b0;
      tick         <= '0;
    end else if (spec_start) begin
      arrive_pipe  <= '0;
      window_start <= 1'b0;
      tick         <= '0;
    end else begin
      arrive_pipe  <= {arrive_pipe[1:0], search_read};
      window_start <= arrive_pipe[1] & arrive_scored_pipe[1] & (arrive_phase_pipe[1] == 2'd1);
      tick         <= {tick[5:1], window_start};
    end
  end

  always_ff @(posedge clk) begin
    arrive_phase_pipe  <= {arrive_phase_pipe[1:0], search_read_phase};
    arrive_bank_pipe   <= {arrive_bank_pipe[1:0], ^search_read_bin};
    arrive_scored_pipe <= {arrive_scored_pipe[1:0], search_read_scored};
  end

  assign arrive_phase = arrive_phase_pipe[2];
  assign arrive_bank  = arrive_bank_pipe[2];
  // The x^8 sums hold four blocks, so they lose two more bits
  always_comb begin
    if (mode[0]) begin
      arrive_power = arrive_bank ? read_data[1][29:10] : read_data[0][29:10];
    end else begin
      arrive_power = arrive_bank ? read_data[1][27:8] : read_data[0][27:8];
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_pipe[2]) begin
      case (arrive_phase)
        2'd0:    below_power  <= {below_power[1:0], arrive_power};
        2'd1:    above_power  <= {above_power[1:0], arrive_power};
        default: centre_power <= arrive_power;
      endcase
    end
  end

  // Window pairs in the first two cycles of a step, the score in the third
  always_comb begin
    if (window_start) begin
      adder_a = 24'(below_power[0]);
      adder_b = 24'(below_power[1]);
    end else if (tick[1]) begin
      adder_a = 24'(above_power[0]);
      adder_b = 24'(above_power[1]);
    end else begin
      adder_a = 24'(centre_power);
      adder_b = mode[0] ? {side_sum, 2'd0} : {1'b0, side_sum, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    pair_sum <= adder_a + adder_b;
    if (tick[1]) begin
      below_sum <= pair_sum[21:0] + 22'(below_power[2]);
    end
    if (tick[2]) begin
      above_sum <= pair_sum[21:0] + 22'(above_power[2]);
    end
    below_less <= below_sum < above_sum;
    if (tick[4]) begin
      side_sum <= below_less ? below_sum : above_sum;
    end
  end

  // RUNNING MAXIMUM
  // Ties go to the lower bin. The rate line is searched in bins 160 to 352 of the FFT output. The carrier
  // scores come in bin order from the score pass and use the same maximum.
  logic        low_in_range;
  logic        pair_valid_5;
  logic [27:0] pair_power_5;
  logic [9:0]  pair_bin_5;
  logic        best_valid;
  logic [27:0] best_power;
  logic [9:0]  best_bin;
  logic        take_pair;

  assign low_in_range = (pipe_bin[4] >= 9'd160) & (pipe_bin[4] <= 9'd352);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_5 <= 1'b0;
    end else if (spec_start) begin
      pair_valid_5 <= 1'b0;
    end else if (carrier_mode) begin
      pair_valid_5 <= tick[6];
    end else begin
      pair_valid_5 <= pipe_valid[4] & low_in_range & (mode == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_mode) begin
      pair_power_5 <= 28'(pair_sum);
      pair_bin_5   <= score_bin;
    end else begin
      pair_power_5 <= power0_4;
      pair_bin_5   <= {1'b0, pipe_bin[4]};
    end
  end

  assign take_pair = pair_valid_5
                   & (!best_valid | (pair_power_5 > best_power)
                      | ((pair_power_5 == best_power) & (pair_bin_5 < best_bin)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_power <= '0;
      best_bin   <= '0;
      rate_bin   <= 10'd256;
    end else if (spec_start) begin
      best_valid <= 1'b0;
    end else begin
      if (take_pair) begin
        best_valid <= 1'b1;
        best_power <= pair_power_5;
        best_bin   <= pair_bin_5;
      end
      if (mode == 2'd1 && pipe_valid[5] && pipe_last[5]) begin
        rate_bin <= take_pair ? pair_bin_5 : best_bin;
      end
    end
  end

  // PEAK RESULT
  logic score_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_bin     <= '0;
      score_last    <= 1'b0;
      spec_peak_bin <= '0;
      search_done   <= 1'b0;
    end else begin
      score_last  <= 1'b0;
      search_done <= 1'b0;
      if (spec_start) begin
        score_bin <= '0;
      end else begin
        if (tick[6]) begin
          score_bin  <= score_bin + 10'd1;
          score_last <= score_bin == 10'd1023;
        end
        if (mode == 2'd1 && pipe_valid[5] && pipe_last[5]) begin
          spec_peak_bin <= take_pair ? pair_bin_5 : best_bin;
        end
        if (score_last) begin
          spec_peak_bin <= take_pair ? pair_bin_5 : best_bin;
          search_done   <= 1'b1;
        end
      end
    end
  end

  // EVENTS
  // A frame that ends in the cycle of a new start belongs to the old job, so its events are dropped
  logic frame_end;

  assign frame_end = pipe_valid[6] & pipe_last[6] & ~spec_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_frame_tick <= 1'b0;
      avg_ready       <= 1'b0;
      spec_done       <= 1'b0;
    end else begin
      spec_frame_tick <= frame_end & ~refine;
      avg_ready       <= frame_end & ~refine & pipe_final[6];
      spec_done       <= (frame_end & (mode == 2'd1)) | search_done | stitch_done;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_enable[0] && write_enable[0] && read_address == pipe_bin[6]))
        else $error("read and write of one address in bank 0");
      assert (!(read_enable[1] && write_enable[1] && read_address == pipe_bin[6]))
        else $error("read and write of one address in bank 1");
    end
  end

endmodule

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

  // SQUARES
  logic [4:1]       pipe_valid;
  logic [4:1]       pipe_first;
  logic [4:1]       pipe_final;
  logic [4:1]       pipe_last;
  logic [4:1][8:0]  pipe_bin;
  logic [31:0]      square_re0_1;
  logic [31:0]      square_im0_1;
  logic [31:0]      square_re1_1;
  logic [31:0]      square_im1_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (spec_start) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[3:1], fft_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[3:1], fft_first};
    pipe_final <= {pipe_final[3:1], fft_final};
    pipe_last  <= {pipe_last[3:1], fft_last};
    pipe_bin   <= {pipe_bin[3:1], fft_bin};
  end

  always_ff @(posedge clk) begin
    square_re0_1 <= signed'(fft_re0) * signed'(fft_re0);
    square_im0_1 <= signed'(fft_im0) * signed'(fft_im0);
    square_re1_1 <= signed'(fft_re1) * signed'(fft_re1);
    square_im1_1 <= signed'(fft_im1) * signed'(fft_im1);
  end

  // POWER
  // Four LSBs are dropped so that sixteen frames of full-scale bins still fit in 32 bits
  logic [31:0] magnitude0;
  logic [31:0] magnitude1;
  logic [27:0] power0_2;
  logic [27:0] power1_2;
  logic [27:0] power0_3;
  logic [27:0] power1_3;

  assign magnitude0 = square_re0_1 + square_im0_1;
  assign magnitude1 = square_re1_1 + square_im1_1;

  always_ff @(posedge clk) begin
    power0_2 <= magnitude0[31:4];
    power1_2 <= magnitude1[31:4];
    power0_3 <= power0_2;
    power1_3 <= power1_2;
  end

  // AVERAGING MEMORY READ
  // Bins k and k + 512 share the address k mod 512 and sit in opposite banks (parity of k)
  logic [1:0]       read_enable;
  logic [8:0]       read_address;
  logic [1:0][31:0] read_data;
  logic [2:0]       stitch_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = (fft_valid & ~refine) | (avg_rd_en & ((^avg_rd_bin) == 1'(b)));
    end
    read_address = avg_rd_en ? avg_rd_bin[8:0] : fft_bin;
  end

  always_ff @(posedge clk) begin
    stitch_bank <= {stitch_bank[1:0], ^avg_rd_bin};
  end

  assign avg_rd_data = stitch_bank[2] ? read_data[1] : read_data[0];

  // ACCUMULATION
  logic        bank_3;
  logic [31:0] old0;
  logic [31:0] old1;
  logic [31:0] total0_4;
  logic [31:0] total1_4;

  assign bank_3 = ^pipe_bin[3];
  assign old0   = pipe_first[3] ? 32'd0 : (bank_3 ? read_data[1] : read_data[0]);
  assign old1   = pipe_first[3] ? 32'd0 : (bank_3 ? read_data[0] : read_data[1]);

  always_ff @(posedge clk) begin
    total0_4 <= old0 + 32'(power0_3);
    total1_4 <= old1 + 32'(power1_3);
  end

  // AVERAGING MEMORY WRITE
  logic             bank_4;
  logic [1:0]       write_enable;
  logic [1:0][31:0] write_data;

  assign bank_4 = ^pipe_bin[4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = pipe_valid[4] & ~refine;
      write_data[b]   = (bank_4 == 1'(b)) ? total0_4 : total1_4;
    end
  end

  tps_sram_2p512x32 u_avg_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_enable[0]),
    .rd_addr (read_address),
    .rd_data (read_data[0]),
    .wr_en   (write_enable[0]),
    .wr_addr (pipe_bin[4]),
    .wr_data (write_data[0])
  );

  tps_sram_2p512x32 u_avg_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_enable[1]),
    .rd_addr (read_address),
    .rd_data (read_data[1]),
    .wr_en   (write_enable[1]),
    .wr_addr (pipe_bin[4]),
    .wr_data (write_data[1])
  );

  // PEAK SEARCH
  // Ties go to the lower bin. The symbol-rate line is searched in bins 160 to 352 only.
  logic        low_in_range;
  logic        high_in_range;
  logic        pair_valid_4;
  logic [27:0] pair_power_4;
  logic [9:0]  pair_bin_4;
  logic        best_valid;
  logic [27:0] best_power;
  logic [9:0]  best_bin;
  logic        take_pair;

  assign low_in_range  = (mode != 2'd1) | ((pipe_bin[3] >= 9'd160) & (pipe_bin[3] <= 9'd352));
  assign high_in_range = mode != 2'd1;

  always_ff @(posedge clk) begin
    pair_valid_4 <= low_in_range | high_in_range;
    if (low_in_range & (!high_in_range | (power0_3 >= power1_3))) begin
      pair_power_4 <= power0_3;
      pair_bin_4   <= {1'b0, pipe_bin[3]};
    end else begin
      pair_power_4 <= power1_3;
      pair_bin_4   <= {1'b1, pipe_bin[3]};
    end
  end

  assign take_pair = pipe_valid[4] & pair_valid_4
                   & (!best_valid | (pair_power_4 > best_power)
                      | ((pair_power_4 == best_power) & (pair_bin_4 < best_bin)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid    <= 1'b0;
      best_power    <= '0;
      best_bin      <= '0;
      spec_peak_bin <= '0;
    end else if (spec_start) begin
      best_valid <= 1'b0;
    end else if (refine) begin
      if (take_pair) begin
        best_valid <= 1'b1;
        best_power <= pair_power_4;
        best_bin   <= pair_bin_4;
      end
      if (pipe_valid[4] & pipe_last[4]) begin
        spec_peak_bin <= take_pair ? pair_bin_4 : best_bin;
      end
    end
  end

  // EVENTS
  // A frame that ends in the cycle of a new start belongs to the old job, so its events are dropped
  logic frame_end;

  assign frame_end = pipe_valid[4] & pipe_last[4] & ~spec_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_frame_tick <= 1'b0;
      avg_ready       <= 1'b0;
      spec_done       <= 1'b0;
    end else begin
      spec_frame_tick <= frame_end & ~refine;
      avg_ready       <= frame_end & ~refine & pipe_final[4];
      spec_done       <= (frame_end & refine) | stitch_done;
    end
  end

endmodule

// Log2 band spectrum of one span from its central 768 averaged bins, three bins to a band bin.
module tps_stitch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spec_start,
  input  logic [3:0]  spec_span,
  input  logic [2:0]  spec_avg_log2,
  input  logic        avg_ready,
  output logic        avg_rd_en,
  output logic [9:0]  avg_rd_bin,
  input  logic [31:0] avg_rd_data,
  output logic        band_st_req,
  output logic [9:0]  band_st_addr,
  output logic [63:0] band_st_wdata,
  input  logic        band_st_gnt,
  output logic        stitch_done
);

  // SPAN SETTINGS
  logic [3:0] span;
  logic [2:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span  <= '0;
      shift <= '0;
    end else if (spec_start) begin
      span  <= spec_span;
      shift <= (spec_avg_log2 > 3'd4) ? 3'd4 : spec_avg_log2;
    end
  end

  // READ SEQUENCE
  // A word of four band bins is started only while at most one earlier word waits for its grant,
  // because the assembly register is the only place left for the word in flight.
  logic       reading;
  logic [9:0] shifted_bin;    // 128 to 895, FFT bin is this plus 512
  logic [1:0] third;
  logic [3:0] word_read;
  logic [6:0] words_started;
  logic [6:0] words_granted;
  logic       issue;
  logic       word_granted;
  logic [6:0] words_open;

  assign word_granted = band_st_req & band_st_gnt;
  assign words_open   = words_started - words_granted;
  assign issue        = reading & ((word_read != 4'd0) | (words_open < 7'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      shifted_bin   <= 10'd128;
      third         <= '0;
      word_read     <= '0;
      words_started <= '0;
    end else if (spec_start) begin
      reading <= 1'b0;
    end else if (avg_ready) begin
      reading       <= 1'b1;
      shifted_bin   <= 10'd128;
      third         <= '0;
      word_read     <= '0;
      words_started <= '0;
    end else if (issue) begin
      shifted_bin <= shifted_bin + 10'd1;
      third       <= (third == 2'd2) ? 2'd0 : third + 2'd1;
      word_read   <= (word_read == 4'd11) ? 4'd0 : word_read + 4'd1;
      if (word_read == 4'd0) begin
        words_started <= words_started + 7'd1;
      end
      if (shifted_bin == 10'd895) begin
        reading <= 1'b0;
      end
    end
  end

  // READ ISSUE
  logic [3:0] read_valid;
  logic [3:0] read_first;
  logic [3:0] read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (spec_start) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    avg_rd_bin <= {~shifted_bin[9], shifted_bin[8:0]};
    read_first <= {read_first[2:0], third == 2'd0};
    read_last  <= {read_last[2:0], third == 2'd2};
  end

  assign avg_rd_en = read_valid[0];

  // THREE-BIN SUM
  // The halves of the 32-bit words are summed apart and joined in the next cycle, because a carry
  // through all 34 bits does not fit in one cycle
  logic [31:0] data_4;
  logic        valid_4;
  logic        first_4;
  logic        last_4;
  logic [17:0] lower_total;
  logic [17:0] upper_total;
  logic        total_valid;

  always_ff @(posedge clk) begin
    data_4  <= avg_rd_data;
    first_4 <= read_first[3];
    last_4  <= read_last[3];
    if (valid_4) begin
      lower_total <= (first_4 ? 18'd0 : lower_total) + 18'(data_4[15:0]);
      upper_total <= (first_4 ? 18'd0 : upper_total) + 18'(data_4[31:16]);
    end
  end

  // LOG2 IN Q8.8
  logic [33:0] total_6;
  logic        valid_6;
  logic [33:0] scaled_7;
  logic        valid_7;
  logic [33:0] scaled_8;
  logic [5:0]  exponent_8;
  logic        valid_8;
  logic [5:0]  leading_one;
  logic [33:0] normalized;
  logic [15:0] level_9;
  logic        valid_9;

  always_comb begin
    leading_one = '0;
    for (int i = 0; i < 34; i++) begin
      if (scaled_7[i]) begin
        leading_one = 6'(i);
      end
    end
  end

  assign normalized = scaled_8 << (6'd33 - exponent_8);

  always_ff @(posedge clk) begin
    total_6    <= {upper_total + 18'(lower_total[17:16]), lower_total[15:0]};
    scaled_7   <= total_6 >> shift;
    scaled_8   <= scaled_7;
    exponent_8 <= leading_one;
    level_9    <= (scaled_8 == '0) ? 16'd0 : {2'b00, exponent_8, normalized[32:25]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4     <= 1'b0;
      total_valid <= 1'b0;
      valid_6     <= 1'b0;
      valid_7     <= 1'b0;
      valid_8     <= 1'b0;
      valid_9     <= 1'b0;
    end else if (spec_start) begin
      valid_4     <= 1'b0;
      total_valid <= 1'b0;
      valid_6     <= 1'b0;
      valid_7     <= 1'b0;
      valid_8     <= 1'b0;
      valid_9     <= 1'b0;
    end else begin
      valid_4     <= read_valid[3];
      total_valid <= valid_4 & last_4;
      valid_6     <= total_valid;
      valid_7     <= valid_6;
      valid_8     <= valid_7;
      valid_9     <= valid_8;
    end
  end

  // WORD ASSEMBLY AND WRITE
  logic [63:0] assembly;
  logic [1:0]  lane;
  logic        assembly_full;
  logic        load_output;

  assign load_output  = assembly_full & (~band_st_req | band_st_gnt);
  assign band_st_addr = {span, words_granted[5:0]};

  // Lanes are written through constant slices. Yosys turns a variable part-select on the left into a
  // shifted mask and an out-of-range read, which Verilator evaluates wrongly in the mutant simulation.
  always_ff @(posedge clk) begin
    if (valid_9) begin
      case (lane)
        2'd0:    assembly[15:0]  <= level_9;
        2'd1:    assembly[31:16] <= level_9;
        2'd2:    assembly[47:32] <= level_9;
        default: assembly[63:48] <= level_9;
      endcase
    end
    if (load_output) begin
      band_st_wdata <= assembly;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane          <= '0;
      assembly_full <= 1'b0;
      band_st_req   <= 1'b0;
      words_granted <= '0;
      stitch_done   <= 1'b0;
    end else if (spec_start | avg_ready) begin
      lane          <= '0;
      assembly_full <= 1'b0;
      band_st_req   <= 1'b0;
      words_granted <= '0;
      stitch_done   <= 1'b0;
    end else begin
      if (valid_9) begin
        lane <= lane + 2'd1;
      end
      if (load_output) begin
        assembly_full <= 1'b0;
      end else if (valid_9 & (lane == 2'd3)) begin
        assembly_full <= 1'b1;
      end
      if (load_output) begin
        band_st_req <= 1'b1;
      end else if (word_granted) begin
        band_st_req <= 1'b0;
      end
      if (word_granted) begin
        words_granted <= words_granted + 7'd1;
      end
      stitch_done <= word_granted & (words_granted == 7'd63);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(valid_9 && assembly_full && !load_output))
        else $error("band bin arrives while the assembled word still waits");
    end
  end

endmodule

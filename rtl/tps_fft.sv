// Radix-2 decimation-in-frequency FFT of 1,024 points, one butterfly a cycle, in place in two banked memories.
module tps_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spec_start,
  input  logic [1:0]  spec_mode,
  input  logic [2:0]  spec_avg_log2,
  output logic        win_take,
  input  logic        win_valid,
  input  logic [9:0]  win_index,
  input  logic [15:0] win_i,
  input  logic [15:0] win_q,
  output logic        fft_valid,
  output logic [8:0]  fft_bin,    // bin of fft_re0 and fft_im0, the other pair is 512 above
  output logic [15:0] fft_re0,
  output logic [15:0] fft_im0,
  output logic [15:0] fft_re1,
  output logic [15:0] fft_im1,
  output logic        fft_first,
  output logic        fft_final,
  output logic        fft_last
);

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_WAIT,
    GEN_RUN
  } gen_state_t;

  // INPUT AND STAGE CONTROL
  // Stage 1 runs from the input stream. Stages 2 to 10 come from the address generator, and the next
  // frame is taken as soon as stage 10 starts, because stage 10 reads ahead of the frame's first half.
  logic [4:0] frame_total;
  logic       input_busy;
  logic [3:0] input_frame;
  logic [3:0] gen_frame;
  gen_state_t gen_state;
  logic [3:0] gen_stage;
  logic [8:0] gen_count;
  logic [9:0] gen_span;       // butterfly span h, one-hot
  logic [8:0] gen_step;       // twiddle step 512 / h, one-hot
  logic [8:0] gen_twiddle;
  logic [8:0] gen_mask;
  logic       gen_final;
  logic       pipe_busy;
  logic       input_end;
  logic [2:0] avg_used;

  assign avg_used  = (spec_avg_log2 > 3'd4) ? 3'd4 : spec_avg_log2;
  assign input_end = input_busy & win_valid & (win_index == 10'd1023);
  assign gen_mask  = gen_span[8:0] - 9'd1;
  assign gen_final = (5'(gen_frame) + 5'd1) == frame_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_total <= 5'd1;
      input_busy  <= 1'b0;
      input_frame <= '0;
      gen_frame   <= '0;
      gen_state   <= GEN_IDLE;
      gen_stage   <= 4'd2;
      gen_count   <= '0;
      gen_span    <= 10'd256;
      gen_step    <= 9'd2;
      gen_twiddle <= '0;
      win_take    <= 1'b0;
      fft_first   <= 1'b0;
      fft_final   <= 1'b0;
    end else if (spec_start) begin
      if (spec_mode == 2'd3) begin
        frame_total <= 5'd4;
      end else if (spec_mode != 2'd0) begin
        frame_total <= 5'd1;
      end else begin
        frame_total <= 5'd1 << avg_used;
      end
      input_busy  <= 1'b1;
      input_frame <= '0;
      gen_state   <= GEN_IDLE;
      win_take    <= 1'b1;
    end else begin
      win_take <= 1'b0;

      if (input_end) begin
        input_busy  <= 1'b0;
        gen_frame   <= input_frame;
        gen_state   <= GEN_WAIT;
        gen_stage   <= 4'd2;
        gen_span    <= 10'd256;
        gen_step    <= 9'd2;
      end

      case (gen_state)
        GEN_WAIT: begin
          if (!pipe_busy) begin
            gen_state   <= GEN_RUN;
            gen_count   <= '0;
            gen_twiddle <= '0;
            if (gen_stage == 4'd10) begin
              fft_first <= gen_frame == 4'd0;
              fft_final <= gen_final;
              if (!gen_final) begin
                win_take    <= 1'b1;
                input_busy  <= 1'b1;
                input_frame <= gen_frame + 4'd1;
              end
            end
          end
        end
        GEN_RUN: begin
          gen_count <= gen_count + 9'd1;
          if (((gen_count + 9'd1) & gen_mask) == 9'd0) begin
            gen_twiddle <= '0;
          end else begin
            gen_twiddle <= gen_twiddle + gen_step;
          end
          if (gen_count == 9'd511) begin
            if (gen_stage == 4'd10) begin
              gen_state <= GEN_IDLE;
            end else begin
              gen_state <= GEN_WAIT;
              gen_stage <= gen_stage + 4'd1;
              gen_span  <= gen_span >> 1;
              gen_step  <= gen_step << 1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // GENERATOR ISSUE
  // The lower operand address is the count with a zero inserted at the span bit
  logic       gen_issue;
  logic [9:0] gen_p;
  logic [9:0] gen_q;
  logic [8:0] gen_t;
  logic       gen_out;
  logic       gen_last;
  logic [9:0] lower_address;

  assign lower_address = {1'b0, gen_count} + {1'b0, gen_count & ~gen_mask};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_issue <= 1'b0;
    end else begin
      gen_issue <= (gen_state == GEN_RUN) & ~spec_start;
    end
  end

  always_ff @(posedge clk) begin
    gen_p    <= lower_address;
    gen_q    <= lower_address | gen_span;
    gen_t    <= gen_twiddle;
    gen_out  <= gen_stage == 4'd10;
    gen_last <= (gen_stage == 4'd10) & (gen_count == 9'd511);
  end

  // BUTTERFLY SLOT
  logic       stream_issue;
  logic       fill_write;
  logic       slot_valid;
  logic [9:0] slot_p;
  logic [9:0] slot_q;
  logic [8:0] slot_t;
  logic       slot_out;
  logic       slot_last;
  logic       slot_bank;

  assign stream_issue = input_busy & win_valid & win_index[9];
  assign fill_write   = input_busy & win_valid & ~win_index[9];
  assign slot_valid   = gen_issue | stream_issue;
  assign slot_p       = stream_issue ? {1'b0, win_index[8:0]} : gen_p;
  assign slot_q       = stream_issue ? win_index : gen_q;
  assign slot_t       = stream_issue ? win_index[8:0] : gen_t;
  assign slot_out     = gen_issue & gen_out;
  assign slot_last    = gen_issue & gen_last;
  assign slot_bank    = ^slot_p;

  // MEMORY READ
  // Bank is the parity of the address, so the two operands of a butterfly never share a bank
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_address;
  logic [1:0][31:0] read_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b]  = slot_valid & ((slot_bank == 1'(b)) | ~stream_issue);
      read_address[b] = (slot_bank == 1'(b)) ? slot_p[9:1] : slot_q[9:1];
    end
  end

  // TAG PIPELINE
  logic [9:1]      pipe_valid;
  logic [9:1]      pipe_stream;
  logic [9:1]      pipe_out;
  logic [9:1]      pipe_last;
  logic [9:1]      pipe_bank;
  logic [9:1][8:0] pipe_p;
  logic [9:1][8:0] pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (spec_start) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[8:1], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_stream <= {pipe_stream[8:1], stream_issue};
    pipe_out    <= {pipe_out[8:1], slot_out};
    pipe_last   <= {pipe_last[8:1], slot_last};
    pipe_bank   <= {pipe_bank[8:1], slot_bank};
    pipe_p      <= {pipe_p[8:1], slot_p[9:1]};
    pipe_q      <= {pipe_q[8:1], slot_q[9:1]};
  end

  // A stage may start reading once no write is left in flight from the one before
  assign pipe_busy = (slot_valid & ~slot_out) | (|(pipe_valid[7:1] & ~pipe_out[7:1]));

  // STREAM OPERAND DELAY
  logic [31:0] stream_1;
  logic [31:0] stream_2;
  logic [31:0] stream_3;

  always_ff @(posedge clk) begin
    stream_1 <= {win_q, win_i};
    stream_2 <= stream_1;
    stream_3 <= stream_2;
  end

  // OPERANDS
  logic [31:0] operand_a_4;
  logic [31:0] operand_b_4;

  always_ff @(posedge clk) begin
    operand_a_4 <= pipe_bank[3] ? read_data[1] : read_data[0];
    operand_b_4 <= pipe_stream[3] ? stream_3 : (pipe_bank[3] ? read_data[0] : read_data[1]);
  end

  // SUM AND DIFFERENCE
  // Each difference and twiddle is held twice, one copy for each of the two products that use it, so
  // that a Booth array fans out from its own flop. The second copies have a reset only so that
  // synthesis keeps them apart from the first.
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [31:0]        sum_5;
  logic signed [16:0] diff_re_cos_5;
  logic signed [16:0] diff_re_sin_5;
  logic signed [16:0] diff_im_cos_5;
  logic signed [16:0] diff_im_sin_5;

  assign sum_re        = signed'(operand_a_4[15:0]) + signed'(operand_b_4[15:0]) + 17'sd1;
  assign sum_im        = signed'(operand_a_4[31:16]) + signed'(operand_b_4[31:16]) + 17'sd1;
  assign difference_re = signed'(operand_a_4[15:0]) - signed'(operand_b_4[15:0]);
  assign difference_im = signed'(operand_a_4[31:16]) - signed'(operand_b_4[31:16]);

  always_ff @(posedge clk) begin
    sum_5         <= {sum_im[16:1], sum_re[16:1]};
    diff_re_cos_5 <= difference_re;
    diff_im_sin_5 <= difference_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_re_sin_5 <= '0;
      diff_im_cos_5 <= '0;
    end else begin
      diff_re_sin_5 <= difference_re;
      diff_im_cos_5 <= difference_im;
    end
  end

  // TWIDDLE
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic signed [15:0] cos_re_5;
  logic signed [15:0] cos_im_5;
  logic signed [15:0] sin_re_5;
  logic signed [15:0] sin_im_5;

  tps_fft_twiddle u_twiddle (
    .clk         (clk),
    .index       (slot_t),
    .twiddle_cos (twiddle_cos),
    .twiddle_sin (twiddle_sin)
  );

  always_ff @(posedge clk) begin
    cos_re_5 <= twiddle_cos;
    sin_im_5 <= twiddle_sin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_im_5 <= '0;
      sin_re_5 <= '0;
    end else begin
      cos_im_5 <= twiddle_cos;
      sin_re_5 <= twiddle_sin;
    end
  end

  // PARTIAL PRODUCTS
  // Difference and twiddle are split, d = 512 du + dl and W = 256 Wu + Wl with the upper parts signed,
  // so each of the sixteen arrays is at most 9 x 9 and its carry chain fits in the cycle
  function automatic logic signed [7:0] upper_difference(input logic signed [16:0] value);
    upper_difference = value[16:9];
  endfunction

  function automatic logic signed [9:0] lower_difference(input logic signed [16:0] value);
    lower_difference = {1'b0, value[8:0]};
  endfunction

  function automatic logic signed [7:0] upper_twiddle(input logic signed [15:0] value);
    upper_twiddle = value[15:8];
  endfunction

  function automatic logic signed [8:0] lower_twiddle(input logic signed [15:0] value);
    lower_twiddle = {1'b0, value[7:0]};
  endfunction

  logic [3:0][3:0][17:0] partial_6;     // by product (re cos, im sin, im cos, re sin) and part
  logic [31:0]           sum_6;

  always_ff @(posedge clk) begin
    partial_6[0][0] <= upper_difference(diff_re_cos_5) * upper_twiddle(cos_re_5);
    partial_6[0][1] <= upper_difference(diff_re_cos_5) * lower_twiddle(cos_re_5);
    partial_6[0][2] <= lower_difference(diff_re_cos_5) * upper_twiddle(cos_re_5);
    partial_6[0][3] <= lower_difference(diff_re_cos_5) * lower_twiddle(cos_re_5);
    partial_6[1][0] <= upper_difference(diff_im_sin_5) * upper_twiddle(sin_im_5);
    partial_6[1][1] <= upper_difference(diff_im_sin_5) * lower_twiddle(sin_im_5);
    partial_6[1][2] <= lower_difference(diff_im_sin_5) * upper_twiddle(sin_im_5);
    partial_6[1][3] <= lower_difference(diff_im_sin_5) * lower_twiddle(sin_im_5);
    partial_6[2][0] <= upper_difference(diff_im_cos_5) * upper_twiddle(cos_im_5);
    partial_6[2][1] <= upper_difference(diff_im_cos_5) * lower_twiddle(cos_im_5);
    partial_6[2][2] <= lower_difference(diff_im_cos_5) * upper_twiddle(cos_im_5);
    partial_6[2][3] <= lower_difference(diff_im_cos_5) * lower_twiddle(cos_im_5);
    partial_6[3][0] <= upper_difference(diff_re_sin_5) * upper_twiddle(sin_re_5);
    partial_6[3][1] <= upper_difference(diff_re_sin_5) * lower_twiddle(sin_re_5);
    partial_6[3][2] <= lower_difference(diff_re_sin_5) * upper_twiddle(sin_re_5);
    partial_6[3][3] <= lower_difference(diff_re_sin_5) * lower_twiddle(sin_re_5);
    sum_6           <= sum_5;
  end

  // PRODUCTS
  // d W = 2^17 du Wu + 2^9 du Wl + 2^8 dl Wu + dl Wl
  function automatic logic signed [32:0] product(input logic [3:0][17:0] part);
    product = (33'(signed'(part[0])) <<< 17) + (33'(signed'(part[1])) <<< 9)
            + (33'(signed'(part[2])) <<< 8) + 33'(signed'(part[3]));
  endfunction

  logic signed [32:0] re_cos_7;
  logic signed [32:0] im_sin_7;
  logic signed [32:0] im_cos_7;
  logic signed [32:0] re_sin_7;
  logic [31:0]        sum_7;

  always_ff @(posedge clk) begin
    re_cos_7 <= product(partial_6[0]);
    im_sin_7 <= product(partial_6[1]);
    im_cos_7 <= product(partial_6[2]);
    re_sin_7 <= product(partial_6[3]);
    sum_7    <= sum_6;
  end

  // ROTATION
  logic signed [33:0] rotated_re_8;
  logic signed [33:0] rotated_im_8;
  logic [31:0]        sum_8;

  always_ff @(posedge clk) begin
    rotated_re_8 <= 34'(re_cos_7) + 34'(im_sin_7) + 34'sd32768;
    rotated_im_8 <= 34'(im_cos_7) - 34'(re_sin_7) + 34'sd32768;
    sum_8        <= sum_7;
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic [31:0] sum_9;
  logic [31:0] diff_9;

  always_ff @(posedge clk) begin
    sum_9  <= sum_8;
    diff_9 <= {saturate(rotated_im_8[33:16]), saturate(rotated_re_8[33:16])};
  end

  // MEMORY WRITE
  // Stage 1 to 9 results go back in place. The first half of a frame is written as it arrives.
  logic             butterfly_write;
  logic [1:0]       write_enable;
  logic [1:0][8:0]  write_address;
  logic [1:0][31:0] write_data;

  assign butterfly_write = pipe_valid[9] & ~pipe_out[9];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (butterfly_write) begin
        write_enable[b]  = 1'b1;
        write_address[b] = (pipe_bank[9] == 1'(b)) ? pipe_p[9] : pipe_q[9];
        write_data[b]    = (pipe_bank[9] == 1'(b)) ? sum_9 : diff_9;
      end else begin
        write_enable[b]  = fill_write & ((^win_index) == 1'(b));
        write_address[b] = win_index[9:1];
        write_data[b]    = {win_q, win_i};
      end
    end
  end

  // MEMORIES
  tps_sram_2p512x32 u_fft_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_enable[0]),
    .rd_addr (read_address[0]),
    .rd_data (read_data[0]),
    .wr_en   (write_enable[0]),
    .wr_addr (write_address[0]),
    .wr_data (write_data[0])
  );

  tps_sram_2p512x32 u_fft_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_enable[1]),
    .rd_addr (read_address[1]),
    .rd_data (read_data[1]),
    .wr_en   (write_enable[1]),
    .wr_addr (write_address[1]),
    .wr_data (write_data[1])
  );

  // OUTPUT TO POWER
  // Stage 10 pairs address 2c and 2c+1, which hold bins bitrev(c) and bitrev(c) + 512
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      fft_bin[i] = pipe_p[9][8 - i];
    end
  end

  assign fft_valid = pipe_valid[9] & pipe_out[9];
  assign fft_last  = pipe_valid[9] & pipe_last[9];
  assign fft_re0   = sum_9[15:0];
  assign fft_im0   = sum_9[31:16];
  assign fft_re1   = diff_9[15:0];
  assign fft_im1   = diff_9[31:16];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stream_issue && gen_issue))
        else $error("stage 1 stream collides with the address generator");
      assert (!(butterfly_write && fill_write))
        else $error("butterfly write collides with the frame fill");
      assert (!(read_enable[0] && write_enable[0] && read_address[0] == write_address[0]))
        else $error("read and write of one address in bank 0");
      assert (!(read_enable[1] && write_enable[1] && read_address[1] == write_address[1]))
        else $error("read and write of one address in bank 1");
    end
  end

endmodule

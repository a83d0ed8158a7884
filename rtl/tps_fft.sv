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
      frame_total <= (spec_mode != 2'd0) ? 5'd1 : 5'd1 << avg_used;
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
  logic [7:1]      pipe_valid;
  logic [7:1]      pipe_stream;
  logic [7:1]      pipe_out;
  logic [7:1]      pipe_last;
  logic [7:1]      pipe_bank;
  logic [7:1][8:0] pipe_p;
  logic [7:1][8:0] pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (spec_start) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[6:1], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_stream <= {pipe_stream[6:1], stream_issue};
    pipe_out    <= {pipe_out[6:1], slot_out};
    pipe_last   <= {pipe_last[6:1], slot_last};
    pipe_bank   <= {pipe_bank[6:1], slot_bank};
    pipe_p      <= {pipe_p[6:1], slot_p[9:1]};
    pipe_q      <= {pipe_q[6:1], slot_q[9:1]};
  end

  // A stage may start reading once no write is left in flight from the one before
  assign pipe_busy = (slot_valid & ~slot_out) | (|(pipe_valid[5:1] & ~pipe_out[5:1]));

  // STREAM OPERAND DELAY
  logic [31:0] stream_1;
  logic [31:0] stream_2;
  logic [31:0] stream_3;

  always_ff @(posedge clk) begin
    stream_1 <= {win_q, win_i};
    stream_2 <= stream_1;
    stream_3 <= stream_2;
  end

  // SUM AND DIFFERENCE
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic [31:0]        sum_4;
  logic signed [16:0] diff_re_4;
  logic signed [16:0] diff_im_4;

  assign operand_a = pipe_bank[3] ? read_data[1] : read_data[0];
  assign operand_b = pipe_stream[3] ? stream_3 : (pipe_bank[3] ? read_data[0] : read_data[1]);
  assign sum_re    = signed'(operand_a[15:0]) + signed'(operand_b[15:0]) + 17'sd1;
  assign sum_im    = signed'(operand_a[31:16]) + signed'(operand_b[31:16]) + 17'sd1;

  always_ff @(posedge clk) begin
    sum_4     <= {sum_im[16:1], sum_re[16:1]};
    diff_re_4 <= signed'(operand_a[15:0]) - signed'(operand_b[15:0]);
    diff_im_4 <= signed'(operand_a[31:16]) - signed'(operand_b[31:16]);
  end

  // TWIDDLE
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  tps_fft_twiddle u_twiddle (
    .clk         (clk),
    .index       (slot_t),
    .twiddle_cos (twiddle_cos),
    .twiddle_sin (twiddle_sin)
  );

  // PRODUCTS
  logic signed [32:0] re_cos_5;
  logic signed [32:0] im_sin_5;
  logic signed [32:0] im_cos_5;
  logic signed [32:0] re_sin_5;
  logic [31:0]        sum_5;

  always_ff @(posedge clk) begin
    re_cos_5 <= diff_re_4 * twiddle_cos;
    im_sin_5 <= diff_im_4 * twiddle_sin;
    im_cos_5 <= diff_im_4 * twiddle_cos;
    re_sin_5 <= diff_re_4 * twiddle_sin;
    sum_5    <= sum_4;
  end

  // ROTATION
  logic signed [33:0] rotated_re_6;
  logic signed [33:0] rotated_im_6;
  logic [31:0]        sum_6;

  always_ff @(posedge clk) begin
    rotated_re_6 <= 34'(re_cos_5) + 34'(im_sin_5) + 34'sd32768;
    rotated_im_6 <= 34'(im_cos_5) - 34'(re_sin_5) + 34'sd32768;
    sum_6        <= sum_5;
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

  logic [31:0] sum_7;
  logic [31:0] diff_7;

  always_ff @(posedge clk) begin
    sum_7  <= sum_6;
    diff_7 <= {saturate(rotated_im_6[33:16]), saturate(rotated_re_6[33:16])};
  end

  // MEMORY WRITE
  // Stage 1 to 9 results go back in place. The first half of a frame is written as it arrives.
  logic             butterfly_write;
  logic [1:0]       write_enable;
  logic [1:0][8:0]  write_address;
  logic [1:0][31:0] write_data;

  assign butterfly_write = pipe_valid[7] & ~pipe_out[7];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (butterfly_write) begin
        write_enable[b]  = 1'b1;
        write_address[b] = (pipe_bank[7] == 1'(b)) ? pipe_p[7] : pipe_q[7];
        write_data[b]    = (pipe_bank[7] == 1'(b)) ? sum_7 : diff_7;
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
      fft_bin[i] = pipe_p[7][8 - i];
    end
  end

  assign fft_valid = pipe_valid[7] & pipe_out[7];
  assign fft_last  = pipe_valid[7] & pipe_last[7];
  assign fft_re0   = sum_7[15:0];
  assign fft_im0   = sum_7[31:16];
  assign fft_re1   = diff_7[15:0];
  assign fft_im1   = diff_7[31:16];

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

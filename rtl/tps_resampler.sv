// Fractional resampler with a cubic Catmull-Rom interpolator in Horner form.
module tps_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [23:0]        step,       // input samples per output, 2.22 unsigned, 1 to 4
  input  logic               in_valid,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  typedef logic signed [18:0] coef_t;
  typedef logic signed [26:0] product_t;

  // POSITION
  // Remainder counts input samples to the next output, and 4.0 at start puts the first output on sample 1
  localparam logic [24:0] ONE   = 25'd1 << 22;
  localparam logic [24:0] START = 25'd4 << 22;

  logic signed [13:0] window [2][4];
  logic [24:0]        remainder;
  logic [24:0]        next_remainder;
  logic [6:0]         mu;
  logic               valid0;

  assign next_remainder = remainder - ONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= START;
      valid0    <= 1'b0;
    end else if (clear) begin
      remainder <= START;
      valid0    <= 1'b0;
    end else begin
      valid0 <= in_valid && next_remainder < ONE;
      if (in_valid) begin
        remainder <= (next_remainder < ONE) ? next_remainder + {1'b0, step} : next_remainder;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mu <= next_remainder[21:15];
      window[0][0] <= window[0][1];
      window[0][1] <= window[0][2];
      window[0][2] <= window[0][3];
      window[0][3] <= in_i;
      window[1][0] <= window[1][1];
      window[1][1] <= window[1][2];
      window[1][2] <= window[1][3];
      window[1][3] <= in_q;
    end
  end

  // COEFFICIENTS
  // Twice the Catmull-Rom polynomial, so every coefficient is an integer sum. The
  // factors 3 and 5 are written as shifts to keep them out of the Booth multiplier.
  coef_t      c0 [2];
  coef_t      c1 [2];
  coef_t      c2 [2];
  coef_t      c3 [2];
  logic [6:0] mu_pipe [5];
  logic [6:0] valid_pipe;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      c0[lane] <= coef_t'(window[lane][1]) <<< 1;
      c1[lane] <= coef_t'(window[lane][2]) - coef_t'(window[lane][0]);
      c2[lane] <= (coef_t'(window[lane][0]) <<< 1) - (coef_t'(window[lane][1]) <<< 2) - coef_t'(window[lane][1])
                + (coef_t'(window[lane][2]) <<< 2) - coef_t'(window[lane][3]);
      c3[lane] <= (coef_t'(window[lane][1]) <<< 1) + coef_t'(window[lane][1])
                - (coef_t'(window[lane][2]) <<< 1) - coef_t'(window[lane][2])
                + coef_t'(window[lane][3]) - coef_t'(window[lane][0]);
    end
    mu_pipe[0] <= mu;
    for (int stage = 1; stage < 5; stage++) begin
      mu_pipe[stage] <= mu_pipe[stage - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], valid0};
    end
  end

  // HORNER STEPS
  // A step is coefficient + floor(value * mu / 128) over two cycles. The first cycle
  // reduces the coefficient and the seven gated shifts of value to a sum and a carry
  // word, and the second adds the two. Bits 25..7 of that sum are the step result.
  typedef logic [25:0] word_t;

  function automatic word_t [1:0] carry_save(word_t first, word_t second, word_t third);
    word_t [1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  function automatic word_t [1:0] horner_terms(coef_t coefficient, coef_t value, logic [6:0] fraction);
    word_t       terms [8];
    word_t [1:0] level1 [2];
    word_t [1:0] level2 [2];
    word_t [1:0] level3;
    for (int k = 0; k < 7; k++) begin
      terms[k] = fraction[k] ? word_t'(value) << k : word_t'(0);
    end
    terms[7] = word_t'(coefficient) << 7;
    level1[0] = carry_save(terms[0], terms[1], terms[2]);
    level1[1] = carry_save(terms[3], terms[4], terms[5]);
    level2[0] = carry_save(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = carry_save(level1[1][1], terms[6], terms[7]);
    level3    = carry_save(level2[0][0], level2[0][1], level2[1][0]);
    return carry_save(level3[0], level3[1], level2[1][1]);
  endfunction

  function automatic coef_t horner_sum(word_t [1:0] words);
    word_t total;
    total = words[0] + words[1];
    return coef_t'(total[25:7]);
  endfunction

  word_t [1:0] words3 [2];
  word_t [1:0] words2 [2];
  word_t [1:0] words1 [2];
  coef_t       sum2 [2];
  coef_t       sum1 [2];
  coef_t       sum0 [2];
  coef_t       c1_d [2][2];
  coef_t       c0_d [2][4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      words3[lane]  <= horner_terms(c2[lane], c3[lane], mu_pipe[0]);
      c1_d[lane][0] <= c1[lane];
      c0_d[lane][0] <= c0[lane];

      sum2[lane]    <= horner_sum(words3[lane]);
      c1_d[lane][1] <= c1_d[lane][0];
      c0_d[lane][1] <= c0_d[lane][0];

      words2[lane]  <= horner_terms(c1_d[lane][1], sum2[lane], mu_pipe[2]);
      c0_d[lane][2] <= c0_d[lane][1];

      sum1[lane]    <= horner_sum(words2[lane]);
      c0_d[lane][3] <= c0_d[lane][2];

      words1[lane]  <= horner_terms(c0_d[lane][3], sum1[lane], mu_pipe[4]);

      sum0[lane]    <= horner_sum(words1[lane]);
    end
  end

  // OUTPUT
  logic signed [18:0] halved [2];
  logic signed [13:0] limited [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      halved[lane] = (sum0[lane] + 19'sd1) >>> 1;
      if (halved[lane] > 19'sd8191) begin
        limited[lane] = 14'sd8191;
      end else if (halved[lane] < -19'sd8192) begin
        limited[lane] = -14'sd8192;
      end else begin
        limited[lane] = 14'(halved[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[6] & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= limited[0];
    out_q <= limited[1];
  end

endmodule

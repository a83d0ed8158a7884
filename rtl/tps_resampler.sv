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
  // Twice the Catmull-Rom polynomial, so every coefficient is an integer sum
  coef_t      c0 [2];
  coef_t      c1 [2];
  coef_t      c2 [2];
  coef_t      c3 [2];
  logic [6:0] mu_pipe [3];
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      c0[lane] <= coef_t'(window[lane][1]) <<< 1;
      c1[lane] <= coef_t'(window[lane][2]) - coef_t'(window[lane][0]);
      c2[lane] <= (coef_t'(window[lane][0]) <<< 1) - 5 * coef_t'(window[lane][1])
                + (coef_t'(window[lane][2]) <<< 2) - coef_t'(window[lane][3]);
      c3[lane] <= 3 * (coef_t'(window[lane][1]) - coef_t'(window[lane][2]))
                + coef_t'(window[lane][3]) - coef_t'(window[lane][0]);
    end
    mu_pipe[0] <= mu;
    mu_pipe[1] <= mu_pipe[0];
    mu_pipe[2] <= mu_pipe[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid0};
    end
  end

  // HORNER STEPS
  // Each step multiplies by mu and adds the next coefficient in one cycle
  product_t product3 [2];
  product_t product2 [2];
  product_t product1 [2];
  coef_t    sum2 [2];
  coef_t    sum1 [2];
  coef_t    sum0 [2];
  coef_t    c0_d [2][2];
  coef_t    c1_d [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      product3[lane] = c3[lane] * $signed({1'b0, mu_pipe[0]});
      product2[lane] = sum2[lane] * $signed({1'b0, mu_pipe[1]});
      product1[lane] = sum1[lane] * $signed({1'b0, mu_pipe[2]});
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sum2[lane]    <= c2[lane] + coef_t'(product3[lane] >>> 7);
      c1_d[lane]    <= c1[lane];
      c0_d[lane][0] <= c0[lane];

      sum1[lane]    <= c1_d[lane] + coef_t'(product2[lane] >>> 7);
      c0_d[lane][1] <= c0_d[lane][0];

      sum0[lane]    <= c0_d[lane][1] + coef_t'(product1[lane] >>> 7);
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
      out_valid <= valid_pipe[3] & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= limited[0];
    out_q <= limited[1];
  end

endmodule

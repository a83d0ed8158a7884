// NCO mixer on the decimated stream, one complex product over two cycles.
module tps_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               enable,     // NCO step nonzero and decimation at least 2
  input  logic [23:0]        phase_step, // per mixer input sample
  input  logic               in_valid,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // Inputs come at most every second cycle, so cosine products are formed in the
  // first cycle and sine products in the second

  // PHASE
  logic [23:0]        phase;
  logic               second;
  logic               first_valid;
  logic               second_valid;
  logic signed [13:0] held_i;
  logic signed [13:0] held_q;
  logic [9:0]         held_phase;
  logic signed [10:0] table_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 24'd0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if (clear) begin
      phase        <= 24'd0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= in_valid & enable;
      second_valid <= first_valid;
      if (in_valid) begin
        phase <= phase + phase_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_i     <= in_i;
      held_q     <= in_q;
      held_phase <= phase[23:14];
    end
  end

  assign second = second_valid;

  tps_sine_table u_table (
    .phase (second ? held_phase : held_phase + 10'd256),
    .sine  (table_value)
  );

  // PRODUCTS
  // The mixer turns by -phase, so a positive NCO step removes a positive offset
  logic signed [10:0] factor;
  logic signed [13:0] left;
  logic signed [13:0] right;
  logic signed [19:0] low_left;     // factor bits 5..0
  logic signed [19:0] low_right;
  logic signed [18:0] high_left;    // factor bits 10..6
  logic signed [18:0] high_right;
  logic               product_valid;
  logic signed [24:0] product_left;
  logic signed [24:0] product_right;
  logic signed [24:0] cosine_left;
  logic signed [24:0] cosine_right;
  logic               cosine_valid;
  logic               sum_valid;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  always_ff @(posedge clk) begin
    factor <= table_value;
    left   <= second ? held_q : held_i;
    right  <= second ? held_i : held_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      cosine_valid  <= 1'b0;
      sum_valid     <= 1'b0;
    end else if (clear) begin
      product_valid <= 1'b0;
      cosine_valid  <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= second_valid;
      cosine_valid  <= product_valid;
      sum_valid     <= cosine_valid;
    end
  end

  // Each product takes two cycles, two partial products of gated shifts and then
  // their sum, because the Booth multiplier's own ripple adder does not fit a cycle
  function automatic logic signed [19:0] low_product(logic signed [13:0] value, logic [5:0] bits);
    logic signed [19:0] total;
    total = '0;
    for (int k = 0; k < 6; k++) begin
      total = total + (bits[k] ? 20'(value) <<< k : 20'sd0);
    end
    return total;
  endfunction

  function automatic logic signed [18:0] high_product(logic signed [13:0] value, logic signed [4:0] bits);
    logic signed [18:0] total;
    total = bits[4] ? -(19'(value) <<< 4) : 19'sd0;
    for (int k = 0; k < 4; k++) begin
      total = total + (bits[k] ? 19'(value) <<< k : 19'sd0);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    low_left      <= low_product(left, factor[5:0]);
    low_right     <= low_product(right, factor[5:0]);
    high_left     <= high_product(left, factor[10:6]);
    high_right    <= high_product(right, factor[10:6]);
    product_left  <= 25'(low_left) + (25'(high_left) <<< 6);
    product_right <= 25'(low_right) + (25'(high_right) <<< 6);
    if (cosine_valid) begin
      cosine_left  <= product_left;
      cosine_right <= product_right;
    end
  end

  assign sum_i = 26'(cosine_left) + 26'(product_left) + 26'sd512;
  assign sum_q = 26'(cosine_right) - 26'(product_right) + 26'sd512;

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= enable ? sum_valid & ~clear : in_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      out_i <= 14'(sum_i >>> 10);
      out_q <= 14'(sum_q >>> 10);
    end else begin
      out_i <= in_i;
      out_q <= in_q;
    end
  end

endmodule

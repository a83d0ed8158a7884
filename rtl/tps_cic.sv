// Third-order CIC decimator by 2^n with the output scaled back to the input level.
module tps_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [2:0]         decim,      // n, 0 to 5
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // Growth is 3n bits, so 27 bits hold 12-bit samples at n = 5
  localparam int WIDTH = 27;

  typedef logic signed [WIDTH-1:0] acc_t;

  // INTEGRATORS
  acc_t       integ1 [2];
  acc_t       integ2 [2];
  acc_t       integ3 [2];
  logic [4:0] phase_count;
  logic [4:0] phase_last;
  logic       take;

  assign phase_last = 5'((6'd1 << decim) - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= 5'd0;
      take        <= 1'b0;
    end else if (clear) begin
      phase_count <= 5'd0;
      take        <= 1'b0;
    end else begin
      take <= in_valid && phase_count == phase_last;
      if (in_valid) begin
        phase_count <= (phase_count == phase_last) ? 5'd0 : phase_count + 5'd1;
      end
    end
  end

  // Integrators wrap freely, which the combs undo exactly
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int lane = 0; lane < 2; lane++) begin
        integ1[lane] <= '0;
        integ2[lane] <= '0;
        integ3[lane] <= '0;
      end
    end else if (in_valid) begin
      integ1[0] <= integ1[0] + acc_t'(in_i);
      integ1[1] <= integ1[1] + acc_t'(in_q);
      for (int lane = 0; lane < 2; lane++) begin
        integ2[lane] <= integ2[lane] + integ1[lane];
        integ3[lane] <= integ3[lane] + integ2[lane];
      end
    end
  end

  // SCALE SETTINGS
  // The shift is registered from decim, which is steady for a job
  logic       unscaled;
  logic [3:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unscaled <= 1'b1;
      shift    <= 4'd0;
    end else begin
      unscaled <= decim == 3'd0;
      shift    <= (decim == 3'd0) ? 4'd0 : 4'(3 * decim - 2);
    end
  end

  // COMBS
  acc_t diff1 [2];
  acc_t diff2 [2];
  acc_t diff3 [2];
  acc_t delay1 [2];
  acc_t delay2 [2];
  acc_t delay3 [2];
  logic valid1;
  logic valid2;
  logic valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (clear) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= take;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int lane = 0; lane < 2; lane++) begin
        delay1[lane] <= '0;
        delay2[lane] <= '0;
        delay3[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (take) begin
          diff1[lane]  <= integ3[lane] - delay1[lane];
          delay1[lane] <= integ3[lane];
        end
        if (valid1) begin
          diff2[lane]  <= diff1[lane] - delay2[lane];
          delay2[lane] <= diff1[lane];
        end
        if (valid2) begin
          diff3[lane]  <= diff2[lane] - delay3[lane];
          delay3[lane] <= diff2[lane];
        end
      end
    end
  end

  // SCALING
  // The gain of 2^3n is removed except for one guard bit; n = 0 shifts left instead.
  // Rounding shifts by 3n - 2 first and then adds one and halves, which equals
  // adding half an output step before the full shift but needs only a short adder.
  acc_t        truncated [2];
  logic [14:0] rounded [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      truncated[lane] = diff3[lane] >>> shift;
      if (unscaled) begin
        rounded[lane] = {diff3[lane][13:0], 1'b0};
      end else begin
        rounded[lane] = (truncated[lane][14:0] + 15'd1) >> 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid3 & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= 14'(rounded[0]);
    out_q <= 14'(rounded[1]);
  end

endmodule

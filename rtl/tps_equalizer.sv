// T/2 complex equalizer with the delayed tap update of CMA and decision-directed LMS.
module tps_equalizer #(
  parameter int TAPS = tps_pkg::EQ_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,           // load the initial taps
  input  logic               pass_start,
  input  logic               measure,
  input  logic [15:0]        radius,
  input  logic [18:0]        level_sum,       // final from the 64th acquire sample on
  input  logic [3:0]         cma_step,
  input  logic [3:0]         lms_step,
  input  logic               z_valid,
  input  logic               z_odd,
  input  logic signed [11:0] z_re,
  input  logic signed [11:0] z_im,
  input  logic               e_valid,         // error of symbol j, held for one more cycle
  input  logic               e_cma,
  input  logic signed [11:0] e_re,
  input  logic signed [11:0] e_im,
  output logic               y_valid,
  output logic signed [11:0] y_re,
  output logic signed [11:0] y_im
);

  localparam int CENTRE = 1 + 2 * ((TAPS - 1) / 4);
  // The error of symbol j arrives 16 samples after the sample 2j+1 that closed its regressor.
  localparam int ERROR_LAG = 16;
  localparam int HISTORY = ERROR_LAG + TAPS - 1;
  // Acquire symbols 0 to 47 run on the radius taps, and their errors are dropped. The taps from the level are
  // loaded in the filter slot of symbol 47, so symbol 48 is the first to use them.
  localparam logic [5:0] LEVEL_START = 6'd33;
  localparam logic [5:0] LEVEL_LOAD = 6'd47;
  localparam logic [5:0] LEVEL_SYMBOL = 6'd48;

  // REGRESSOR HISTORY
  // The filter multiplies the top 10 bits of each sample, the update the top 8.
  logic signed [9:0] history_re [HISTORY + 1];
  logic signed [9:0] history_im [HISTORY + 1];

  assign history_re[0] = 10'(z_re >>> 2);
  assign history_im[0] = 10'(z_im >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= HISTORY; i++) begin
        history_re[i] <= '0;
        history_im[i] <= '0;
      end
    end else if (pass_start) begin
      for (int i = 1; i <= HISTORY; i++) begin
        history_re[i] <= '0;
        history_im[i] <= '0;
      end
    end else begin
      for (int i = 1; i <= HISTORY; i++) begin
        history_re[i] <= history_re[i - 1];
        history_im[i] <= history_im[i - 1];
      end
    end
  end

  // FILTER SCHEDULE
  // Each symbol takes two cycles on two multipliers a tap: the real part first, then the imaginary part.
  logic       filter_slot;
  logic [4:1] filter_stage;

  assign filter_slot = z_valid && z_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_stage <= '0;
    end else begin
      filter_stage <= {filter_stage[3:1], filter_slot};
    end
  end

  // TAPS
  logic signed [19:0] tap_re [TAPS];
  logic signed [19:0] tap_im [TAPS];

  // FILTER MULTIPLIERS
  logic signed [9:0]  weight_re [TAPS];
  logic signed [9:0]  weight_im [TAPS];
  logic signed [9:0]  operand_a [TAPS];
  logic signed [9:0]  operand_b [TAPS];
  logic signed [19:0] filter_a [TAPS];
  logic signed [19:0] filter_b [TAPS];
  logic signed [20:0] filter_combine [TAPS];

  // The operands are swapped in their registers, so no multiplexer sits in front of the multipliers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (filter_slot) begin
        weight_re[i] <= tap_re[i][19:10];
        weight_im[i] <= tap_im[i][19:10];
        operand_a[i] <= history_re[i];
        operand_b[i] <= history_im[i];
      end else if (filter_stage[1]) begin
        operand_a[i] <= operand_b[i];
        operand_b[i] <= operand_a[i];
      end
      filter_a[i] <= weight_re[i] * operand_a[i];
      filter_b[i] <= weight_im[i] * operand_b[i];
      filter_combine[i] <= filter_stage[2] ? 21'(filter_a[i]) - 21'(filter_b[i])
                                           : 21'(filter_a[i]) + 21'(filter_b[i]);
    end
  end

  // OUTPUT SUM
  logic signed [23:0] sum;
  logic signed [11:0] sum_saturated;

  always_comb begin
    sum = 24'sd32;
    for (int i = 0; i < TAPS; i++) begin
      sum = sum + 24'(filter_combine[i]);
    end
    if ((sum >>> 6) > 24'sd2047) begin
      sum_saturated = 12'sh7FF;
    end else if ((sum >>> 6) < -24'sd2048) begin
      sum_saturated = -12'sh800;
    end else begin
      sum_saturated = 12'(sum >>> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (filter_stage[3]) begin
      y_re <= sum_saturated;
    end
    if (filter_stage[4]) begin
      y_im <= sum_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= filter_stage[4];
    end
  end

  // SYMBOL AND ERROR COUNTS
  logic [5:0] filter_count;
  logic [5:0] error_count;
  logic       error_used;

  assign error_used = e_valid && (measure || error_count == LEVEL_SYMBOL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_count <= '0;
      error_count <= '0;
    end else if (pass_start) begin
      filter_count <= '0;
      error_count <= '0;
    end else begin
      if (filter_slot && filter_count != 6'd63) begin
        filter_count <= filter_count + 6'd1;
      end
      if (e_valid && error_count != LEVEL_SYMBOL) begin
        error_count <= error_count + 6'd1;
      end
    end
  end

  // LEVEL TAPS
  // The centre tap is radius times a table entry near 0.87 * 19,911 / (level_sum / 1024), formed one factor bit a
  // cycle. Its two neighbours start at 3/16 of it.
  logic [4:0]  level_index;
  logic [10:0] level_factor;
  logic [3:0]  multiply_count;
  logic [10:0] radius_clamped;
  logic [21:0] level_product;
  logic [19:0] level_centre;
  logic [19:0] level_side;

  assign level_index = level_sum[18:10] < 9'd16 ? 5'd0 : level_sum[18:10] > 9'd47 ? 5'd31
                       : 5'(level_sum[18:10] - 9'd16);
  assign radius_clamped = radius > 16'd2047 ? 11'd2047 : radius[10:0];
  assign level_centre = level_product > 22'd524287 ? 20'd524287 : level_product[19:0];
  assign level_side = (level_centre >> 3) + (level_centre >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count <= '0;
      level_factor <= '0;
      level_product <= '0;
    end else if (filter_slot && filter_count == LEVEL_START && !measure) begin
      multiply_count <= 4'd11;
      level_factor <= level_table(level_index);
      level_product <= '0;
    end else if (multiply_count != 4'd0) begin
      multiply_count <= multiply_count - 4'd1;
      level_factor <= level_factor << 1;
      level_product <= (level_product << 1) + (level_factor[10] ? 22'(radius_clamped) : 22'd0);
    end
  end

  // UPDATE SCHEDULE
  // The error is held for two cycles: the gradient's real part is formed in the first, the imaginary in the second.
  logic [4:1] update_stage;
  logic [3:1] update_cma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= '0;
      update_cma <= '0;
    end else begin
      update_stage <= {update_stage[3:1], error_used};
      update_cma <= {update_cma[2:1], e_cma};
    end
  end

  // UPDATE MULTIPLIERS
  logic signed [7:0]  error_re;
  logic signed [7:0]  error_im;
  logic signed [7:0]  regressor_re [TAPS];
  logic signed [7:0]  regressor_im [TAPS];
  logic signed [7:0]  error_a;
  logic signed [7:0]  error_b;
  logic signed [15:0] update_a [TAPS];
  logic signed [15:0] update_b [TAPS];
  logic signed [16:0] gradient_re [TAPS];
  logic signed [16:0] gradient_im [TAPS];
  logic signed [21:0] step_re [TAPS];
  logic signed [21:0] step_im [TAPS];

  always_ff @(posedge clk) begin
    if (e_valid) begin
      error_re <= 8'(e_re >>> 4);
      error_im <= 8'(e_im >>> 4);
    end
    for (int i = 0; i < TAPS; i++) begin
      if (e_valid) begin
        regressor_re[i] <= 8'(history_re[ERROR_LAG + i] >>> 2);
        regressor_im[i] <= 8'(history_im[ERROR_LAG + i] >>> 2);
      end
      update_a[i] <= error_a * regressor_re[i];
      update_b[i] <= error_b * regressor_im[i];
      if (update_stage[2]) begin
        gradient_re[i] <= 17'(update_a[i]) + 17'(update_b[i]);
      end
    end
  end

  assign error_a = update_stage[1] ? error_re : error_im;
  assign error_b = update_stage[1] ? error_im : error_re;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      gradient_im[i] = 17'(update_a[i]) - 17'(update_b[i]);
    end
  end

  // TAP UPDATE
  // Both parts of a tap change in the same cycle, so a filter slot never sees half an update.
  logic [3:0]  update_shift;
  logic [20:0] initial_tap;

  assign update_shift = update_cma[3] ? cma_step : lms_step;
  assign initial_tap = ({10'd0, radius_clamped} << 9) + ({10'd0, radius_clamped} << 8);

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      step_re[i] <= (22'(gradient_re[i]) <<< 2) >>> update_shift;
      step_im[i] <= (22'(gradient_im[i]) <<< 2) >>> update_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        tap_re[i] <= '0;
        tap_im[i] <= '0;
      end
    end else if (clear) begin
      for (int i = 0; i < TAPS; i++) begin
        tap_re[i] <= '0;
        tap_im[i] <= '0;
      end
      tap_re[CENTRE] <= initial_tap > 21'd524287 ? 20'sd524287 : initial_tap[19:0];
    end else if (filter_slot && filter_count == LEVEL_LOAD && !measure) begin
      for (int i = 0; i < TAPS; i++) begin
        tap_re[i] <= '0;
        tap_im[i] <= '0;
      end
      tap_re[CENTRE] <= level_centre;
      tap_re[CENTRE - 1] <= level_side;
      tap_re[CENTRE + 1] <= level_side;
    end else if (update_stage[4]) begin
      for (int i = 0; i < TAPS; i++) begin
        tap_re[i] <= saturate_tap(22'(tap_re[i]) - step_re[i]);
        tap_im[i] <= saturate_tap(22'(tap_im[i]) - step_im[i]);
      end
    end
  end

  function automatic logic [10:0] level_table(input logic [4:0] index);
    case (index)
      5'd0: return 11'd1050;
      5'd1: return 11'd990;
      5'd2: return 11'd936;
      5'd3: return 11'd888;
      5'd4: return 11'd845;
      5'd5: return 11'd806;
      5'd6: return 11'd770;
      5'd7: return 11'd737;
      5'd8: return 11'd707;
      5'd9: return 11'd679;
      5'd10: return 11'd654;
      5'd11: return 11'd630;
      5'd12: return 11'd608;
      5'd13: return 11'd587;
      5'd14: return 11'd568;
      5'd15: return 11'd550;
      5'd16: return 11'd533;
      5'd17: return 11'd517;
      5'd18: return 11'd502;
      5'd19: return 11'd488;
      5'd20: return 11'd475;
      5'd21: return 11'd462;
      5'd22: return 11'd450;
      5'd23: return 11'd439;
      5'd24: return 11'd428;
      5'd25: return 11'd417;
      5'd26: return 11'd408;
      5'd27: return 11'd398;
      5'd28: return 11'd389;
      5'd29: return 11'd381;
      5'd30: return 11'd373;
      5'd31: return 11'd365;
    endcase
  endfunction

  function automatic logic signed [19:0] saturate_tap(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sd524287;
    end else if (value < -22'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

endmodule

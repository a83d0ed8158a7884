// Reference point, error vector and the energy and lock sums of the measure pass.
module tps_mer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [15:0]        radius,
  input  logic               angle_valid,
  input  logic [1:0]         angle_tag,        // [0] CMA symbol, [1] summed symbol
  input  logic [15:0]        angle,
  input  logic [13:0]        error_magnitude,
  input  logic signed [11:0] y_re,             // equalizer output of the same symbol, two cycles later
  input  logic signed [11:0] y_im,
  output logic               e_valid,
  output logic               e_cma,
  output logic signed [11:0] e_re,
  output logic signed [11:0] e_im,
  output logic [31:0]        err_sum,
  output logic [31:0]        sig_sum,
  output logic [23:0]        lock_sum
);

  // SINE TABLE
  logic [8:0]         angle9;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign angle9 = 9'((angle + 16'd64) >> 7);
  assign cosine = table_lookup(angle9 + 9'd128);
  assign sine = table_lookup(angle9);

  function automatic logic signed [11:0] table_lookup(input logic [8:0] phase);
    logic [7:0]  index;
    logic [10:0] magnitude;
    index = phase[7] ? 8'd128 - 8'(phase[6:0]) : 8'(phase[6:0]);
    magnitude = quarter(index);
    return phase[8] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // round(1024 * sin(2 pi i / 512))
  function automatic logic [10:0] quarter(input logic [7:0] index);
    case (index)
      8'd0: return 11'd0;
      8'd1: return 11'd13;
      8'd2: return 11'd25;
      8'd3: return 11'd38;
      8'd4: return 11'd50;
      8'd5: return 11'd63;
      8'd6: return 11'd75;
      8'd7: return 11'd88;
      8'd8: return 11'd100;
      8'd9: return 11'd113;
      8'd10: return 11'd125;
      8'd11: return 11'd138;
      8'd12: return 11'd150;
      8'd13: return 11'd163;
      8'd14: return 11'd175;
      8'd15: return 11'd187;
      8'd16: return 11'd200;
      8'd17: return 11'd212;
      8'd18: return 11'd224;
      8'd19: return 11'd237;
      8'd20: return 11'd249;
      8'd21: return 11'd261;
      8'd22: return 11'd273;
      8'd23: return 11'd285;
      8'd24: return 11'd297;
      8'd25: return 11'd309;
      8'd26: return 11'd321;
      8'd27: return 11'd333;
      8'd28: return 11'd345;
      8'd29: return 11'd357;
      8'd30: return 11'd369;
      8'd31: return 11'd380;
      8'd32: return 11'd392;
      8'd33: return 11'd403;
      8'd34: return 11'd415;
      8'd35: return 11'd426;
      8'd36: return 11'd438;
      8'd37: return 11'd449;
      8'd38: return 11'd460;
      8'd39: return 11'd472;
      8'd40: return 11'd483;
      8'd41: return 11'd494;
      8'd42: return 11'd505;
      8'd43: return 11'd516;
      8'd44: return 11'd526;
      8'd45: return 11'd537;
      8'd46: return 11'd548;
      8'd47: return 11'd558;
      8'd48: return 11'd569;
      8'd49: return 11'd579;
      8'd50: return 11'd590;
      8'd51: return 11'd600;
      8'd52: return 11'd610;
      8'd53: return 11'd620;
      8'd54: return 11'd630;
      8'd55: return 11'd640;
      8'd56: return 11'd650;
      8'd57: return 11'd659;
      8'd58: return 11'd669;
      8'd59: return 11'd678;
      8'd60: return 11'd688;
      8'd61: return 11'd697;
      8'd62: return 11'd706;
      8'd63: return 11'd715;
      8'd64: return 11'd724;
      8'd65: return 11'd733;
      8'd66: return 11'd742;
      8'd67: return 11'd750;
      8'd68: return 11'd759;
      8'd69: return 11'd767;
      8'd70: return 11'd775;
      8'd71: return 11'd784;
      8'd72: return 11'd792;
      8'd73: return 11'd799;
      8'd74: return 11'd807;
      8'd75: return 11'd815;
      8'd76: return 11'd822;
      8'd77: return 11'd830;
      8'd78: return 11'd837;
      8'd79: return 11'd844;
      8'd80: return 11'd851;
      8'd81: return 11'd858;
      8'd82: return 11'd865;
      8'd83: return 11'd872;
      8'd84: return 11'd878;
      8'd85: return 11'd885;
      8'd86: return 11'd891;
      8'd87: return 11'd897;
      8'd88: return 11'd903;
      8'd89: return 11'd909;
      8'd90: return 11'd915;
      8'd91: return 11'd920;
      8'd92: return 11'd926;
      8'd93: return 11'd931;
      8'd94: return 11'd936;
      8'd95: return 11'd941;
      8'd96: return 11'd946;
      8'd97: return 11'd951;
      8'd98: return 11'd955;
      8'd99: return 11'd960;
      8'd100: return 11'd964;
      8'd101: return 11'd968;
      8'd102: return 11'd972;
      8'd103: return 11'd976;
      8'd104: return 11'd980;
      8'd105: return 11'd983;
      8'd106: return 11'd987;
      8'd107: return 11'd990;
      8'd108: return 11'd993;
      8'd109: return 11'd996;
      8'd110: return 11'd999;
      8'd111: return 11'd1002;
      8'd112: return 11'd1004;
      8'd113: return 11'd1007;
      8'd114: return 11'd1009;
      8'd115: return 11'd1011;
      8'd116: return 11'd1013;
      8'd117: return 11'd1015;
      8'd118: return 11'd1016;
      8'd119: return 11'd1018;
      8'd120: return 11'd1019;
      8'd121: return 11'd1020;
      8'd122: return 11'd1021;
      8'd123: return 11'd1022;
      8'd124: return 11'd1023;
      8'd125: return 11'd1023;
      8'd126: return 11'd1024;
      8'd127: return 11'd1024;
      8'd128: return 11'd1024;
      default: return 11'd0;
    endcase
  endfunction

  // REFERENCE POINT
  // The output is 12 bits, so a larger radius is clamped.
  logic [10:0]        radius_clamped;
  logic               table_valid;
  logic [1:0]         table_tag;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic               scale_valid;
  logic [1:0]         scale_tag;
  logic signed [23:0] scale_re;
  logic signed [23:0] scale_im;
  logic signed [11:0] point_re;
  logic signed [11:0] point_im;

  assign radius_clamped = radius > 16'd2047 ? 11'd2047 : radius[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      scale_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      table_valid <= angle_valid;
      scale_valid <= table_valid;
      e_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_tag <= angle_tag;
    table_cosine <= cosine;
    table_sine <= sine;
    scale_tag <= table_tag;
    scale_re <= $signed({1'b0, radius_clamped}) * table_cosine;
    scale_im <= $signed({1'b0, radius_clamped}) * table_sine;
  end

  // ERROR
  assign point_re = saturate12((scale_re + 24'sd512) >>> 10);
  assign point_im = saturate12((scale_im + 24'sd512) >>> 10);

  function automatic logic signed [11:0] saturate12(input logic signed [23:0] value);
    if (value > 24'sd2047) begin
      return 12'sh7FF;
    end else if (value < -24'sd2048) begin
      return -12'sh800;
    end
    return value[11:0];
  endfunction

  logic               sum_enable;
  logic signed [11:0] d_re;
  logic signed [11:0] d_im;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      e_cma <= scale_tag[0];
      sum_enable <= scale_tag[1];
      e_re <= saturate12(24'(y_re) - 24'(point_re));
      e_im <= saturate12(24'(y_im) - 24'(point_im));
      d_re <= point_re;
      d_im <= point_im;
    end
  end

  // ENERGY SUMS
  // One pair of squarers serves both sums: the error in the cycle after it is written, the reference point in the
  // next. Each square is formed as two registered partial products, and each sum keeps a registered carry between
  // its low 16 bits and its top 18 bits. The terms are never negative, so saturating once at the output gives the
  // same value as saturating every addition.
  logic               square_error;
  logic               square_signal;
  logic               partial_error;
  logic               partial_signal;
  logic               energy_error;
  logic               energy_signal;
  logic               carry_error;
  logic               carry_signal;
  logic signed [11:0] square_in_re;
  logic signed [11:0] square_in_im;
  logic signed [17:0] high_re;
  logic signed [17:0] high_im;
  logic signed [17:0] low_re;
  logic signed [17:0] low_im;
  logic [23:0]        energy;
  logic [16:0]        error_low_sum;
  logic [16:0]        signal_low_sum;
  logic [15:0]        error_low;
  logic [15:0]        signal_low;
  logic [17:0]        error_high;
  logic [17:0]        signal_high;
  logic               error_carry;
  logic               signal_carry;
  logic [7:0]         error_upper;
  logic [7:0]         signal_upper;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      square_in_re <= saturate12(24'(y_re) - 24'(point_re));
      square_in_im <= saturate12(24'(y_im) - 24'(point_im));
    end else begin
      square_in_re <= d_re;
      square_in_im <= d_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_error <= 1'b0;
      square_signal <= 1'b0;
      partial_error <= 1'b0;
      partial_signal <= 1'b0;
      energy_error <= 1'b0;
      energy_signal <= 1'b0;
      carry_error <= 1'b0;
      carry_signal <= 1'b0;
    end else begin
      square_error <= scale_valid && scale_tag[1];
      square_signal <= square_error;
      partial_error <= square_error;
      partial_signal <= square_signal;
      energy_error <= partial_error;
      energy_signal <= partial_signal;
      carry_error <= energy_error;
      carry_signal <= energy_signal;
    end
  end

  always_ff @(posedge clk) begin
    high_re <= 18'(square_in_re * $signed(square_in_re[11:6]));
    high_im <= 18'(square_in_im * $signed(square_in_im[11:6]));
    low_re <= 18'(square_in_re * $signed({1'b0, square_in_re[5:0]}));
    low_im <= 18'(square_in_im * $signed({1'b0, square_in_im[5:0]}));
    energy <= 24'((24'(high_re) <<< 6) + 24'(low_re) + (24'(high_im) <<< 6) + 24'(low_im));
  end

  assign error_low_sum = 17'(error_low) + 17'(energy[15:0]);
  assign signal_low_sum = 17'(signal_low) + 17'(energy[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_low <= '0;
      signal_low <= '0;
      error_high <= '0;
      signal_high <= '0;
      error_carry <= 1'b0;
      signal_carry <= 1'b0;
      error_upper <= '0;
      signal_upper <= '0;
    end else if (clear) begin
      error_low <= '0;
      signal_low <= '0;
      error_high <= '0;
      signal_high <= '0;
      error_carry <= 1'b0;
      signal_carry <= 1'b0;
      error_upper <= '0;
      signal_upper <= '0;
    end else begin
      if (energy_error) begin
        error_low <= error_low_sum[15:0];
        error_carry <= error_low_sum[16];
        error_upper <= energy[23:16];
      end
      if (energy_signal) begin
        signal_low <= signal_low_sum[15:0];
        signal_carry <= signal_low_sum[16];
        signal_upper <= energy[23:16];
      end
      if (carry_error) begin
        error_high <= error_high + 18'(error_upper) + 18'(error_carry);
      end
      if (carry_signal) begin
        signal_high <= signal_high + 18'(signal_upper) + 18'(signal_carry);
      end
    end
  end

  assign err_sum = error_high[17:16] != 2'd0 ? 32'hFFFF_FFFF : {error_high[15:0], error_low};
  assign sig_sum = signal_high[17:16] != 2'd0 ? 32'hFFFF_FFFF : {signal_high[15:0], signal_low};

  // LOCK SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_sum <= '0;
    end else if (clear) begin
      lock_sum <= '0;
    end else if (angle_valid && angle_tag[1]) begin
      lock_sum <= lock_sum + 24'(error_magnitude);
    end
  end

endmodule

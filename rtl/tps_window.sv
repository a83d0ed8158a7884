// Hann window on the intake stream, with refinement samples passed through unchanged.
module tps_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spec_start,
  input  logic [1:0]  spec_mode,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        settled,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        win_take,
  output logic        win_valid,
  output logic [9:0]  win_index,
  output logic [15:0] win_i,
  output logic [15:0] win_q
);

  // QUARTER-WAVE TABLE round(32768 cos(2 pi k / 1024))
  function automatic logic [15:0] quarter_cosine(input logic [8:0] k);
    case (k)
      9'd0: quarter_cosine = 16'd32768;
      9'd1: quarter_cosine = 16'd32767;
      9'd2: quarter_cosine = 16'd32766;
      9'd3: quarter_cosine = 16'd32762;
      9'd4: quarter_cosine = 16'd32758;
      9'd5: quarter_cosine = 16'd32753;
      9'd6: quarter_cosine = 16'd32746;
      9'd7: quarter_cosine = 16'd32738;
      9'd8: quarter_cosine = 16'd32729;
      9'd9: quarter_cosine = 16'd32718;
      9'd10: quarter_cosine = 16'd32706;
      9'd11: quarter_cosine = 16'd32693;
      9'd12: quarter_cosine = 16'd32679;
      9'd13: quarter_cosine = 16'd32664;
      9'd14: quarter_cosine = 16'd32647;
      9'd15: quarter_cosine = 16'd32629;
      9'd16: quarter_cosine = 16'd32610;
      9'd17: quarter_cosine = 16'd32590;
      9'd18: quarter_cosine = 16'd32568;
      9'd19: quarter_cosine = 16'd32546;
      9'd20: quarter_cosine = 16'd32522;
      9'd21: quarter_cosine = 16'd32496;
      9'd22: quarter_cosine = 16'd32470;
      9'd23: quarter_cosine = 16'd32442;
      9'd24: quarter_cosine = 16'd32413;
      9'd25: quarter_cosine = 16'd32383;
      9'd26: quarter_cosine = 16'd32352;
      9'd27: quarter_cosine = 16'd32319;
      9'd28: quarter_cosine = 16'd32286;
      9'd29: quarter_cosine = 16'd32251;
      9'd30: quarter_cosine = 16'd32214;
      9'd31: quarter_cosine = 16'd32177;
      9'd32: quarter_cosine = 16'd32138;
      9'd33: quarter_cosine = 16'd32099;
      9'd34: quarter_cosine = 16'd32058;
      9'd35: quarter_cosine = 16'd32015;
      9'd36: quarter_cosine = 16'd31972;
      9'd37: quarter_cosine = 16'd31927;
      9'd38: quarter_cosine = 16'd31881;
      9'd39: quarter_cosine = 16'd31834;
      9'd40: quarter_cosine = 16'd31786;
      9'd41: quarter_cosine = 16'd31737;
      9'd42: quarter_cosine = 16'd31686;
      9'd43: quarter_cosine = 16'd31634;
      9'd44: quarter_cosine = 16'd31581;
      9'd45: quarter_cosine = 16'd31527;
      9'd46: quarter_cosine = 16'd31471;
      9'd47: quarter_cosine = 16'd31415;
      9'd48: quarter_cosine = 16'd31357;
      9'd49: quarter_cosine = 16'd31298;
      9'd50: quarter_cosine = 16'd31238;
      9'd51: quarter_cosine = 16'd31177;
      9'd52: quarter_cosine = 16'd31114;
      9'd53: quarter_cosine = 16'd31050;
      9'd54: quarter_cosine = 16'd30986;
      9'd55: quarter_cosine = 16'd30920;
      9'd56: quarter_cosine = 16'd30853;
      9'd57: quarter_cosine = 16'd30784;
      9'd58: quarter_cosine = 16'd30715;
      9'd59: quarter_cosine = 16'd30644;
      9'd60: quarter_cosine = 16'd30572;
      9'd61: quarter_cosine = 16'd30499;
      9'd62: quarter_cosine = 16'd30425;
      9'd63: quarter_cosine = 16'd30350;
      9'd64: quarter_cosine = 16'd30274;
      9'd65: quarter_cosine = 16'd30196;
      9'd66: quarter_cosine = 16'd30118;
      9'd67: quarter_cosine = 16'd30038;
      9'd68: quarter_cosine = 16'd29957;
      9'd69: quarter_cosine = 16'd29875;
      9'd70: quarter_cosine = 16'd29792;
      9'd71: quarter_cosine = 16'd29707;
      9'd72: quarter_cosine = 16'd29622;
      9'd73: quarter_cosine = 16'd29535;
      9'd74: quarter_cosine = 16'd29448;
      9'd75: quarter_cosine = 16'd29359;
      9'd76: quarter_cosine = 16'd29269;
      9'd77: quarter_cosine = 16'd29178;
      9'd78: quarter_cosine = 16'd29086;
      9'd79: quarter_cosine = 16'd28993;
      9'd80: quarter_cosine = 16'd28899;
      9'd81: quarter_cosine = 16'd28803;
      9'd82: quarter_cosine = 16'd28707;
      9'd83: quarter_cosine = 16'd28610;
      9'd84: quarter_cosine = 16'd28511;
      9'd85: quarter_cosine = 16'd28411;
      9'd86: quarter_cosine = 16'd28311;
      9'd87: quarter_cosine = 16'd28209;
      9'd88: quarter_cosine = 16'd28106;
      9'd89: quarter_cosine = 16'd28002;
      9'd90: quarter_cosine = 16'd27897;
      9'd91: quarter_cosine = 16'd27791;
      9'd92: quarter_cosine = 16'd27684;
      9'd93: quarter_cosine = 16'd27576;
      9'd94: quarter_cosine = 16'd27467;
      9'd95: quarter_cosine = 16'd27357;
      9'd96: quarter_cosine = 16'd27246;
      9'd97: quarter_cosine = 16'd27133;
      9'd98: quarter_cosine = 16'd27020;
      9'd99: quarter_cosine = 16'd26906;
      9'd100: quarter_cosine = 16'd26791;
      9'd101: quarter_cosine = 16'd26674;
      9'd102: quarter_cosine = 16'd26557;
      9'd103: quarter_cosine = 16'd26439;
      9'd104: quarter_cosine = 16'd26320;
      9'd105: quarter_cosine = 16'd26199;
      9'd106: quarter_cosine = 16'd26078;
      9'd107: quarter_cosine = 16'd25956;
      9'd108: quarter_cosine = 16'd25833;
      9'd109: quarter_cosine = 16'd25708;
      9'd110: quarter_cosine = 16'd25583;
      9'd111: quarter_cosine = 16'd25457;
      9'd112: quarter_cosine = 16'd25330;
      9'd113: quarter_cosine = 16'd25202;
      9'd114: quarter_cosine = 16'd25073;
      9'd115: quarter_cosine = 16'd24943;
      9'd116: quarter_cosine = 16'd24812;
      9'd117: quarter_cosine = 16'd24680;
      9'd118: quarter_cosine = 16'd24548;
      9'd119: quarter_cosine = 16'd24414;
      9'd120: quarter_cosine = 16'd24279;
      9'd121: quarter_cosine = 16'd24144;
      9'd122: quarter_cosine = 16'd24008;
      9'd123: quarter_cosine = 16'd23870;
      9'd124: quarter_cosine = 16'd23732;
      9'd125: quarter_cosine = 16'd23593;
      9'd126: quarter_cosine = 16'd23453;
      9'd127: quarter_cosine = 16'd23312;
      9'd128: quarter_cosine = 16'd23170;
      9'd129: quarter_cosine = 16'd23028;
      9'd130: quarter_cosine = 16'd22884;
      9'd131: quarter_cosine = 16'd22740;
      9'd132: quarter_cosine = 16'd22595;
      9'd133: quarter_cosine = 16'd22449;
      9'd134: quarter_cosine = 16'd22302;
      9'd135: quarter_cosine = 16'd22154;
      9'd136: quarter_cosine = 16'd22006;
      9'd137: quarter_cosine = 16'd21856;
      9'd138: quarter_cosine = 16'd21706;
      9'd139: quarter_cosine = 16'd21555;
      9'd140: quarter_cosine = 16'd21403;
      9'd141: quarter_cosine = 16'd21251;
      9'd142: quarter_cosine = 16'd21097;
      9'd143: quarter_cosine = 16'd20943;
      9'd144: quarter_cosine = 16'd20788;
      9'd145: quarter_cosine = 16'd20632;
      9'd146: quarter_cosine = 16'd20475;
      9'd147: quarter_cosine = 16'd20318;
      9'd148: quarter_cosine = 16'd20160;
      9'd149: quarter_cosine = 16'd20001;
      9'd150: quarter_cosine = 16'd19841;
      9'd151: quarter_cosine = 16'd19681;
      9'd152: quarter_cosine = 16'd19520;
      9'd153: quarter_cosine = 16'd19358;
      9'd154: quarter_cosine = 16'd19195;
      9'd155: quarter_cosine = 16'd19032;
      9'd156: quarter_cosine = 16'd18868;
      9'd157: quarter_cosine = 16'd18703;
      9'd158: quarter_cosine = 16'd18538;
      9'd159: quarter_cosine = 16'd18372;
      9'd160: quarter_cosine = 16'd18205;
      9'd161: quarter_cosine = 16'd18037;
      9'd162: quarter_cosine = 16'd17869;
      9'd163: quarter_cosine = 16'd17700;
      9'd164: quarter_cosine = 16'd17531;
      9'd165: quarter_cosine = 16'd17361;
      9'd166: quarter_cosine = 16'd17190;
      9'd167: quarter_cosine = 16'd17018;
      9'd168: quarter_cosine = 16'd16846;
      9'd169: quarter_cosine = 16'd16673;
      9'd170: quarter_cosine = 16'd16500;
      9'd171: quarter_cosine = 16'd16326;
      9'd172: quarter_cosine = 16'd16151;
      9'd173: quarter_cosine = 16'd15976;
      9'd174: quarter_cosine = 16'd15800;
      9'd175: quarter_cosine = 16'd15624;
      9'd176: quarter_cosine = 16'd15447;
      9'd177: quarter_cosine = 16'd15269;
      9'd178: quarter_cosine = 16'd15091;
      9'd179: quarter_cosine = 16'd14912;
      9'd180: quarter_cosine = 16'd14733;
      9'd181: quarter_cosine = 16'd14553;
      9'd182: quarter_cosine = 16'd14373;
      9'd183: quarter_cosine = 16'd14192;
      9'd184: quarter_cosine = 16'd14010;
      9'd185: quarter_cosine = 16'd13828;
      9'd186: quarter_cosine = 16'd13646;
      9'd187: quarter_cosine = 16'd13463;
      9'd188: quarter_cosine = 16'd13279;
      9'd189: quarter_cosine = 16'd13095;
      9'd190: quarter_cosine = 16'd12910;
      9'd191: quarter_cosine = 16'd12725;
      9'd192: quarter_cosine = 16'd12540;
      9'd193: quarter_cosine = 16'd12354;
      9'd194: quarter_cosine = 16'd12167;
      9'd195: quarter_cosine = 16'd11980;
      9'd196: quarter_cosine = 16'd11793;
      9'd197: quarter_cosine = 16'd11605;
      9'd198: quarter_cosine = 16'd11417;
      9'd199: quarter_cosine = 16'd11228;
      9'd200: quarter_cosine = 16'd11039;
      9'd201: quarter_cosine = 16'd10850;
      9'd202: quarter_cosine = 16'd10660;
      9'd203: quarter_cosine = 16'd10469;
      9'd204: quarter_cosine = 16'd10279;
      9'd205: quarter_cosine = 16'd10088;
      9'd206: quarter_cosine = 16'd9896;
      9'd207: quarter_cosine = 16'd9704;
      9'd208: quarter_cosine = 16'd9512;
      9'd209: quarter_cosine = 16'd9319;
      9'd210: quarter_cosine = 16'd9127;
      9'd211: quarter_cosine = 16'd8933;
      9'd212: quarter_cosine = 16'd8740;
      9'd213: quarter_cosine = 16'd8546;
      9'd214: quarter_cosine = 16'd8351;
      9'd215: quarter_cosine = 16'd8157;
      9'd216: quarter_cosine = 16'd7962;
      9'd217: quarter_cosine = 16'd7767;
      9'd218: quarter_cosine = 16'd7571;
      9'd219: quarter_cosine = 16'd7376;
      9'd220: quarter_cosine = 16'd7180;
      9'd221: quarter_cosine = 16'd6983;
      9'd222: quarter_cosine = 16'd6787;
      9'd223: quarter_cosine = 16'd6590;
      9'd224: quarter_cosine = 16'd6393;
      9'd225: quarter_cosine = 16'd6195;
      9'd226: quarter_cosine = 16'd5998;
      9'd227: quarter_cosine = 16'd5800;
      9'd228: quarter_cosine = 16'd5602;
      9'd229: quarter_cosine = 16'd5404;
      9'd230: quarter_cosine = 16'd5205;
      9'd231: quarter_cosine = 16'd5007;
      9'd232: quarter_cosine = 16'd4808;
      9'd233: quarter_cosine = 16'd4609;
      9'd234: quarter_cosine = 16'd4410;
      9'd235: quarter_cosine = 16'd4211;
      9'd236: quarter_cosine = 16'd4011;
      9'd237: quarter_cosine = 16'd3812;
      9'd238: quarter_cosine = 16'd3612;
      9'd239: quarter_cosine = 16'd3412;
      9'd240: quarter_cosine = 16'd3212;
      9'd241: quarter_cosine = 16'd3012;
      9'd242: quarter_cosine = 16'd2811;
      9'd243: quarter_cosine = 16'd2611;
      9'd244: quarter_cosine = 16'd2411;
      9'd245: quarter_cosine = 16'd2210;
      9'd246: quarter_cosine = 16'd2009;
      9'd247: quarter_cosine = 16'd1809;
      9'd248: quarter_cosine = 16'd1608;
      9'd249: quarter_cosine = 16'd1407;
      9'd250: quarter_cosine = 16'd1206;
      9'd251: quarter_cosine = 16'd1005;
      9'd252: quarter_cosine = 16'd804;
      9'd253: quarter_cosine = 16'd603;
      9'd254: quarter_cosine = 16'd402;
      9'd255: quarter_cosine = 16'd201;
      9'd256: quarter_cosine = 16'd0;
      default: quarter_cosine = 16'd0;
    endcase
  endfunction

  // SPAN SAMPLE PHASE
  // Index 0 is the first settled sample after spec_start. A spectrum frame may only begin where the
  // index is a multiple of 512, so a frame taken late skips to the next boundary.
  logic       stream_valid;
  logic [8:0] phase;          // span sample index mod 512

  assign stream_valid = in_valid & settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (spec_start) begin
      phase <= '0;
    end else if (stream_valid) begin
      phase <= phase + 9'd1;
    end
  end

  // SAMPLE SELECTION
  // A span's first frame is open from spec_start on, so that index 0 is not lost while win_take is
  // still on its way from the FFT. That win_take is then ignored because the window is already taking.
  logic       refine;
  logic       taking;
  logic [9:0] count;
  logic       accept;
  logic       aligned;

  assign aligned = (count != 10'd0) | (phase == 9'd0);
  assign accept  = taking & (refine ? ref_valid : (stream_valid & aligned));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine <= 1'b0;
      taking <= 1'b0;
      count  <= '0;
    end else if (spec_start) begin
      refine <= spec_mode != 2'd0;
      taking <= spec_mode == 2'd0;
      count  <= '0;
    end else if (win_take & ~taking) begin
      taking <= 1'b1;
      count  <= '0;
    end else if (accept) begin
      count <= count + 10'd1;
      if (count == 10'd1023) begin
        taking <= 1'b0;
      end
    end
  end

  // COEFFICIENT INDEX
  logic [9:0]         index_1;
  logic signed [15:0] x_i_1;
  logic signed [15:0] x_q_1;
  logic [8:0]         fold_1;
  logic               negative_1;

  always_ff @(posedge clk) begin
    if (accept) begin
      index_1 <= count;
      x_i_1   <= refine ? ref_i : {{4{in_i[11]}}, in_i};
      x_q_1   <= refine ? ref_q : {{4{in_q[11]}}, in_q};
      if (count <= 10'd256) begin
        fold_1     <= count[8:0];
        negative_1 <= 1'b0;
      end else if (count <= 10'd512) begin
        fold_1     <= 9'(10'd512 - count);
        negative_1 <= 1'b1;
      end else if (count <= 10'd768) begin
        fold_1     <= 9'(count - 10'd512);
        negative_1 <= 1'b1;
      end else begin
        fold_1     <= 9'(11'd1024 - {1'b0, count});
        negative_1 <= 1'b0;
      end
    end
  end

  // COEFFICIENT
  logic [9:0]         index_2;
  logic signed [15:0] x_i_2;
  logic signed [15:0] x_q_2;
  logic [15:0]        coefficient_2;
  logic [15:0]        half_cosine;
  logic [16:0]        coefficient_sum;

  assign half_cosine     = quarter_cosine(fold_1);
  assign coefficient_sum = negative_1 ? 17'd32768 + {1'b0, half_cosine} : 17'd32768 - {1'b0, half_cosine};

  always_ff @(posedge clk) begin
    index_2       <= index_1;
    x_i_2         <= x_i_1;
    x_q_2         <= x_q_1;
    coefficient_2 <= coefficient_sum[16] ? 16'hFFFF : coefficient_sum[15:0];
  end

  // PARTIAL PRODUCTS
  // Sample and coefficient are each split in two, x = 64 xu + xl and c = 256 cu + cl, so that every
  // product is a short array that fits in one cycle. The four partials and the rounding constant are
  // added in the next cycle. A refinement sample goes into the xl cu partial shifted up by 4, which
  // the common rounding step then returns unchanged.
  logic [9:0]         index_3;
  logic signed [14:0] upper_upper_i_3;
  logic signed [14:0] upper_upper_q_3;
  logic signed [14:0] upper_lower_i_3;
  logic signed [14:0] upper_lower_q_3;
  logic signed [20:0] lower_upper_i_3;
  logic signed [20:0] lower_upper_q_3;
  logic [13:0]        lower_lower_i_3;
  logic [13:0]        lower_lower_q_3;
  logic signed [8:0]  coefficient_upper;
  logic signed [8:0]  coefficient_lower;
  logic signed [5:0]  sample_upper_i;
  logic signed [5:0]  sample_upper_q;
  logic signed [6:0]  sample_lower_i;
  logic signed [6:0]  sample_lower_q;

  assign coefficient_upper = {1'b0, coefficient_2[15:8]};
  assign coefficient_lower = {1'b0, coefficient_2[7:0]};
  assign sample_upper_i    = x_i_2[11:6];
  assign sample_upper_q    = x_q_2[11:6];
  assign sample_lower_i    = {1'b0, x_i_2[5:0]};
  assign sample_lower_q    = {1'b0, x_q_2[5:0]};

  always_ff @(posedge clk) begin
    index_3 <= index_2;
    if (refine) begin
      upper_upper_i_3 <= '0;
      upper_upper_q_3 <= '0;
      upper_lower_i_3 <= '0;
      upper_lower_q_3 <= '0;
      lower_upper_i_3 <= {x_i_2[15], x_i_2, 4'd0};
      lower_upper_q_3 <= {x_q_2[15], x_q_2, 4'd0};
      lower_lower_i_3 <= '0;
      lower_lower_q_3 <= '0;
    end else begin
      upper_upper_i_3 <= sample_upper_i * coefficient_upper;
      upper_upper_q_3 <= sample_upper_q * coefficient_upper;
      upper_lower_i_3 <= sample_upper_i * coefficient_lower;
      upper_lower_q_3 <= sample_upper_q * coefficient_lower;
      lower_upper_i_3 <= sample_lower_i * coefficient_upper;
      lower_upper_q_3 <= sample_lower_q * coefficient_upper;
      lower_lower_i_3 <= x_i_2[5:0] * coefficient_2[7:0];
      lower_lower_q_3 <= x_q_2[5:0] * coefficient_2[7:0];
    end
  end

  // ROUNDING
  logic [28:0] rounded_i;
  logic [28:0] rounded_q;

  assign rounded_i = (29'(upper_upper_i_3) <<< 14) + (29'(upper_lower_i_3) <<< 6)
                   + (29'(lower_upper_i_3) <<< 8) + 29'(lower_lower_i_3) + 29'sd2048;
  assign rounded_q = (29'(upper_upper_q_3) <<< 14) + (29'(upper_lower_q_3) <<< 6)
                   + (29'(lower_upper_q_3) <<< 8) + 29'(lower_lower_q_3) + 29'sd2048;

  always_ff @(posedge clk) begin
    win_index <= index_3;
    win_i     <= rounded_i[27:12];
    win_q     <= rounded_q[27:12];
  end

  // VALID PIPELINE
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      win_valid <= 1'b0;
    end else if (spec_start) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      valid_1   <= accept;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      win_valid <= valid_3;
    end
  end

endmodule

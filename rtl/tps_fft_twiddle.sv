// Twiddle factors of the 1,024-point FFT from a quarter-wave table, four cycles after the index.
module tps_fft_twiddle (
  input  logic               clk,
  input  logic [8:0]         index,
  output logic signed [15:0] twiddle_cos,
  output logic signed [15:0] twiddle_sin
);

  // QUARTER-WAVE TABLE round(32767 cos(2 pi k / 1024))
  function automatic logic [14:0] quarter_cosine(input logic [8:0] k);
    case (k)
      9'd0: quarter_cosine = 15'd32767;
      9'd1: quarter_cosine = 15'd32766;
      9'd2: quarter_cosine = 15'd32765;
      9'd3: quarter_cosine = 15'd32761;
      9'd4: quarter_cosine = 15'd32757;
      9'd5: quarter_cosine = 15'd32752;
      9'd6: quarter_cosine = 15'd32745;
      9'd7: quarter_cosine = 15'd32737;
      9'd8: quarter_cosine = 15'd32728;
      9'd9: quarter_cosine = 15'd32717;
      9'd10: quarter_cosine = 15'd32705;
      9'd11: quarter_cosine = 15'd32692;
      9'd12: quarter_cosine = 15'd32678;
      9'd13: quarter_cosine = 15'd32663;
      9'd14: quarter_cosine = 15'd32646;
      9'd15: quarter_cosine = 15'd32628;
      9'd16: quarter_cosine = 15'd32609;
      9'd17: quarter_cosine = 15'd32589;
      9'd18: quarter_cosine = 15'd32567;
      9'd19: quarter_cosine = 15'd32545;
      9'd20: quarter_cosine = 15'd32521;
      9'd21: quarter_cosine = 15'd32495;
      9'd22: quarter_cosine = 15'd32469;
      9'd23: quarter_cosine = 15'd32441;
      9'd24: quarter_cosine = 15'd32412;
      9'd25: quarter_cosine = 15'd32382;
      9'd26: quarter_cosine = 15'd32351;
      9'd27: quarter_cosine = 15'd32318;
      9'd28: quarter_cosine = 15'd32285;
      9'd29: quarter_cosine = 15'd32250;
      9'd30: quarter_cosine = 15'd32213;
      9'd31: quarter_cosine = 15'd32176;
      9'd32: quarter_cosine = 15'd32137;
      9'd33: quarter_cosine = 15'd32098;
      9'd34: quarter_cosine = 15'd32057;
      9'd35: quarter_cosine = 15'd32014;
      9'd36: quarter_cosine = 15'd31971;
      9'd37: quarter_cosine = 15'd31926;
      9'd38: quarter_cosine = 15'd31880;
      9'd39: quarter_cosine = 15'd31833;
      9'd40: quarter_cosine = 15'd31785;
      9'd41: quarter_cosine = 15'd31736;
      9'd42: quarter_cosine = 15'd31685;
      9'd43: quarter_cosine = 15'd31633;
      9'd44: quarter_cosine = 15'd31580;
      9'd45: quarter_cosine = 15'd31526;
      9'd46: quarter_cosine = 15'd31470;
      9'd47: quarter_cosine = 15'd31414;
      9'd48: quarter_cosine = 15'd31356;
      9'd49: quarter_cosine = 15'd31297;
      9'd50: quarter_cosine = 15'd31237;
      9'd51: quarter_cosine = 15'd31176;
      9'd52: quarter_cosine = 15'd31113;
      9'd53: quarter_cosine = 15'd31050;
      9'd54: quarter_cosine = 15'd30985;
      9'd55: quarter_cosine = 15'd30919;
      9'd56: quarter_cosine = 15'd30852;
      9'd57: quarter_cosine = 15'd30783;
      9'd58: quarter_cosine = 15'd30714;
      9'd59: quarter_cosine = 15'd30643;
      9'd60: quarter_cosine = 15'd30571;
      9'd61: quarter_cosine = 15'd30498;
      9'd62: quarter_cosine = 15'd30424;
      9'd63: quarter_cosine = 15'd30349;
      9'd64: quarter_cosine = 15'd30273;
      9'd65: quarter_cosine = 15'd30195;
      9'd66: quarter_cosine = 15'd30117;
      9'd67: quarter_cosine = 15'd30037;
      9'd68: quarter_cosine = 15'd29956;
      9'd69: quarter_cosine = 15'd29874;
      9'd70: quarter_cosine = 15'd29791;
      9'd71: quarter_cosine = 15'd29706;
      9'd72: quarter_cosine = 15'd29621;
      9'd73: quarter_cosine = 15'd29534;
      9'd74: quarter_cosine = 15'd29447;
      9'd75: quarter_cosine = 15'd29358;
      9'd76: quarter_cosine = 15'd29268;
      9'd77: quarter_cosine = 15'd29177;
      9'd78: quarter_cosine = 15'd29085;
      9'd79: quarter_cosine = 15'd28992;
      9'd80: quarter_cosine = 15'd28898;
      9'd81: quarter_cosine = 15'd28803;
      9'd82: quarter_cosine = 15'd28706;
      9'd83: quarter_cosine = 15'd28609;
      9'd84: quarter_cosine = 15'd28510;
      9'd85: quarter_cosine = 15'd28411;
      9'd86: quarter_cosine = 15'd28310;
      9'd87: quarter_cosine = 15'd28208;
      9'd88: quarter_cosine = 15'd28105;
      9'd89: quarter_cosine = 15'd28001;
      9'd90: quarter_cosine = 15'd27896;
      9'd91: quarter_cosine = 15'd27790;
      9'd92: quarter_cosine = 15'd27683;
      9'd93: quarter_cosine = 15'd27575;
      9'd94: quarter_cosine = 15'd27466;
      9'd95: quarter_cosine = 15'd27356;
      9'd96: quarter_cosine = 15'd27245;
      9'd97: quarter_cosine = 15'd27133;
      9'd98: quarter_cosine = 15'd27019;
      9'd99: quarter_cosine = 15'd26905;
      9'd100: quarter_cosine = 15'd26790;
      9'd101: quarter_cosine = 15'd26674;
      9'd102: quarter_cosine = 15'd26556;
      9'd103: quarter_cosine = 15'd26438;
      9'd104: quarter_cosine = 15'd26319;
      9'd105: quarter_cosine = 15'd26198;
      9'd106: quarter_cosine = 15'd26077;
      9'd107: quarter_cosine = 15'd25955;
      9'd108: quarter_cosine = 15'd25832;
      9'd109: quarter_cosine = 15'd25708;
      9'd110: quarter_cosine = 15'd25582;
      9'd111: quarter_cosine = 15'd25456;
      9'd112: quarter_cosine = 15'd25329;
      9'd113: quarter_cosine = 15'd25201;
      9'd114: quarter_cosine = 15'd25072;
      9'd115: quarter_cosine = 15'd24942;
      9'd116: quarter_cosine = 15'd24811;
      9'd117: quarter_cosine = 15'd24680;
      9'd118: quarter_cosine = 15'd24547;
      9'd119: quarter_cosine = 15'd24413;
      9'd120: quarter_cosine = 15'd24279;
      9'd121: quarter_cosine = 15'd24143;
      9'd122: quarter_cosine = 15'd24007;
      9'd123: quarter_cosine = 15'd23870;
      9'd124: quarter_cosine = 15'd23731;
      9'd125: quarter_cosine = 15'd23592;
      9'd126: quarter_cosine = 15'd23452;
      9'd127: quarter_cosine = 15'd23311;
      9'd128: quarter_cosine = 15'd23170;
      9'd129: quarter_cosine = 15'd23027;
      9'd130: quarter_cosine = 15'd22884;
      9'd131: quarter_cosine = 15'd22739;
      9'd132: quarter_cosine = 15'd22594;
      9'd133: quarter_cosine = 15'd22448;
      9'd134: quarter_cosine = 15'd22301;
      9'd135: quarter_cosine = 15'd22154;
      9'd136: quarter_cosine = 15'd22005;
      9'd137: quarter_cosine = 15'd21856;
      9'd138: quarter_cosine = 15'd21705;
      9'd139: quarter_cosine = 15'd21554;
      9'd140: quarter_cosine = 15'd21403;
      9'd141: quarter_cosine = 15'd21250;
      9'd142: quarter_cosine = 15'd21096;
      9'd143: quarter_cosine = 15'd20942;
      9'd144: quarter_cosine = 15'd20787;
      9'd145: quarter_cosine = 15'd20631;
      9'd146: quarter_cosine = 15'd20475;
      9'd147: quarter_cosine = 15'd20317;
      9'd148: quarter_cosine = 15'd20159;
      9'd149: quarter_cosine = 15'd20000;
      9'd150: quarter_cosine = 15'd19841;
      9'd151: quarter_cosine = 15'd19680;
      9'd152: quarter_cosine = 15'd19519;
      9'd153: quarter_cosine = 15'd19357;
      9'd154: quarter_cosine = 15'd19195;
      9'd155: quarter_cosine = 15'd19032;
      9'd156: quarter_cosine = 15'd18868;
      9'd157: quarter_cosine = 15'd18703;
      9'd158: quarter_cosine = 15'd18537;
      9'd159: quarter_cosine = 15'd18371;
      9'd160: quarter_cosine = 15'd18204;
      9'd161: quarter_cosine = 15'd18037;
      9'd162: quarter_cosine = 15'd17869;
      9'd163: quarter_cosine = 15'd17700;
      9'd164: quarter_cosine = 15'd17530;
      9'd165: quarter_cosine = 15'd17360;
      9'd166: quarter_cosine = 15'd17189;
      9'd167: quarter_cosine = 15'd17018;
      9'd168: quarter_cosine = 15'd16846;
      9'd169: quarter_cosine = 15'd16673;
      9'd170: quarter_cosine = 15'd16499;
      9'd171: quarter_cosine = 15'd16325;
      9'd172: quarter_cosine = 15'd16151;
      9'd173: quarter_cosine = 15'd15976;
      9'd174: quarter_cosine = 15'd15800;
      9'd175: quarter_cosine = 15'd15623;
      9'd176: quarter_cosine = 15'd15446;
      9'd177: quarter_cosine = 15'd15269;
      9'd178: quarter_cosine = 15'd15090;
      9'd179: quarter_cosine = 15'd14912;
      9'd180: quarter_cosine = 15'd14732;
      9'd181: quarter_cosine = 15'd14553;
      9'd182: quarter_cosine = 15'd14372;
      9'd183: quarter_cosine = 15'd14191;
      9'd184: quarter_cosine = 15'd14010;
      9'd185: quarter_cosine = 15'd13828;
      9'd186: quarter_cosine = 15'd13645;
      9'd187: quarter_cosine = 15'd13462;
      9'd188: quarter_cosine = 15'd13279;
      9'd189: quarter_cosine = 15'd13094;
      9'd190: quarter_cosine = 15'd12910;
      9'd191: quarter_cosine = 15'd12725;
      9'd192: quarter_cosine = 15'd12539;
      9'd193: quarter_cosine = 15'd12353;
      9'd194: quarter_cosine = 15'd12167;
      9'd195: quarter_cosine = 15'd11980;
      9'd196: quarter_cosine = 15'd11793;
      9'd197: quarter_cosine = 15'd11605;
      9'd198: quarter_cosine = 15'd11417;
      9'd199: quarter_cosine = 15'd11228;
      9'd200: quarter_cosine = 15'd11039;
      9'd201: quarter_cosine = 15'd10849;
      9'd202: quarter_cosine = 15'd10659;
      9'd203: quarter_cosine = 15'd10469;
      9'd204: quarter_cosine = 15'd10278;
      9'd205: quarter_cosine = 15'd10087;
      9'd206: quarter_cosine = 15'd9896;
      9'd207: quarter_cosine = 15'd9704;
      9'd208: quarter_cosine = 15'd9512;
      9'd209: quarter_cosine = 15'd9319;
      9'd210: quarter_cosine = 15'd9126;
      9'd211: quarter_cosine = 15'd8933;
      9'd212: quarter_cosine = 15'd8739;
      9'd213: quarter_cosine = 15'd8545;
      9'd214: quarter_cosine = 15'd8351;
      9'd215: quarter_cosine = 15'd8157;
      9'd216: quarter_cosine = 15'd7962;
      9'd217: quarter_cosine = 15'd7767;
      9'd218: quarter_cosine = 15'd7571;
      9'd219: quarter_cosine = 15'd7375;
      9'd220: quarter_cosine = 15'd7179;
      9'd221: quarter_cosine = 15'd6983;
      9'd222: quarter_cosine = 15'd6786;
      9'd223: quarter_cosine = 15'd6590;
      9'd224: quarter_cosine = 15'd6393;
      9'd225: quarter_cosine = 15'd6195;
      9'd226: quarter_cosine = 15'd5998;
      9'd227: quarter_cosine = 15'd5800;
      9'd228: quarter_cosine = 15'd5602;
      9'd229: quarter_cosine = 15'd5404;
      9'd230: quarter_cosine = 15'd5205;
      9'd231: quarter_cosine = 15'd5007;
      9'd232: quarter_cosine = 15'd4808;
      9'd233: quarter_cosine = 15'd4609;
      9'd234: quarter_cosine = 15'd4410;
      9'd235: quarter_cosine = 15'd4210;
      9'd236: quarter_cosine = 15'd4011;
      9'd237: quarter_cosine = 15'd3811;
      9'd238: quarter_cosine = 15'd3612;
      9'd239: quarter_cosine = 15'd3412;
      9'd240: quarter_cosine = 15'd3212;
      9'd241: quarter_cosine = 15'd3012;
      9'd242: quarter_cosine = 15'd2811;
      9'd243: quarter_cosine = 15'd2611;
      9'd244: quarter_cosine = 15'd2410;
      9'd245: quarter_cosine = 15'd2210;
      9'd246: quarter_cosine = 15'd2009;
      9'd247: quarter_cosine = 15'd1809;
      9'd248: quarter_cosine = 15'd1608;
      9'd249: quarter_cosine = 15'd1407;
      9'd250: quarter_cosine = 15'd1206;
      9'd251: quarter_cosine = 15'd1005;
      9'd252: quarter_cosine = 15'd804;
      9'd253: quarter_cosine = 15'd603;
      9'd254: quarter_cosine = 15'd402;
      9'd255: quarter_cosine = 15'd201;
      9'd256: quarter_cosine = 15'd0;
      default: quarter_cosine = 15'd0;
    endcase
  endfunction

  // FOLDING
  // Above a quarter turn the cosine changes sign and the sine mirrors about 256
  logic [8:0] index_1;
  logic [8:0] cos_address_2;
  logic [8:0] sin_address_2;
  logic       cos_negative_2;

  always_ff @(posedge clk) begin
    index_1 <= index;
  end

  always_ff @(posedge clk) begin
    if (index_1 <= 9'd256) begin
      cos_address_2  <= index_1;
      sin_address_2  <= 9'd256 - index_1;
      cos_negative_2 <= 1'b0;
    end else begin
      cos_address_2  <= 9'(10'd512 - {1'b0, index_1});
      sin_address_2  <= index_1 - 9'd256;
      cos_negative_2 <= 1'b1;
    end
  end

  // LOOKUP
  logic [14:0] cos_magnitude_3;
  logic [14:0] sin_magnitude_3;
  logic        cos_negative_3;

  always_ff @(posedge clk) begin
    cos_magnitude_3 <= quarter_cosine(cos_address_2);
    sin_magnitude_3 <= quarter_cosine(sin_address_2);
    cos_negative_3  <= cos_negative_2;
  end

  // SIGN
  always_ff @(posedge clk) begin
    twiddle_cos <= cos_negative_3 ? -signed'({1'b0, cos_magnitude_3}) : signed'({1'b0, cos_magnitude_3});
    twiddle_sin <= signed'({1'b0, sin_magnitude_3});
  end

endmodule

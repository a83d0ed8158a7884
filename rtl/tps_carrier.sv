// Decision-directed carrier loop in the phase domain with a two-cycle recurrence.
module tps_carrier #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                theta_load,       // measure pass: restart phase
  input  logic [23:0]         theta_start,
  input  logic                mod8,
  input  logic                frequency_aid,    // acquire pass
  input  logic [3:0]          carrier_kp,
  input  logic [3:0]          carrier_ki,
  input  logic                phi_valid,
  input  logic [TAG_BITS-1:0] phi_tag,          // [0] CMA symbol, [1] summed symbol, [2] wide loop
  input  logic [15:0]         phi,
  output logic                angle_valid,
  output logic [1:0]          angle_tag,
  output logic [15:0]         angle,            // reference point angle for the error
  output logic [13:0]         error_magnitude,  // |phase error| in sector units, with angle_valid
  output logic [23:0]         theta,
  output logic signed [23:0]  nu
);

  // DEROTATOR, SLICER AND PHASE DETECTOR
  logic [15:0]        psi;
  logic signed [13:0] phase_error;
  logic signed [21:0] error_scaled;
  logic               detect_valid;
  logic [1:0]          detect_tag;
  logic [15:0]        detect_phi;
  logic signed [13:0] detect_error;
  logic signed [23:0] proportional;
  logic signed [23:0] integral;
  logic signed [15:0] frequency_step;
  logic               detect_wide;
  logic [3:0]         kp_wide;
  logic [3:0]         ki_wide;
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;

  // The slicer keeps the sector bits of psi, so the error is the low bits re-centred on the sector middle.
  assign psi = phi - theta[23:8];
  assign phase_error = mod8 ? {{2{~psi[12]}}, psi[11:0]} : {~psi[13], psi[12:0]};
  assign error_scaled = {phase_error, 8'd0};

  // From acquire symbol 450 on the loop runs with both gains raised, so that it locks on what the frequency aid
  // has left of the offset before the pass ends. The measure pass keeps them up to symbol 319, because the narrow
  // loop slips for hundreds of symbols when it restarts a few tenths of a per cent off in 8PSK at low Es/N0.
  assign kp_wide = carrier_kp == 4'd0 ? 4'd0 : carrier_kp - 4'd1;
  assign ki_wide = carrier_ki < 4'd2 ? 4'd0 : carrier_ki - 4'd2;
  assign kp_shift = phi_tag[2] ? kp_wide : carrier_kp;
  assign ki_shift = phi_tag[2] ? ki_wide : carrier_ki;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= phi_valid;
    end
  end

  always_ff @(posedge clk) begin
    detect_tag <= phi_tag[1:0];
    detect_wide <= phi_tag[2];
    detect_phi <= phi;
    detect_error <= phase_error;
    proportional <= 24'(error_scaled >>> kp_shift);
    integral <= 24'(error_scaled >>> ki_shift);
  end

  // LOOP FILTER AND NCO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      nu <= '0;
    end else if (clear) begin
      theta <= '0;
      nu <= '0;
    end else if (theta_load) begin
      theta <= theta_start;
    end else if (detect_valid) begin
      theta <= theta + nu + proportional;
      nu <= nu + integral + 24'(frequency_step);
    end
  end

  // FREQUENCY AID
  // The rotation of the angle from one symbol to the next, less the loop's own frequency and wrapped to a sector,
  // is unambiguous up to half a sector a symbol. It adds 2^-6 of itself to the integral one symbol later, so the
  // loop pulls in offsets beyond the proportional term's reach. With the wide loop the rotation spans two symbols
  // and adds 2^-7 of itself: near lock that doubles the rotation against the same angle noise, at the cost of
  // half the unambiguous range. A rotation beyond 7/8 of the half sector is dropped, because at low Es/N0 these
  // are mostly noise that wrapped, and in 8PSK their kicks made the loop slip.
  logic [15:0]        last_phi;
  logic [15:0]        earlier_phi;
  logic [13:0]        rotation_full;
  logic signed [13:0] rotation;
  logic               near_wrap;

  assign rotation_full = detect_wide ? 14'(detect_phi - earlier_phi - {nu[22:8], 1'b0})
                                     : 14'(detect_phi - last_phi - nu[23:8]);
  assign rotation = mod8 ? {rotation_full[12], rotation_full[12:0]} : rotation_full[13:0];
  assign near_wrap = mod8 ? (rotation >= 14'sd3584 || rotation <= -14'sd3584)
                          : (rotation >= 14'sd7168 || rotation <= -14'sd7168);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_phi <= '0;
      earlier_phi <= '0;
      frequency_step <= '0;
    end else if (clear) begin
      last_phi <= '0;
      earlier_phi <= '0;
      frequency_step <= '0;
    end else if (theta_load) begin
      frequency_step <= '0;
    end else if (detect_valid) begin
      last_phi <= detect_phi;
      earlier_phi <= last_phi;
      if (!frequency_aid || near_wrap) begin
        frequency_step <= '0;
      end else if (detect_wide) begin
        frequency_step <= {rotation[13], rotation, 1'b0};
      end else begin
        frequency_step <= {rotation, 2'b0};
      end
    end
  end

  // REFERENCE ANGLE
  logic [14:0] error_absolute;

  assign error_absolute = detect_error < 0 ? 15'(-15'(detect_error)) : 15'(detect_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= detect_valid;
    end
  end

  always_ff @(posedge clk) begin
    angle_tag <= detect_tag;
    angle <= detect_tag[0] ? detect_phi : detect_phi - 16'(detect_error);
    error_magnitude <= mod8 ? 14'(error_absolute << 1) : 14'(error_absolute);
  end

endmodule

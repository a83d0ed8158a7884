// Pipelined vectoring CORDIC giving the 16-bit angle of each equalizer output.
module tps_cordic #(
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [11:0]  in_re,
  input  logic signed [11:0]  in_im,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0]         angle
);

  localparam int ITERATIONS = 10;
  localparam int STAGES = ITERATIONS / 2;
  localparam logic [15:0] ATAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  logic                valid [STAGES + 1];
  logic [TAG_BITS-1:0] tag [STAGES + 1];
  logic signed [15:0]  x [STAGES + 1];
  logic signed [15:0]  y [STAGES + 1];
  logic [15:0]         z [STAGES + 1];

  // QUADRANT PRE-ROTATION
  always_ff @(posedge clk) begin
    if (in_re < 0) begin
      x[0] <= -(16'(in_re) <<< 2);
      y[0] <= -(16'(in_im) <<< 2);
      z[0] <= 16'h8000;
    end else begin
      x[0] <= 16'(in_re) <<< 2;
      y[0] <= 16'(in_im) <<< 2;
      z[0] <= 16'h0000;
    end
    tag[0] <= in_tag;
  end

  // TWO ITERATIONS A STAGE
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      logic signed [15:0] x_mid;
      logic signed [15:0] y_mid;
      logic [15:0]        z_mid;
      if (y[s] >= 0) begin
        x_mid = x[s] + (y[s] >>> (2 * s));
        y_mid = y[s] - (x[s] >>> (2 * s));
        z_mid = z[s] + ATAN[2 * s];
      end else begin
        x_mid = x[s] - (y[s] >>> (2 * s));
        y_mid = y[s] + (x[s] >>> (2 * s));
        z_mid = z[s] - ATAN[2 * s];
      end
      if (y_mid >= 0) begin
        x[s + 1] <= x_mid + (y_mid >>> (2 * s + 1));
        y[s + 1] <= y_mid - (x_mid >>> (2 * s + 1));
        z[s + 1] <= z_mid + ATAN[2 * s + 1];
      end else begin
        x[s + 1] <= x_mid - (y_mid >>> (2 * s + 1));
        y[s + 1] <= y_mid + (x_mid >>> (2 * s + 1));
        z[s + 1] <= z_mid - ATAN[2 * s + 1];
      end
      tag[s + 1] <= tag[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 0; s < STAGES; s++) begin
        valid[s + 1] <= valid[s];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];
  assign angle = z[STAGES];

endmodule

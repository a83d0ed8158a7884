// Sequential unsigned restoring divider, one quotient bit a cycle.
module tps_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] numerator,
  input  logic [23:0] denominator,
  output logic        done,
  output logic [31:0] quotient       // low bits, the caller keeps the true quotient below 2^32
);

  logic [47:0] dividend;
  logic [24:0] partial;
  logic [24:0] shifted;
  logic [23:0] divisor;
  logic [5:0]  count;
  logic        busy;
  logic        fits;

  assign shifted = {partial[23:0], dividend[47]};
  assign fits    = shifted >= {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= 6'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= 6'd47;
      end else if (busy) begin
        count <= count - 6'd1;
        if (count == 6'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dividend <= numerator;
      divisor  <= denominator;
      partial  <= 25'd0;
      quotient <= 32'd0;
    end else if (busy) begin
      dividend <= {dividend[46:0], 1'b0};
      partial  <= fits ? shifted - {1'b0, divisor} : shifted;
      quotient <= {quotient[30:0], fits};
    end
  end

endmodule

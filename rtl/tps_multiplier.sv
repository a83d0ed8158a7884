// Sequential unsigned 16 x 16 multiplier, one partial product a cycle.
module tps_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic        done,
  output logic [31:0] product
);

  logic [15:0] factor;
  logic [15:0] bits_left;
  logic [4:0]  count;
  logic        busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= 5'd15;
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Product shifts right while the multiplier's bits are consumed from the bottom
  logic [16:0] partial;

  assign partial = {1'b0, product[31:16]} + (bits_left[0] ? {1'b0, factor} : 17'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      factor    <= multiplicand;
      bits_left <= multiplier;
      product   <= 32'd0;
    end else if (busy) begin
      bits_left <= bits_left >> 1;
      product   <= {partial, product[15:1]};
    end
  end

endmodule

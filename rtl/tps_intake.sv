// Channelizer sample intake, tune word and settling count.
module tps_intake (
  input  logic        clk,
  input  logic        rst_n,

  // CHANNELIZER PINS
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        tune_strobe,
  output logic [23:0] tune_word,

  // TUNE CONTROL
  input  logic        tune_req,
  input  logic        tune_by_span,
  input  logic [3:0]  tune_span,
  input  logic [23:0] tune_freq,
  input  logic [15:0] settle,
  output logic        settled,

  // SAMPLE STREAM
  output logic        in_valid,
  output logic [11:0] in_i,
  output logic [11:0] in_q
);

  localparam logic [23:0] SPAN_BASE = 24'd4044800;  // span 0 centre, 987.5 MHz

  // PIN REGISTERS
  logic        pin_valid;
  logic [11:0] pin_i;
  logic [11:0] pin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
  end

  // TUNE WORD
  // Span step of 307,200 (75 MHz) is 2^18 + 2^15 + 2^13 + 2^12
  logic [23:0] span_word;

  assign span_word = SPAN_BASE
                   + ({20'd0, tune_span} << 18)
                   + ({20'd0, tune_span} << 15)
                   + ({20'd0, tune_span} << 13)
                   + ({20'd0, tune_span} << 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_word   <= 24'd0;
      tune_strobe <= 1'b0;
    end else begin
      tune_strobe <= tune_req;
      if (tune_req) begin
        tune_word <= tune_by_span ? span_word : tune_freq;
      end
    end
  end

  // SETTLING COUNT
  // Nothing is settled after reset until the first tune strobe
  logic [15:0] settle_count;
  logic        tuned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 16'd0;
      tuned        <= 1'b0;
      settled      <= 1'b0;
    end else if (tune_req) begin
      settle_count <= settle;
      tuned        <= 1'b1;
      settled      <= 1'b0;
    end else if (settle_count != 16'd0) begin
      settle_count <= settle_count - 16'd1;
    end else begin
      settled <= tuned;
    end
  end

  // SAMPLE STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_valid & settled;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= pin_i;
    in_q <= pin_q;
  end

endmodule

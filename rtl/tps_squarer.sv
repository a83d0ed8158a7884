// Complex squarer for the level measurement and the refinement block, |x|^2 or x^M by repeated squaring.
module tps_squarer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  input  logic [1:0]         in_passes,  // 0 gives |x|^2, 2 or 3 give x^4 or x^8
  input  logic               in_tag,
  output logic               out_valid,
  output logic               out_tag,
  output logic [23:0]        out_power,
  output logic [4:0]         out_exponent,  // leading one of out_power, 0 for 0
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic [5:0]         out_shift,  // normalization shifts of all passes added
  output logic               overflow   // a sample left before its last pass, held until clear
);

  // INPUT QUEUE
  // Repeated squaring takes one pipeline slot per pass, so a short queue absorbs
  // the uneven output spacing of the resampler
  localparam int DEPTH = 4;

  logic [26:0] queue [DEPTH];
  logic [3:0]  queue_head;      // one-hot
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_pop;
  logic        overrun;
  logic        cut;

  assign queue_full = queue_count == 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 4'b0001;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      overrun     <= 1'b0;
    end else if (clear) begin
      queue_head  <= 4'b0001;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      overrun     <= 1'b0;
    end else begin
      if (in_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= {queue_head[2:0], queue_head[3]};
      end
      queue_count <= queue_count + 3'(in_valid) - 3'(queue_pop);
      if (cut) begin
        overrun <= 1'b1;
      end
    end
  end

  assign overflow = overrun | cut;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[queue_tail] <= {in_tag, in_passes, in_re, in_im};
    end
  end

  // PIPELINE
  logic               valid0;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic [1:0]         passes0;
  logic [1:0]         passes1;
  logic [1:0]         passes2;
  logic [1:0]         passes3;
  logic [5:0]         shift0;
  logic [5:0]         shift1;
  logic [5:0]         shift2;
  logic [5:0]         shift3;
  logic               tag0;
  logic               tag1;
  logic               tag2;
  logic               tag3;
  logic signed [11:0] b0;
  logic signed [12:0] left0;
  logic signed [12:0] right0;
  logic signed [11:0] other0;
  logic signed [19:0] first_low1;
  logic signed [19:0] first_high1;
  logic signed [19:0] second_low1;
  logic signed [19:0] second_high1;
  logic signed [25:0] first1;
  logic signed [25:0] second1;
  logic [23:0]        power2;
  logic signed [24:0] re2;
  logic signed [24:0] im2;
  logic [23:0]        power3;
  logic [4:0]         exponent2;
  logic [4:0]         exponent3;
  logic signed [11:0] re3;
  logic signed [11:0] im3;
  logic               again;
  logic [24:0]        magnitude_bits;
  logic [4:0]         shift;
  logic signed [11:0] re2_norm;
  logic signed [11:0] im2_norm;

  // Two products serve both modes: a^2 and b^2 for the power, (a + b)(a - b) and ab for the square
  logic signed [11:0] source_a;
  logic signed [11:0] source_b;
  logic [1:0]         source_passes;
  logic [5:0]         source_shift;
  logic               source_tag;

  // The head pointer is one-hot so the read is a narrow AND-OR with light select loads
  logic [26:0] queue_front;

  always_comb begin
    queue_front = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_front = queue_front | (queue_head[entry] ? queue[entry] : 27'd0);
    end
  end

  always_comb begin
    if (again) begin
      source_a      = re3;
      source_b      = im3;
      source_passes = passes3 - 2'd1;
      source_shift  = shift3;
      source_tag    = tag3;
    end else begin
      {source_tag, source_passes, source_a, source_b} = queue_front;
      source_shift = 6'd0;
    end
  end

  // A sample that needs another squaring goes round before a queued one. When the queue is full
  // it leaves early instead, and so does every sample after it until clear, so that the queue
  // is read in that cycle and no input is lost or written over an unread entry.
  assign cut       = valid3 && passes3 > 2'd1 && (queue_full || overrun);
  assign again     = valid3 && passes3 > 2'd1 && !cut;
  assign queue_pop = !again && queue_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (clear) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid0 <= again | queue_pop;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    left0   <= (source_passes == 2'd0) ? 13'(source_a) : 13'(source_a) + 13'(source_b);
    right0  <= (source_passes == 2'd0) ? 13'(source_a) : 13'(source_a) - 13'(source_b);
    other0  <= (source_passes == 2'd0) ? source_b : source_a;
    b0      <= source_b;
    passes0 <= source_passes;
    shift0  <= source_shift;
    tag0    <= source_tag;

    first_low1   <= low_product(left0, right0[5:0]);
    first_high1  <= high_product(left0, right0[12:6]);
    second_low1  <= low_product(13'(other0), b0[5:0]);
    second_high1 <= high_product(13'(other0), 7'($signed(b0[11:6])));
    passes1      <= passes0;
    shift1       <= shift0;
    tag1         <= tag0;

    power2  <= 24'(first_low1) + (24'(first_high1) <<< 6) + 24'(second_low1) + (24'(second_high1) <<< 6);
    re2     <= 25'(first1);
    im2     <= 25'(second1) <<< 1;
    passes2 <= passes1;
    shift2  <= shift1;
    tag2    <= tag1;

    power3    <= power2;
    exponent3 <= exponent2;
    re3       <= re2_norm;
    im3       <= im2_norm;
    passes3   <= passes2;
    shift3    <= shift2 + 6'(shift);
    tag3      <= tag2;
  end

  // PARTIAL PRODUCTS
  // Each product is kept as two partial products of gated shifts and summed in the
  // next stage, because the Booth multiplier's own ripple adder does not fit a cycle
  function automatic logic signed [19:0] low_product(logic signed [12:0] value, logic [5:0] bits);
    logic signed [19:0] total;
    total = '0;
    for (int k = 0; k < 6; k++) begin
      total = total + (bits[k] ? 20'(value) <<< k : 20'sd0);
    end
    return total;
  endfunction

  function automatic logic signed [19:0] high_product(logic signed [12:0] value, logic signed [6:0] bits);
    logic signed [19:0] total;
    total = bits[6] ? -(20'(value) <<< 6) : 20'sd0;
    for (int k = 0; k < 6; k++) begin
      total = total + (bits[k] ? 20'(value) <<< k : 20'sd0);
    end
    return total;
  endfunction

  assign first1  = 26'(first_low1) + (26'(first_high1) <<< 6);
  assign second1 = 26'(second_low1) + (26'(second_high1) <<< 6);

  // NORMALIZATION
  // Both parts shift right together until they fit 11 bits, which keeps the
  // phase and stops x^8 from overflowing or fading
  assign magnitude_bits = (re2 ^ {25{re2[24]}}) | (im2 ^ {25{im2[24]}});

  always_comb begin
    shift = 5'd0;
    for (int bit_index = 10; bit_index < 25; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        shift = 5'(bit_index - 9);
      end
    end
  end

  assign re2_norm = 12'(re2 >>> shift);
  assign im2_norm = 12'(im2 >>> shift);

  // LEADING ONE
  always_comb begin
    exponent2 = 5'd0;
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      if (power2[bit_index]) begin
        exponent2 = 5'(bit_index);
      end
    end
  end

  // OUTPUT
  assign out_valid    = valid3 && !again;
  assign out_tag      = tag3;
  assign out_power    = power3;
  assign out_exponent = exponent3;
  assign out_re       = re3;
  assign out_im       = im3;
  assign out_shift    = shift3;

endmodule

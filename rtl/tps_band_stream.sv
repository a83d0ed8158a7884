// Reads band bins in order and emits the smoothed value s[b] = (p[b-1] + 2 p[b] + p[b+1] + 2) >> 2.
module tps_band_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic [11:0] first_bin,     // emitted range
  input  logic [11:0] last_bin,
  input  logic [11:0] range_first,   // scanned range, p replicates its edge bins
  input  logic [11:0] range_last,

  // BAND MEMORY CLIENT
  output logic        band_req,
  output logic [9:0]  band_addr,
  input  logic        band_gnt,
  input  logic        band_rvalid,
  input  logic [63:0] band_rdata,

  // SMOOTHED BINS
  output logic        s_valid,
  output logic        s_last,
  output logic [11:0] s_bin,
  output logic [15:0] s_value,
  output logic [15:0] p_value        // the unsmoothed bin s_bin
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    ASK,
    WAIT
  } state_t;

  state_t             state;
  logic signed [13:0] fetch_bin;     // runs from first_bin - 1 to last_bin + 1
  logic [11:0]        fetch_clamped;
  logic [11:0]        end_bin;
  logic [9:0]         word_addr;
  logic [63:0]        word_data;
  logic               word_valid;
  logic [15:0]        bin_value;
  logic [15:0]        window_0;
  logic [15:0]        window_1;
  logic [1:0]         window_fill;
  logic [17:0]        weighted;

  // FETCH ADDRESS
  always_comb begin
    if (fetch_bin < $signed({2'b00, range_first})) begin
      fetch_clamped = range_first;
    end else if (fetch_bin > $signed({2'b00, range_last})) begin
      fetch_clamped = range_last;
    end else begin
      fetch_clamped = 12'(fetch_bin);
    end
  end

  assign bin_value = word_data[16 * fetch_clamped[1:0] +: 16];
  assign weighted  = 18'(window_0) + (18'(window_1) << 1) + 18'(bin_value) + 18'd2;

  // WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      band_req    <= 1'b0;
      word_valid  <= 1'b0;
      window_fill <= 2'd0;
      s_valid     <= 1'b0;
      s_last      <= 1'b0;
    end else begin
      s_valid <= 1'b0;
      s_last  <= 1'b0;
      if (stop) begin
        state    <= IDLE;
        band_req <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              fetch_bin   <= $signed({2'b00, first_bin}) - 14'sd1;
              end_bin     <= last_bin;
              word_valid  <= 1'b0;
              window_fill <= 2'd0;
              state       <= WALK;
            end
          end

          WALK: begin
            if (word_valid && word_addr == fetch_clamped[11:2]) begin
              window_0 <= window_1;
              window_1 <= bin_value;
              if (window_fill != 2'd2) begin
                window_fill <= window_fill + 2'd1;
              end else begin
                s_valid <= 1'b1;
                s_bin   <= 12'(fetch_bin - 14'sd1);
                s_value <= weighted[17:2];
                p_value <= window_1;
                s_last  <= fetch_bin == $signed({2'b00, end_bin}) + 14'sd1;
              end
              if (window_fill == 2'd2 && fetch_bin == $signed({2'b00, end_bin}) + 14'sd1) begin
                state <= IDLE;
              end else begin
                fetch_bin <= fetch_bin + 14'sd1;
              end
            end else begin
              band_req  <= 1'b1;
              band_addr <= fetch_clamped[11:2];
              state     <= ASK;
            end
          end

          ASK: begin
            if (band_gnt) begin
              band_req  <= 1'b0;
              word_addr <= band_addr;
              state     <= WAIT;
            end
          end

          WAIT: begin
            if (band_rvalid) begin
              word_data  <= band_rdata;
              word_valid <= 1'b1;
              state      <= WALK;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule

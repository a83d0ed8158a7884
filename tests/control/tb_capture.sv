// Capture testbench: plays a sample file into tps_capture and logs every memory word and refinement sample.
module tb_capture;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        cap_start = 1'b0;
  logic [1:0]  cap_job = '0;
  logic        cap_half = 1'b0;
  logic        cap_mod8 = 1'b0;
  logic [2:0]  cap_decim = '0;
  logic [23:0] cap_step = '0;
  logic [23:0] cap_nco_step = '0;
  logic        cap_done;
  logic        cap_overrun;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        cap_wr_en;
  logic        cap_wr_half;
  logic [9:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;

  always #5 clk = ~clk;

  tps_capture dut (.*);

  integer stim;
  integer log_file;
  integer job;
  integer half;
  integer mod8;
  integer decim;
  integer step;
  integer nco_step;
  integer count;
  integer gap;
  integer sample_i;
  integer sample_q;
  integer cycles;
  integer fed;
  logic   finished = 1'b0;
  integer queue_peak = 0;
  string  stim_name;
  string  log_name;

  // LOG
  always @(posedge clk) begin
    if (rst_n) begin
      if (cap_wr_en) begin
        $fdisplay(log_file, "W %0d %0d %016h", cap_wr_half, cap_wr_addr, cap_wr_data);
      end
      if (ref_valid) begin
        $fdisplay(log_file, "R %0d %0d", $signed(ref_i), $signed(ref_q));
      end
      if (dut.u_squarer.overflow) begin
        $fdisplay(log_file, "O");
      end
      if (dut.u_squarer.queue_count > queue_peak) begin
        queue_peak <= dut.u_squarer.queue_count;
      end
      if (cap_done) begin
        finished <= 1'b1;
      end
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("FAIL missing +stim or +log");
      $finish;
    end
    stim     = $fopen(stim_name, "r");
    log_file = $fopen(log_name, "w");
    if (stim == 0 || log_file == 0) begin
      $display("FAIL cannot open files");
      $finish;
    end
    void'($fscanf(stim, "%d %d %d %d %d %d %d", job, half, mod8, decim, step, nco_step, count));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    cap_job      <= 2'(job);
    cap_half     <= 1'(half);
    cap_mod8     <= 1'(mod8);
    cap_decim    <= 3'(decim);
    cap_step     <= 24'(step);
    cap_nco_step <= 24'(nco_step);
    cap_start    <= 1'b1;
    @(posedge clk);
    cap_start <= 1'b0;
    cycles = 0;
    fed    = 0;
    while (!finished && fed < count) begin
      void'($fscanf(stim, "%d %d %d", gap, sample_i, sample_q));
      in_valid <= 1'b0;
      repeat (gap) @(posedge clk);
      in_valid <= 1'b1;
      in_i     <= 12'(sample_i);
      in_q     <= 12'(sample_q);
      @(posedge clk);
      fed = fed + 1;
    end
    in_valid <= 1'b0;
    repeat (200) @(posedge clk);
    if (finished) begin
      $fdisplay(log_file, "D %0d %0d", fed, cap_overrun);
    end else begin
      $fdisplay(log_file, "T %0d", fed);
    end
    $fdisplay(log_file, "Q %0d", queue_peak);
    $fclose(log_file);
    $finish;
  end

endmodule

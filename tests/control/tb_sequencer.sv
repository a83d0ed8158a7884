// Sequencer testbench: real intake and finder, stand-ins for spectrum, capture, demodulator and table.
module tb_sequencer;

  import tps_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  integer now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // DUT NETS
  tps_cfg_t     cfg;
  logic         cmd_valid = 1'b0;
  logic         cmd_kind = 1'b0;
  logic         seq_idle;
  logic         evt_valid;
  logic         evt_kind;
  logic [6:0]   stat_entry_count;
  logic [15:0]  stat_frame_max;
  logic [15:0]  stat_demod_max;
  logic         fab_in_reset = 1'b0;
  logic         fft_clk_en;
  logic         capture_clk_en;
  logic         demod_clk_en;
  logic         smp_valid = 1'b0;
  logic [11:0]  smp_i = '0;
  logic [11:0]  smp_q = '0;
  logic         tune_strobe;
  logic [23:0]  tune_word;
  logic         tune_req;
  logic         tune_by_span;
  logic [3:0]   tune_span;
  logic [23:0]  tune_freq;
  logic         settled;
  logic         in_valid;
  logic [11:0]  in_i;
  logic [11:0]  in_q;
  logic         spec_start;
  logic [1:0]   spec_mode;
  logic [3:0]   spec_span;
  logic [2:0]   spec_avg_log2;
  logic         spec_frame_tick = 1'b0;
  logic         spec_done = 1'b0;
  logic [9:0]   spec_peak_bin = '0;
  logic         cap_start;
  logic [1:0]   cap_job;
  logic         cap_half;
  logic         cap_mod8;
  logic [2:0]   cap_decim;
  logic [23:0]  cap_step;
  logic [23:0]  cap_nco_step;
  logic         cap_done = 1'b0;
  logic         cap_overrun = 1'b0;
  logic         ref_valid = 1'b0;
  logic         dem_start;
  logic         dem_half;
  logic         dem_mod8;
  logic         dem_done = 1'b0;
  logic [31:0]  dem_err_sum = '0;
  logic [31:0]  dem_sig_sum = '0;
  logic         dem_locked = 1'b0;
  logic         fd_start;
  logic         fd_abort;
  logic [3:0]   fd_span_first;
  logic [3:0]   fd_span_last;
  logic         fd_wr_req;
  logic [5:0]   fd_wr_addr;
  logic [63:0]  fd_wr_data;
  logic         fd_wr_gnt;
  logic         fd_done;
  logic [6:0]   fd_count;
  logic         fd_busy;
  logic         band_fd_req;
  logic [9:0]   band_fd_addr;
  logic         band_fd_gnt;
  logic         band_fd_rvalid;
  logic [63:0]  band_rdata;
  logic         table_sq_req;
  logic         table_sq_we;
  logic [5:0]   table_sq_addr;
  logic [127:0] table_sq_wdata;
  logic [15:0]  table_sq_wbyte;
  logic         table_sq_gnt;
  logic         table_sq_rvalid;
  logic [127:0] table_rdata;

  tps_intake u_intake (
    .clk (clk), .rst_n (rst_n), .smp_valid (smp_valid), .smp_i (smp_i), .smp_q (smp_q),
    .tune_strobe (tune_strobe), .tune_word (tune_word), .tune_req (tune_req), .tune_by_span (tune_by_span),
    .tune_span (tune_span), .tune_freq (tune_freq), .settle (cfg.settle), .settled (settled),
    .in_valid (in_valid), .in_i (in_i), .in_q (in_q)
  );

  tps_finder u_finder (
    .clk (clk), .rst_n (rst_n), .fd_start (fd_start), .fd_abort (fd_abort), .fd_span_first (fd_span_first),
    .fd_span_last (fd_span_last), .fd_threshold (cfg.threshold), .fd_min_width (cfg.min_width),
    .band_fd_req (band_fd_req), .band_fd_addr (band_fd_addr), .band_fd_gnt (band_fd_gnt),
    .band_fd_rvalid (band_fd_rvalid), .band_rdata (band_rdata), .fd_wr_req (fd_wr_req),
    .fd_wr_addr (fd_wr_addr), .fd_wr_data (fd_wr_data), .fd_wr_gnt (fd_wr_gnt), .fd_done (fd_done),
    .fd_count (fd_count), .fd_busy (fd_busy)
  );

  tps_sequencer dut (.*);

  // CLOCK GATES
  logic fft_latch;
  logic capture_latch;
  logic demod_latch;
  logic clk_fft;
  logic clk_capture;
  logic clk_demod;

  always_latch begin
    if (!clk) begin
      fft_latch     = fft_clk_en;
      capture_latch = capture_clk_en;
      demod_latch   = demod_clk_en;
    end
  end

  assign clk_fft     = clk & fft_latch;
  assign clk_capture = clk & capture_latch;
  assign clk_demod   = clk & demod_latch;

  integer log_file;
  string  log_name;
  string  band_name;

  // CHANNELIZER
  always @(posedge clk) begin
    smp_valid <= ($urandom % 100) < 87;
  end

  always @(posedge clk) begin
    if (tune_strobe) begin
      $fdisplay(log_file, "TUNE %0d %0d", now, tune_word);
    end
    if (evt_valid) begin
      $fdisplay(log_file, "EVT %0d %0d %0d", now, evt_kind, stat_entry_count);
    end
  end

  // BAND MEMORY
  logic [63:0] band [1024];
  logic [2:0]  band_pipe = '0;
  logic [9:0]  band_addr_pipe [3];

  assign band_fd_gnt    = band_fd_req;
  assign band_fd_rvalid = band_pipe[2];
  assign band_rdata     = band[band_addr_pipe[2]];

  always @(posedge clk) begin
    band_pipe         <= {band_pipe[1:0], band_fd_gnt};
    band_addr_pipe[0] <= band_fd_addr;
    band_addr_pipe[1] <= band_addr_pipe[0];
    band_addr_pipe[2] <= band_addr_pipe[1];
  end

  // TABLE MEMORY
  logic [127:0] table_mem [64];
  logic [2:0]   table_pipe = '0;
  logic [5:0]   table_addr_pipe [3];

  assign table_sq_gnt    = table_sq_req;
  assign table_sq_rvalid = table_pipe[2];
  assign table_rdata     = table_mem[table_addr_pipe[2]];

  always @(posedge clk) begin
    table_pipe         <= {table_pipe[1:0], table_sq_req & ~table_sq_we};
    table_addr_pipe[0] <= table_sq_addr;
    table_addr_pipe[1] <= table_addr_pipe[0];
    table_addr_pipe[2] <= table_addr_pipe[1];
    if (table_sq_req && table_sq_we) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (table_sq_wbyte[lane]) begin
          table_mem[table_sq_addr][8 * lane +: 8] <= table_sq_wdata[8 * lane +: 8];
        end
      end
      $fdisplay(log_file, "TW %0d %0d %04h %032h", now, table_sq_addr, table_sq_wbyte, table_sq_wdata);
    end
  end

  // SPECTRUM STAND-IN
  integer spec_timer = 0;
  integer spec_frames = 0;
  integer spec_refs = 0;
  integer spec_probes = 0;
  logic   spec_busy = 1'b0;
  logic [1:0] spec_kind = '0;

  // Carrier lines of the offsets step, far from the entry centres
  logic   offset_peaks = 1'b0;
  integer offset_index = 0;
  logic [9:0] offset_carrier [6] = '{10'd205, 10'd524, 10'd600, 10'd37, 10'd1000, 10'd90};

  // The stand-ins share the core reset, as the real units do
  always @(posedge clk_fft or negedge rst_n) begin
    if (!rst_n) begin
      spec_busy       <= 1'b0;
      spec_frame_tick <= 1'b0;
      spec_done       <= 1'b0;
    end else begin
    spec_frame_tick <= 1'b0;
    spec_done       <= 1'b0;
    if (spec_start) begin
      if (spec_busy) begin
        $fdisplay(log_file, "ERR %0d spec_start while busy", now);
      end
      if (spec_mode == 2'd0 && !settled) begin
        $fdisplay(log_file, "ERR %0d spectrum started before settled", now);
      end
      $fdisplay(log_file, "SPEC %0d %0d %0d %0d", now, spec_mode, spec_span, spec_avg_log2);
      spec_busy   <= 1'b1;
      spec_kind   <= spec_mode;
      spec_timer  <= 0;
      spec_frames <= 0;
      spec_refs   <= 0;
    end else if (spec_busy && spec_kind == 2'd0) begin
      spec_timer <= spec_timer + 1;
      if (spec_frames < (1 << spec_avg_log2) && spec_timer == 300 + 20 * (spec_frames % 2)) begin
        spec_frame_tick <= 1'b1;
        spec_frames     <= spec_frames + 1;
        spec_timer      <= 0;
        $fdisplay(log_file, "TICK %0d", now);
      end else if (spec_frames == (1 << spec_avg_log2) && spec_timer == 40) begin
        spec_done <= 1'b1;
        spec_busy <= 1'b0;
      end
    end else if (spec_busy) begin
      if (ref_valid) begin
        spec_refs <= spec_refs + 1;
      end
      if (spec_refs == 1024) begin
        spec_timer <= spec_timer + 1;
        if (spec_timer == 30) begin
          spec_done     <= 1'b1;
          spec_busy     <= 1'b0;
          // Peaks alternate between two sets, so both signs and both orders are exercised
          if (offset_peaks) begin
            spec_peak_bin <= (spec_kind == 2'd1) ? 10'd256 : offset_carrier[offset_index];
            offset_index  <= offset_index + int'(spec_kind[1]);
          end else if (spec_kind == 2'd1) begin
            spec_peak_bin <= spec_probes[0] ? 10'd262 : 10'd250;
          end else begin
            spec_peak_bin <= spec_probes[0] ? 10'd37 : 10'd1020;
            spec_probes   <= spec_probes + 1;
          end
        end
      end
    end
    end
  end

  // CAPTURE STAND-IN
  integer cap_timer = 0;
  integer cap_refs = 0;
  logic   cap_busy = 1'b0;
  logic   cap_filling = 1'b0;
  logic   cap_fill_half = 1'b0;

  // The x^M job numbered overrun_at reports a squarer overrun from its middle until the next start
  integer power_m_jobs = 0;
  integer overrun_at = -1;
  logic   cap_power_m = 1'b0;

  always @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy    <= 1'b0;
      cap_filling <= 1'b0;
      cap_done    <= 1'b0;
      cap_overrun <= 1'b0;
      ref_valid   <= 1'b0;
    end else begin
    cap_done  <= 1'b0;
    ref_valid <= 1'b0;
    if (cap_start) begin
      if (cap_busy) begin
        $fdisplay(log_file, "ERR %0d cap_start while busy", now);
      end
      $fdisplay(log_file, "CAP %0d %0d %0d %0d %0d %0d %0d", now, cap_job, cap_half, cap_mod8, cap_decim, cap_step, cap_nco_step);
      cap_busy      <= 1'b1;
      cap_filling   <= cap_job == 2'd0;
      cap_fill_half <= cap_half;
      cap_timer     <= 0;
      cap_refs      <= 0;
      cap_overrun   <= 1'b0;
      cap_power_m   <= cap_job == 2'd2;
      power_m_jobs  <= power_m_jobs + int'(cap_job == 2'd2);
    end else if (cap_busy) begin
      cap_timer <= cap_timer + 1;
      if (cap_power_m && cap_timer == 400 && power_m_jobs - 1 == overrun_at) begin
        cap_overrun <= 1'b1;
        $fdisplay(log_file, "OVERRUN %0d", now);
      end
      if (cap_filling && cap_timer == 500) begin
        cap_done    <= 1'b1;
        cap_busy    <= 1'b0;
        cap_filling <= 1'b0;
      end else if (!cap_filling && cap_timer > 290 && cap_timer % 3 == 0 && cap_refs < 1024) begin
        ref_valid <= 1'b1;
        cap_refs  <= cap_refs + 1;
      end else if (!cap_filling && cap_refs == 1024) begin
        cap_done <= 1'b1;
        cap_busy <= 1'b0;
      end
    end
    end
  end

  // DEMODULATOR STAND-IN
  integer dem_timer = 0;
  integer dem_runs = 0;
  logic   dem_busy = 1'b0;

  always @(posedge clk_demod or negedge rst_n) begin
    if (!rst_n) begin
      dem_busy <= 1'b0;
      dem_done <= 1'b0;
    end else begin
    dem_done <= 1'b0;
    if (dem_start) begin
      if (dem_busy) begin
        $fdisplay(log_file, "ERR %0d dem_start while busy", now);
      end
      $fdisplay(log_file, "DSTART %0d %0d %0d", now, dem_half, dem_mod8);
      dem_busy  <= 1'b1;
      dem_timer <= 1;
    end else if (dem_busy) begin
      dem_timer <= dem_timer + 1;
      if (dem_timer == 700 + 13 * (dem_runs % 3)) begin
        dem_done    <= 1'b1;
        dem_busy    <= 1'b0;
        dem_err_sum <= 32'h1000 + dem_runs;
        dem_sig_sum <= 32'h20000 + dem_runs;
        dem_locked  <= dem_runs[0];
        dem_runs    <= dem_runs + 1;
        $fdisplay(log_file, "DDONE %0d", now + 1);
      end
    end
    end
  end

  // The demodulator must never read the half that is being filled
  always @(posedge clk) begin
    if (dem_busy && cap_filling && dem_half == cap_fill_half) begin
      $fdisplay(log_file, "ERR %0d demodulator on the half being filled", now);
    end
  end

  // HELPERS
  task automatic command(input logic kind);
    wait (seq_idle);
    @(posedge clk);
    cmd_kind  <= kind;
    cmd_valid <= 1'b1;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic wait_event(input integer limit);
    integer waited;
    waited = 0;
    while (!evt_valid && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!evt_valid) begin
      $fdisplay(log_file, "ERR %0d no completion event", now);
    end
    @(posedge clk);
  endtask

  task automatic dump(input string label);
    for (int entry = 0; entry < 64; entry++) begin
      $fdisplay(log_file, "DUMP %s %0d %032h", label, entry, table_mem[entry]);
    end
  endtask

  task automatic set_modulation(input integer entry, input integer modulation);
    table_mem[entry][57:56] = 2'(modulation);
  endtask

  task automatic fabric_reset(input integer length);
    $fdisplay(log_file, "FAB %0d", now);
    fab_in_reset <= 1'b1;
    repeat (80) @(posedge clk);
    dump("abort");
    repeat (length > 80 ? length - 80 : 0) @(posedge clk);
    fab_in_reset <= 1'b0;
    wait (seq_idle);
    $fdisplay(log_file, "IDLE %0d", now);
  endtask

  task automatic set_modulations();
    set_modulation(0, 1);
    set_modulation(1, 0);
    set_modulation(2, 0);
    set_modulation(3, 2);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("log=%s", log_name) || !$value$plusargs("band=%s", band_name)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    log_file = $fopen(log_name, "w");
    $readmemh(band_name, band);
    for (int entry = 0; entry < 64; entry++) begin
      table_mem[entry] = {$urandom, $urandom, $urandom, $urandom};
    end
    cfg             = '0;
    cfg.span_first  = 4'd0;
    cfg.span_last   = 4'd15;
    cfg.avg_log2    = 3'd2;
    cfg.settle      = 16'd20;
    cfg.threshold   = 16'h0200;
    cfg.min_width   = 8'd3;
    cfg.refine_kbd  = 16'd8000;
    cfg.entry_first = 6'd0;
    cfg.entry_count = 7'd0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    $fdisplay(log_file, "STEP scan %0d", now);
    command(1'b0);
    wait_event(200000);
    dump("scan");

    set_modulations();
    $fdisplay(log_file, "STEP measure %0d", now);
    command(1'b1);
    wait_event(400000);
    dump("measure");
    $fdisplay(log_file, "STATS %0d %0d", stat_frame_max, stat_demod_max);

    $fdisplay(log_file, "STEP abort_scan %0d", now);
    command(1'b0);
    repeat (3000) @(posedge clk);
    fabric_reset(100);

    $fdisplay(log_file, "STEP rescan %0d", now);
    command(1'b0);
    wait_event(200000);
    dump("rescan");

    set_modulations();
    $fdisplay(log_file, "STEP abort_measure %0d", now);
    command(1'b1);
    wait (dem_busy);
    repeat (100) @(posedge clk);
    fabric_reset(90);

    $fdisplay(log_file, "STEP abort_idle %0d", now);
    for (int entry = 0; entry < 10; entry++) begin
      table_mem[entry][58] = 1'b1;
    end
    fabric_reset(85);

    $fdisplay(log_file, "STEP start_in_reset %0d", now);
    fab_in_reset <= 1'b1;
    @(posedge clk);
    cmd_kind  <= 1'b0;
    cmd_valid <= 1'b1;
    @(posedge clk);
    cmd_valid <= 1'b0;
    repeat (100) @(posedge clk);
    fab_in_reset <= 1'b0;
    wait (seq_idle);
    repeat (100) @(posedge clk);

    // Core reset of four cycles during a measurement, then a scan command in the first cycle after it
    $fdisplay(log_file, "STEP core_reset %0d", now);
    command(1'b0);
    wait_event(200000);
    set_modulations();
    command(1'b1);
    wait (dem_busy);
    repeat (50) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n     <= 1'b1;
    cmd_kind  <= 1'b0;
    cmd_valid <= 1'b1;
    @(posedge clk);
    cmd_valid <= 1'b0;
    $fdisplay(log_file, "RELEASE %0d %0d", now, seq_idle);
    wait_event(200000);
    dump("core_reset");

    $fdisplay(log_file, "STEP reversed %0d", now);
    cfg.span_first = 4'd5;
    cfg.span_last  = 4'd2;
    command(1'b0);
    wait_event(200000);
    dump("reversed");

    // Refined centres 800 kHz up, near the lower end of the QPSK range, and 8PSK 1.2 MHz down
    $fdisplay(log_file, "STEP offsets %0d", now);
    for (int entry = 0; entry < 64; entry++) begin
      table_mem[entry][58] = 1'b0;
    end
    table_mem[0][63:0] = {5'd0, 1'b1, 2'd0, 16'd4000, 16'd0, 24'd6000000};
    table_mem[1][63:0] = {5'd0, 1'b1, 2'd0, 16'd7900, 16'd0, 24'd5000000};
    table_mem[2][63:0] = {5'd0, 1'b1, 2'd1, 16'd6000, 16'd0, 24'd7000000};
    offset_peaks    = 1'b1;
    cfg.entry_first = 6'd0;
    cfg.entry_count = 7'd3;
    command(1'b1);
    wait_event(400000);
    dump("offsets");

    // Refinement limits at REFINE_CFG 9,000: 8PSK at 8,900, 7,990 and 8,000 kBd, QPSK at 8,900 kBd, and an 8PSK
    // entry of 7,000 kBd whose x^8 job overruns
    $fdisplay(log_file, "STEP limits %0d", now);
    table_mem[0][63:0] = {5'd0, 1'b1, 2'd1, 16'd8900, 16'd0, 24'd6000000};
    table_mem[1][63:0] = {5'd0, 1'b1, 2'd1, 16'd7990, 16'd0, 24'd5000000};
    table_mem[2][63:0] = {5'd0, 1'b1, 2'd0, 16'd8900, 16'd0, 24'd7000000};
    table_mem[3][63:0] = {5'd0, 1'b1, 2'd1, 16'd7000, 16'd0, 24'd8000000};
    table_mem[4][63:0] = {5'd0, 1'b1, 2'd1, 16'd8000, 16'd0, 24'd9000000};
    cfg.refine_kbd  = 16'd9000;
    cfg.entry_count = 7'd5;
    overrun_at      = power_m_jobs + 2;
    command(1'b1);
    wait_event(400000);
    dump("limits");

    $fdisplay(log_file, "END %0d", now);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #20000000;
    $fdisplay(log_file, "ERR timeout");
    $fclose(log_file);
    $finish;
  end

endmodule

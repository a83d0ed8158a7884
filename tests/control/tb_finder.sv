// Finder testbench: band memory and table stand-ins with random stalls, entries logged for comparison.
module tb_finder;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fd_start = 1'b0;
  logic        fd_abort = 1'b0;
  logic [3:0]  fd_span_first = '0;
  logic [3:0]  fd_span_last = '0;
  logic [15:0] fd_threshold = '0;
  logic [7:0]  fd_min_width = '0;
  logic        band_fd_req;
  logic [9:0]  band_fd_addr;
  logic        band_fd_gnt;
  logic        band_fd_rvalid;
  logic [63:0] band_rdata;
  logic        fd_wr_req;
  logic [5:0]  fd_wr_addr;
  logic [63:0] fd_wr_data;
  logic        fd_wr_gnt;
  logic        fd_done;
  logic [6:0]  fd_count;
  logic        fd_busy;

  always #5 clk = ~clk;

  tps_finder dut (.*);

  // BAND MEMORY, THREE CYCLES FROM GRANT TO DATA
  logic [63:0] band [1024];
  logic [2:0]  valid_pipe = '0;
  logic [9:0]  addr_pipe [3];
  logic        band_block = 1'b0;
  logic        table_block = 1'b0;

  assign band_fd_gnt = band_fd_req & ~band_block;
  assign fd_wr_gnt   = fd_wr_req & ~table_block;

  always @(posedge clk) begin
    band_block  <= ($urandom % 4) == 0;
    table_block <= ($urandom % 3) == 0;
    valid_pipe  <= {valid_pipe[1:0], band_fd_gnt};
    addr_pipe[0] <= band_fd_addr;
    addr_pipe[1] <= addr_pipe[0];
    addr_pipe[2] <= addr_pipe[1];
  end

  assign band_fd_rvalid = valid_pipe[2];
  assign band_rdata     = valid_pipe[2] ? band[addr_pipe[2]] : 64'hx;

  integer log_file;
  integer first;
  integer last;
  integer threshold;
  integer width;
  integer abort_at;
  integer cycles;
  string  band_name;
  string  log_name;

  always @(posedge clk) begin
    if (fd_wr_req && fd_wr_gnt) begin
      $fdisplay(log_file, "E %0d %016h", fd_wr_addr, fd_wr_data);
    end
  end

  task automatic run_finder(input integer stop_after);
    fd_start <= 1'b1;
    @(posedge clk);
    fd_start <= 1'b0;
    cycles = 0;
    while (!fd_done && cycles < 400000 && !(stop_after > 0 && cycles == stop_after)) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("band=%s", band_name) || !$value$plusargs("log=%s", log_name)
        || !$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last)
        || !$value$plusargs("threshold=%d", threshold) || !$value$plusargs("width=%d", width)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    if (!$value$plusargs("abort=%d", abort_at)) begin
      abort_at = 0;
    end
    $readmemh(band_name, band);
    log_file      = $fopen(log_name, "w");
    fd_span_first = 4'(first);
    fd_span_last  = 4'(last);
    fd_threshold  = 16'(threshold);
    fd_min_width  = 8'(width);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // An aborted run first, which must leave nothing behind for the next one
    if (abort_at > 0) begin
      run_finder(abort_at);
      fd_abort <= 1'b1;
      @(posedge clk);
      fd_abort <= 1'b0;
      repeat (5) @(posedge clk);
      $fdisplay(log_file, "A %0d", fd_busy);
    end

    run_finder(0);
    if (fd_done) begin
      $fdisplay(log_file, "D %0d %0d", fd_count, cycles);
    end else begin
      $fdisplay(log_file, "T %0d", cycles);
    end
    $fclose(log_file);
    $finish;
  end

endmodule

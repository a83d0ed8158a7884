// Unit testbench of the demodulator against the model's sums for one buffer half.
module tb_demod #(
  parameter int TAPS = tps_pkg::EQ_TAPS
);

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    forever #4.35 clk = ~clk;
  end

  tps_pkg::tps_cfg_t cfg;
  logic        dem_start;
  logic        dem_mod8;
  logic        dem_rd_en;
  logic [9:0]  dem_rd_addr;
  logic [63:0] dem_rd_data;
  logic        dem_done;
  logic [31:0] dem_err_sum;
  logic [31:0] dem_sig_sum;
  logic        dem_locked;

  tps_demod #(
    .TAPS (TAPS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg         (cfg),
    .dem_start   (dem_start),
    .dem_half    (1'b0),
    .dem_mod8    (dem_mod8),
    .dem_rd_en   (dem_rd_en),
    .dem_rd_addr (dem_rd_addr),
    .dem_rd_data (dem_rd_data),
    .dem_done    (dem_done),
    .dem_err_sum (dem_err_sum),
    .dem_sig_sum (dem_sig_sum),
    .dem_locked  (dem_locked)
  );

  // CAPTURE MEMORY
  // Same timing as the single-port wrapper: request in cycle n, data from cycle n+3 until the next read.
  logic [63:0] memory [1024];
  logic        read_en [2];
  logic [9:0]  read_addr [2];

  always_ff @(posedge clk) begin
    read_en[0] <= dem_rd_en;
    read_addr[0] <= dem_rd_addr;
    read_en[1] <= read_en[0];
    read_addr[1] <= read_addr[0];
    if (read_en[1]) begin
      dem_rd_data <= memory[read_addr[1]];
    end
  end

  // STIMULUS AND CHECK
  string       name;
  string       directory;
  integer      handle;
  integer      fields;
  logic        mod8;
  logic [23:0] loop_cfg;
  logic [15:0] radius;
  logic [31:0] expected_err;
  logic [31:0] expected_sig;
  logic        expected_locked;
  integer      expected_cycles;
  logic [31:0] least_ratio;                 // 256 sig / err at least, 0 for none
  integer      cycles;
  integer      errors = 0;
  integer      misses = 0;
  bit          listed;

  initial begin
    listed = $test$plusargs("listed");
    if (!$value$plusargs("case=%s", name) || !$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "FAIL missing +case or +dir");
    end
    $readmemh({directory, "/", name, ".mem"}, memory);
    handle = $fopen({directory, "/", name, ".exp"}, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL %s no expectation file", name);
    end
    fields = $fscanf(handle, "%h %h %h %h %h %h %d %h", mod8, loop_cfg, radius, expected_err, expected_sig,
                     expected_locked, expected_cycles, least_ratio);
    $fclose(handle);
    if (fields != 8) begin
      $fatal(1, "FAIL %s expectation file has %0d fields", name, fields);
    end

    dem_start = 1'b0;
    dem_mod8 = 1'b0;
    cfg = '0;
    cfg.carrier_kp = loop_cfg[3:0];
    cfg.carrier_ki = loop_cfg[7:4];
    cfg.timing_kp = loop_cfg[11:8];
    cfg.timing_ki = loop_cfg[15:12];
    cfg.cma_step = loop_cfg[19:16];
    cfg.lms_step = loop_cfg[23:20];
    cfg.cma_radius = radius;

    // Drive after the clock edge, as a register would.
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    dem_start <= 1'b1;
    dem_mod8 <= mod8;
    @(posedge clk);
    dem_start <= 1'b0;
    dem_mod8 <= 1'b0;
    cycles = 1;
    while (!dem_done && cycles < 10000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end

    if (!dem_done) begin
      $display("FAIL %s no dem_done", name);
      errors = errors + 1;
    end
    if (dem_err_sum !== expected_err || dem_sig_sum !== expected_sig || dem_locked !== expected_locked) begin
      $display("FAIL %s err %08h/%08h sig %08h/%08h locked %0d/%0d (rtl/model)", name, dem_err_sum, expected_err,
               dem_sig_sum, expected_sig, dem_locked, expected_locked);
      errors = errors + 1;
    end
    if (64'(dem_sig_sum) * 64'd256 < 64'(dem_err_sum) * 64'(least_ratio)) begin
      $display("%s %s sig %0d err %0d under the least reading, 256 sig / err below %0d", listed ? "MISS" : "FAIL",
               name, dem_sig_sum, dem_err_sum, least_ratio);
      misses = misses + 1;
    end
    if (least_ratio != 0 && !dem_locked) begin
      $display("%s %s not locked where a least reading is set", listed ? "MISS" : "FAIL", name);
      misses = misses + 1;
    end
    if (cycles != expected_cycles || cycles > 4200) begin
      $display("FAIL %s cycles %0d, model %0d, limit 4200", name, cycles, expected_cycles);
      errors = errors + 1;
    end
    $display("FIGURE demod_cycles %0d", cycles);
    // A listed miss still has to match the model exactly; only its reading may fall short, and once it does not,
    // it fails until it is taken off the list.
    if (listed && errors == 0 && misses == 0) begin
      $display("FAIL %s a listed miss reads within its least reading", name);
    end else if (errors == 0 && misses == 0) begin
      $display("PASS %s err %0d sig %0d locked %0d cycles %0d", name, dem_err_sum, dem_sig_sum, dem_locked, cycles);
    end else if (errors == 0 && listed) begin
      $display("LISTED %s err %0d sig %0d locked %0d cycles %0d", name, dem_err_sum, dem_sig_sum, dem_locked, cycles);
    end
    $finish;
  end

endmodule

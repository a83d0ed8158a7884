// Shift testbench that streams a pattern through every scan chain of a tpscan netlist.
module tb_scan_flush;

  localparam int MAX_CYCLES = 65536;

  // SHIFT MODE CONTROLS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:1] core_scan_in = '0;
  logic fab_scan_in = 1'b0;
  wire [7:0] scan_out;

  logic [7:0] pattern [MAX_CYCLES];
  logic [7:0] observed [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string result_file;

  // CLOCKS
  // Both run at the 25 MHz shift rate. clk_fab lags by a quarter period because the domains are asynchronous and
  // no chain may depend on their edges coinciding.
  always #20 clk_core = ~clk_core;

  initial begin
    #10;
    forever #20 clk_fab = ~clk_fab;
  end

  // DESIGN
  tpscan dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({core_scan_in, fab_scan_in}),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .smp_valid     (1'b0),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .tune_strobe   (),
    .tune_word     ()
  );

  // SHIFT
  // Each domain samples scan_out at its falling edge and then drives the next scan_in bit, so observed[k] holds
  // the chain state after k rising edges and a chain of length L returns pattern[k - L].
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "a cycle count of 1 to %0d is needed (+cycles=)", MAX_CYCLES);
    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "no pattern file (+pattern=)");
    if (!$value$plusargs("result=%s", result_file))
      $fatal(1, "no result file (+result=)");
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    fork
      for (int k = 0; k < cycles; k++) begin
        @(negedge clk_core);
        observed[k][7:1] = scan_out[7:1];
        core_scan_in = pattern[k][7:1];
      end
      for (int k = 0; k < cycles; k++) begin
        @(negedge clk_fab);
        observed[k][0] = scan_out[0];
        fab_scan_in = pattern[k][0];
      end
    join

    $writememh(result_file, observed, 0, cycles - 1);
    $display("shift done after %0d cycles", cycles);
    $finish;
  end

endmodule

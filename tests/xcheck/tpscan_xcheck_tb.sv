`timescale 1ns/1ps

module tpscan_xcheck_tb;

  reg         clk_core = 1'b0;
  reg         clk_fab = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_fab_n = 1'b0;
  reg         ahb_hsel = 1'b0;
  reg  [15:0] ahb_haddr = 16'h0;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'h0;
  reg         smp_valid = 1'b0;
  reg  [11:0] smp_i = 12'h0;
  reg  [11:0] smp_q = 12'h0;
  wire        ahb_hreadyout;
  wire        ahb_hready;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;
  wire        tune_strobe;
  wire [23:0] tune_word;
  wire [7:0]  scan_out;

  integer unknowns = 0;
  integer reads = 0;
  integer waits = 0;
  reg     checking = 1'b0;

  always #4.3475 clk_core = ~clk_core;

  // INTERCONNECT
  // HREADY comes from the interconnect's multiplexor, whose data-phase select
  // resets to a default slave with HREADYOUT high. The block's own HREADYOUT is
  // routed back only during one of its data phases.
  reg data_phase_sel;

  assign ahb_hready = data_phase_sel ? ahb_hreadyout : 1'b1;

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n)
      data_phase_sel <= 1'b0;
    else if (ahb_hready)
      data_phase_sel <= ahb_hsel & ahb_htrans[1];
  end

  initial begin
    #3.1;
    forever #10 clk_fab = ~clk_fab;
  end

  tpscan dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .tune_strobe   (tune_strobe),
    .tune_word     (tune_word)
  );

  // CONTROL OUTPUT MONITORS
  always @(posedge clk_fab) begin
    if (checking && (^{ahb_hreadyout, ahb_hresp, irq} === 1'bx)) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("XCHECK unknown at %0.1f ns: ahb_hreadyout %b ahb_hresp %b irq %b", $realtime, ahb_hreadyout,
                 ahb_hresp, irq);
    end
  end

  always @(posedge clk_core) begin
    if (checking && (^{tune_strobe, scan_out} === 1'bx)) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("XCHECK unknown at %0.1f ns: tune_strobe %b scan_out %b", $realtime, tune_strobe, scan_out);
    end
  end

  // STATUS READS
  task read_status;
    begin
      @(posedge clk_fab);
      ahb_hsel <= 1'b1;
      ahb_haddr <= 16'h0008;
      ahb_htrans <= 2'b10;
      @(posedge clk_fab);
      while (ahb_hready !== 1'b1 && waits < 1000) begin
        waits = waits + 1;
        @(posedge clk_fab);
      end
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      @(posedge clk_fab);
      while (ahb_hready !== 1'b1 && waits < 1000) begin
        waits = waits + 1;
        @(posedge clk_fab);
      end
      reads = reads + 1;
    end
  endtask

  // RESETS, THEN TRAFFIC
  initial begin
    repeat (4) @(posedge clk_fab);
    checking = 1'b1;
    repeat (6) @(posedge clk_fab);
    #2 rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (20) @(posedge clk_fab);
    repeat (30) begin
      read_status;
      repeat (8) @(posedge clk_fab);
    end
    repeat (100) @(posedge clk_core) smp_valid <= ~smp_valid;

    if (unknowns != 0) $display("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    if (waits >= 1000) $display("XCHECK FAIL: STATUS reads did not complete");
    if (unknowns == 0 && waits < 1000)
      $display("XCHECK PASS: %0d STATUS reads, no unknown control output after reset", reads);
    $finish;
  end

endmodule

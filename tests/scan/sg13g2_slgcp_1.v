// Functional model of the kit's latch-based clock gate with a test enable.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

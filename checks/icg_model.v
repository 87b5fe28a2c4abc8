// Four-state model of the ASAP7 integrated clock gate, written from its Liberty statetable.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latched;

  // Latch transparent while CLK is low (a latch by design)
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) enable_latched = ENA | SE;

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

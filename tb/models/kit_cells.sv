// Behavioural models of the kit cells that the RTL instantiates, for the
// project's own simulations. The sign-off bench brings its own.

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_buf_4 (
  output wire X,
  input  wire A
);

  assign X = A;

endmodule

// Bench for the ADC model: codes, channel order, enable and hold between edges

module adc_4ch12_tb;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic [47:0] dout;
  logic [47:0] expected;
  int          errors = 0;

  adc_4ch12 u_adc (
    .CLK  (clk),
    .EN   (enable),
    .DOUT (dout),
    .VIN  (4'b0000)
  );

  always #5 clk = ~clk;

  initial begin
    for (int round = 0; round < 12; round++) begin
      @(negedge clk);
      for (int channel = 0; channel < 4; channel++)
        adc_4ch12_stim::level[channel] = 12'((round * 977 + channel * 1361) % 4096);
      if (round == 5)
        adc_4ch12_stim::level[2] = 12'hfff;
      enable = (round % 3) != 2;
      expected = enable ? {adc_4ch12_stim::level[3], adc_4ch12_stim::level[2], adc_4ch12_stim::level[1], adc_4ch12_stim::level[0]} : 48'd0;

      @(posedge clk);
      #1;
      if (dout !== expected) begin
        $error("round %0d: DOUT %h, expected %h", round, dout, expected);
        errors++;
      end

      // a code change between edges must not reach DOUT
      adc_4ch12_stim::level[0] = ~adc_4ch12_stim::level[0];
      #2;
      if (dout !== expected) begin
        $error("round %0d: DOUT moved between edges", round);
        errors++;
      end
    end

    if (errors == 0)
      $display("adc_4ch12 model: 12 samples checked, PASS");
    else
      $display("adc_4ch12 model: %0d errors, FAIL", errors);
    $finish;
  end

endmodule

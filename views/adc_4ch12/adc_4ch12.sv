// Behavioural model of the ADC macro, with its codes from adc_4ch12_stim

module adc_4ch12 (
  input  wire         CLK,
  input  wire         EN,
  output logic [47:0] DOUT,
  input  wire  [3:0]  VIN
);

  always_ff @(posedge CLK) begin
    if (EN)
      DOUT <= {adc_4ch12_stim::level[3], adc_4ch12_stim::level[2], adc_4ch12_stim::level[1], adc_4ch12_stim::level[0]};
    else
      DOUT <= '0;
  end

endmodule

// Clock generator. axi_clk is clk gated on every second edge and adc_clk is
// clk divided by 16, and both are switched back to clk in test mode. The
// three reset synchronizers sit here too. The gate enable and the divider run
// on a reset that only asserts while rst_n and axi_aresetn are both low, so a
// reset of one domain never disturbs either clock.
module clock_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       test_mode,
  output logic       axi_clk,
  output logic       adc_clk,
  output logic       rst_core_n,
  output logic       rst_axi_n,
  output logic       axi_phase,
  output logic [3:0] adc_count
);

  logic both_low_n;
  logic rst_clock_n;
  logic gate_enable;
  logic axi_gated;
  logic adc_divided;

  assign both_low_n = rst_n | axi_aresetn;

  // Reset synchronizers
  reset_sync u_reset_clock (
    .clk         (clk),
    .clear_n     (both_low_n),
    .reset_in_n  (both_low_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_clock_n)
  );

  reset_sync u_reset_core (
    .clk         (clk),
    .clear_n     (both_low_n),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_core_n)
  );

  reset_sync u_reset_axi (
    .clk         (axi_clk),
    .clear_n     (both_low_n),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (rst_axi_n)
  );

  // Gate enable and phase flag
  // The gate passes the edge after each cycle with gate_enable high, so
  // axi_phase, a copy of gate_enable one cycle late, marks the first core
  // cycle after every axi_clk edge.
  always_ff @(posedge clk or negedge rst_clock_n) begin
    if (!rst_clock_n) begin
      gate_enable <= 1'b0;
      axi_phase <= 1'b1;
    end else begin
      gate_enable <= ~gate_enable;
      axi_phase <= gate_enable;
    end
  end

  // Divider
  always_ff @(posedge clk or negedge rst_clock_n) begin
    if (!rst_clock_n)
      adc_count <= 4'd0;
    else
      adc_count <= adc_count + 4'd1;
  end

  // AXI clock
  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (axi_gated)
  );

  clock_mux u_axi_clk_mux (
    .clk0    (axi_gated),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  // ADC clock
  clock_buf u_adc_clk_buf (
    .clk_in  (adc_count[3]),
    .clk_out (adc_divided)
  );

  clock_mux u_adc_clk_mux (
    .clk0    (adc_divided),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (adc_clk)
  );

endmodule

// ADC pins on adc_clk and the register slices that carry each group west
module adc_capture (
  input  logic        clk,
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  adc_count,
  input  logic        adc_enable,
  output logic        adc_en,
  input  logic [47:0] adc_dout,
  output logic        group_valid,
  output logic [47:0] group_data
);

  logic [47:0] captured;
  logic        enable_held;
  logic        take;
  logic        slice_valid;
  logic [47:0] slice_data;
  logic        slice_clk;
  logic        group_clk;

  // ADC_EN held over the adc_clk edge
  // The copy skips the core edge at which adc_clk rises (count 7 to 8), so the
  // enable register below never reads a value that changes on its own edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_held <= 1'b0;
    else if (adc_count != 4'd7)
      enable_held <= adc_enable;
  end

  enable_stable_at_adc_edge: assert property (@(posedge clk) disable iff (!rst_n)
    (adc_count == 4'd7) |=> $stable(enable_held));

  // Pin registers beside the macro
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_en <= 1'b0;
      captured <= 48'd0;
    end else begin
      adc_en <= enable_held;
      captured <= adc_dout;
    end
  end

  // East slice
  // adc_clk rises as the divider steps from 7 to 8, so the captured group is
  // taken at the end of the cycle with count 8, one core period after launch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      take <= 1'b0;
    else
      take <= (adc_count == 4'd7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slice_valid <= 1'b0;
    else
      slice_valid <= take;
  end

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n)
      slice_data <= 48'd0;
    else if (take)
      slice_data <= captured;
  end

  // West slice
  // slice_data changes only on the edge that sets slice_valid, so at other
  // edges group_data already holds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      group_valid <= 1'b0;
    else
      group_valid <= slice_valid;
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (slice_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n)
      group_data <= 48'd0;
    else
      group_data <= slice_data;
  end

  group_data_follows_slice: assert property (@(posedge clk) disable iff (!rst_n)
    (!slice_valid && !$isunknown(slice_data)) |-> (group_data == slice_data));

endmodule

// Two-stage reset synchronizer, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // The pin is sampled like data, so assertion and release both land on a
  // clock edge. Only clear_n, low while both top resets are low, clears the
  // stages at once.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= reset_in_n;
      stage_second <= stage_first;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule

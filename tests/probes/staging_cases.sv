// Counts of a host read of staging 1 next to a feeder read, bound into the staging unit

module staging_case_probe (
  input logic clk,
  input logic rst_n,
  input logic send,
  input logic host_read_now
);

  int unsigned feeder_then_host;
  int unsigned host_then_feeder;
  logic        last_send;
  logic        last_host_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_send <= 1'b0;
      last_host_read <= 1'b0;
    end else begin
      if (last_send && host_read_now)
        feeder_then_host <= feeder_then_host + 1;
      if (last_host_read && send)
        host_then_feeder <= host_then_feeder + 1;
      last_send <= send;
      last_host_read <= host_read_now;
    end
  end

  final begin
    $display("PROBE %m feeder_then_host_read %0d", feeder_then_host);
    $display("PROBE %m host_read_then_feeder %0d", host_then_feeder);
  end

endmodule

bind staging staging_case_probe u_case_probe (.*);

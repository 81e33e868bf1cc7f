// Ordered configuration path to the four PEs. A request from the register
// decode enters the broadcast register at the west end, then one tap register
// beside each PE, each driven straight from the broadcast register, and the
// PE registers it at its cfg_ input. START travels the same way to two top
// taps, so the stream path and the result path clear in the cycle in which
// every PE holds the start. Read responses come back through one register
// per PE at the west end. The request and response registers are clocked
// only when they load.
module prog_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request_valid,
  input  logic              request_write,
  input  logic [3:0]        request_mask,
  input  logic [11:0]       request_addr,
  input  logic [31:0]       request_wdata,
  input  logic              request_start,

  output logic [3:0]        cfg_valid,
  output logic [3:0]        cfg_write,
  output logic [3:0][11:0]  cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  output logic              stream_clear,
  output logic              result_clear,

  input  logic [3:0]        sts_rvalid,
  input  logic [3:0][31:0]  sts_rdata,
  input  logic [3:0]        sts_running,
  output logic              read_valid,
  output logic [31:0]       read_data,
  output logic [3:0]        running
);

  logic [3:0]       broadcast_valid;
  logic             broadcast_write;
  logic [11:0]      broadcast_addr;
  logic [31:0]      broadcast_wdata;
  logic             broadcast_start;
  logic             stream_tap;
  logic             result_tap;
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;
  logic [31:0]      return_merged;
  logic             broadcast_clk;
  logic [3:0]       tap_clk;
  logic [3:0]       return_clk;
  logic             read_clk;

  // Broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 4'd0;
      broadcast_start <= 1'b0;
    end else begin
      broadcast_valid <= request_valid ? request_mask : 4'd0;
      broadcast_start <= request_valid & request_start;
    end
  end

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (request_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_write <= 1'b0;
      broadcast_addr <= 12'd0;
      broadcast_wdata <= 32'd0;
    end else if (request_valid) begin
      broadcast_write <= request_write;
      broadcast_addr <= request_addr;
      broadcast_wdata <= request_wdata;
    end
  end

  // PE taps
  // The star from the broadcast register spans the whole top strip, so each
  // tap loads the broadcast register with no logic in between.
  // A tap's request fields load only with its valid, which is all the PE reads them with.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_valid <= 4'd0;
    else
      cfg_valid <= broadcast_valid;
  end

  for (genvar k = 0; k < 4; k++) begin : g_tap
    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (broadcast_valid[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[k])
    );

    always_ff @(posedge tap_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_write[k] <= 1'b0;
        cfg_addr[k] <= 12'd0;
        cfg_wdata[k] <= 32'd0;
      end else begin
        cfg_write[k] <= broadcast_write;
        cfg_addr[k] <= broadcast_addr;
        cfg_wdata[k] <= broadcast_wdata;
      end
    end
  end

  // Top taps for START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_tap <= 1'b0;
      result_tap <= 1'b0;
      stream_clear <= 1'b0;
      result_clear <= 1'b0;
    end else begin
      stream_tap <= broadcast_start;
      result_tap <= broadcast_start;
      stream_clear <= stream_tap;
      result_clear <= result_tap;
    end
  end

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 4'd0;
      running <= 4'd0;
    end else begin
      return_valid <= sts_rvalid;
      running <= sts_running;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_return
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (sts_rvalid[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (return_clk[k])
    );

    always_ff @(posedge return_clk[k] or negedge rst_n) begin
      if (!rst_n)
        return_data[k] <= 32'd0;
      else
        return_data[k] <= sts_rdata[k];
    end
  end

  always_comb begin
    return_merged = 32'd0;
    for (int k = 0; k < 4; k++) begin
      if (return_valid[k])
        return_merged = return_merged | return_data[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= |return_valid;
  end

  // The merge is zero in the cycle after a response, so read_data follows it there too.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|return_valid) | read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else
      read_data <= return_merged;
  end

  // Holds of the gated registers
  // The merge is zero in the cycle after a response, which read_data loads
  // before its clock stops.
  read_data_zero_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !read_valid |-> (read_data == 32'd0));

  for (genvar k = 0; k < 4; k++) begin : g_return_checks
    return_data_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
      return_valid[k] |-> (return_data[k] == $past(sts_rdata[k])));
  end


  // Gate enables
  read_clock_with_response: assert property (@(posedge read_clk) disable iff (!rst_n)
    scan_en || !rst_n || return_valid != 4'd0 || read_valid);

endmodule

// Ordered configuration path to the four PEs. A request from the register
// decode enters the broadcast register at the west end, then one tap register
// beside each PE, each driven straight from the broadcast register, and the
// PE registers it at its cfg_ input. START travels the same way to two top
// taps, so the stream path and the result path clear in the cycle in which
// every PE holds the start. Read responses come back through one register
// per PE at the west end.
module prog_broadcast (
  input  logic              clk,
  input  logic              rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      cfg_write <= 4'd0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cfg_valid[k] <= broadcast_valid[k];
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
      return_data <= '0;
      running <= 4'd0;
    end else begin
      return_valid <= sts_rvalid;
      return_data <= sts_rdata;
      running <= sts_running;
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
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_valid <= |return_valid;
      read_data <= return_merged;
    end
  end

endmodule

// Bridge between the AXI slave on axi_clk and the core registers on clk. The
// clocks are synchronous, so each half registers the other's signals once. The
// core half takes a request only in the first core cycle after an axi_clk edge
// and holds each response over exactly one axi_clk edge, so every request is
// taken once and every response seen once. Each half is cleared while the
// other domain is in reset, and the AXI side is told the core is ready only
// when both are out of reset and nothing is left in flight.
//
// The core reset reaches the AXI half through the core's synchronizer and two
// registers, one or two axi_clk edges after the core is already in reset. The
// AXI half therefore also reads the rst_n pin at the current and the last
// axi_clk edge, which holds the slave off until the registered flag has taken
// over, so that no handshake falls on an edge with the core in reset.
module axi_bridge (
  input  logic        scan_en,
  input  logic        axi_clk,
  input  logic        rst_axi_n,
  input  logic        core_reset_pin_n,
  input  logic        issue,
  input  logic        issue_write,
  input  logic [17:0] issue_addr,
  input  logic [31:0] issue_wdata,
  input  logic        issue_strb_full,
  output logic        bridge_ready,
  output logic        core_in_reset,
  output logic        response_valid,
  output logic [1:0]  response_code,
  output logic [31:0] response_data,

  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        axi_phase,
  output logic        request_valid,
  output logic        request_write,
  output logic [17:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_strb_full,
  input  logic        target_done,
  input  logic [1:0]  target_code,
  input  logic [31:0] target_data,
  input  logic        target_busy
);

  logic        pending;
  logic        pending_write;
  logic [17:0] pending_addr;
  logic [31:0] pending_wdata;
  logic        pending_strb_full;
  logic        core_reset_first;
  logic        core_reset_second;
  logic        core_idle_seen;
  logic        core_pin_was_low;

  logic        core_reset_held;
  logic        axi_reset_first;
  logic        axi_reset_second;
  logic        take;
  logic        busy;
  logic        response_pending;
  logic        core_idle;
  logic        pending_clk;
  logic        request_clk;
  logic        response_clk;

  // AXI half: request register
  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n)
      pending <= 1'b0;
    else if (core_in_reset)
      pending <= 1'b0;
    else
      pending <= issue;
  end

  clock_gate u_pending_gate (
    .clk         (axi_clk),
    .enable      (issue | ~rst_axi_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      pending_write <= 1'b0;
      pending_addr <= 18'd0;
      pending_wdata <= 32'd0;
      pending_strb_full <= 1'b0;
    end else if (issue) begin
      pending_write <= issue_write;
      pending_addr <= issue_addr;
      pending_wdata <= issue_wdata;
      pending_strb_full <= issue_strb_full;
    end
  end

  // AXI half: core state
  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      core_reset_first <= 1'b1;
      core_reset_second <= 1'b1;
      core_idle_seen <= 1'b0;
    end else begin
      core_reset_first <= core_reset_held;
      core_reset_second <= core_reset_first;
      core_idle_seen <= core_idle;
    end
  end

  // Core reset pin at the last edge
  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n)
      core_pin_was_low <= 1'b0;
    else
      core_pin_was_low <= ~core_reset_pin_n;
  end

  assign core_in_reset = core_reset_second;
  assign bridge_ready = core_idle_seen & ~pending & ~core_reset_first & ~core_reset_second
                      & core_reset_pin_n & ~core_pin_was_low;

  // Core half: reset flags
  // A core reset can be a single clk cycle, which axi_clk could miss, so the
  // flag is held until the end of the first core cycle after an axi_clk edge.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      core_reset_held <= 1'b1;
    else if (axi_phase)
      core_reset_held <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_reset_first <= 1'b1;
      axi_reset_second <= 1'b1;
    end else begin
      axi_reset_first <= ~rst_axi_n;
      axi_reset_second <= axi_reset_first;
    end
  end

  // Core half: request
  // A request that arrives while the core reset is still held is not taken,
  // because the AXI side will answer it with SLVERR.
  assign take = axi_phase & pending & ~axi_reset_second & ~core_reset_held;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      request_valid <= 1'b0;
    else
      request_valid <= take;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_write <= 1'b0;
      request_addr <= 18'd0;
      request_wdata <= 32'd0;
      request_strb_full <= 1'b0;
    end else if (take) begin
      request_write <= pending_write;
      request_addr <= pending_addr;
      request_wdata <= pending_wdata;
      request_strb_full <= pending_strb_full;
    end
  end

  // Core half: response
  // The response register changes only at the end of a first core cycle, so
  // it stays valid over exactly one axi_clk edge.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      response_pending <= 1'b0;
      response_valid <= 1'b0;
    end else if (axi_reset_second) begin
      busy <= 1'b0;
      response_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (take)
        busy <= 1'b1;
      else if (axi_phase && response_pending)
        busy <= 1'b0;

      if (busy && target_done)
        response_pending <= 1'b1;
      else if (axi_phase)
        response_pending <= 1'b0;

      if (axi_phase)
        response_valid <= response_pending;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (target_done | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_code <= 2'b00;
      response_data <= 32'd0;
    end else if (target_done) begin
      response_code <= target_code;
      response_data <= target_data;
    end
  end

  // Core half: idle, for the AXI side's accept
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      core_idle <= 1'b0;
    else
      core_idle <= ~(busy | target_busy | axi_reset_second | core_reset_held);
  end

  // Gate enables
  request_clock_with_take: assert property (@(posedge request_clk) disable iff (!rst_core_n)
    scan_en || !rst_core_n || (axi_phase && pending && !axi_reset_second && !core_reset_held));

endmodule

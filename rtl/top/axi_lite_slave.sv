// AXI4-Lite slave on axi_clk. It takes one request at a time, a write when
// AWVALID and WVALID are both high and otherwise a read, and hands it to the
// bridge. It keeps the record of that request until the response has been
// taken, and answers with SLVERR and read data 0 if the core reset catches it.
// Every output comes from a register because the host keeps half the period.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_reset_pin_n,

  input  logic [17:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [17:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        issue,
  output logic        issue_write,
  output logic [17:0] issue_addr,
  output logic [31:0] issue_wdata,
  output logic        issue_strb_full,
  input  logic        bridge_ready,
  input  logic        core_in_reset,
  input  logic        response_valid,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RespSlverr = 2'b10;

  logic take_write;
  logic take_read;
  logic waiting;
  logic responding;
  logic idle;
  logic record_write;
  logic can_accept;
  logic response_taken;

  // Take states
  // Each take state is one register that also drives the ready outputs of
  // its channels, so that the decision to take a request, which reads the
  // rst_n pin through bridge_ready, is sampled by one register alone.
  assign idle = ~take_write & ~take_read & ~waiting & ~responding;
  assign can_accept = bridge_ready & ~core_in_reset;
  assign response_taken = record_write ? s_axi_bready : s_axi_rready;

  assign s_axi_awready = take_write;
  assign s_axi_wready = take_write;
  assign s_axi_arready = take_read;

  // Handshake on the AW, W and AR channels happens in the take states, where
  // the ready registers are high and the valids are still held.
  assign issue = take_write | take_read;
  assign issue_write = take_write;
  assign issue_addr = take_write ? s_axi_awaddr : s_axi_araddr;
  assign issue_wdata = s_axi_wdata;
  assign issue_strb_full = (s_axi_wstrb == 4'hf);

  // The AXI reset pin is also read here, so that a waiting response is
  // withdrawn at the first edge that samples it low. The synchronized reset
  // arrives one edge later, when a host that left reset after one period
  // could already take the response as the answer to its next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_write <= 1'b0;
      take_read <= 1'b0;
      waiting <= 1'b0;
      responding <= 1'b0;
      record_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= 32'd0;
    end else if (!axi_reset_pin_n) begin
      take_write <= 1'b0;
      take_read <= 1'b0;
      waiting <= 1'b0;
      responding <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      take_write <= idle & can_accept & s_axi_awvalid & s_axi_wvalid;
      take_read <= idle & can_accept & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;

      if (take_write || take_read) begin
        record_write <= take_write;
        waiting <= 1'b1;
      end

      if (waiting && (response_valid || core_in_reset)) begin
        if (record_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= response_valid ? response_code : RespSlverr;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= response_valid ? response_code : RespSlverr;
          s_axi_rdata <= response_valid ? response_data : 32'd0;
        end
        waiting <= 1'b0;
        responding <= 1'b1;
      end

      if (responding && response_taken) begin
        s_axi_bvalid <= 1'b0;
        s_axi_rvalid <= 1'b0;
        responding <= 1'b0;
      end
    end
  end

endmodule

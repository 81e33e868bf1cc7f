// AXI4-Lite slave on axi_clk. It takes one request at a time, a write when
// AWVALID and WVALID are both high and otherwise a read, and hands it to the
// bridge. It keeps the record of that request until the response has been
// taken, and answers with SLVERR and read data 0 if the core reset catches it.
// Every output comes from a register because the host keeps half the period.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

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

  localparam logic [2:0] StateIdle = 3'd0;
  localparam logic [2:0] StateTakeWrite = 3'd1;
  localparam logic [2:0] StateTakeRead = 3'd2;
  localparam logic [2:0] StateWait = 3'd3;
  localparam logic [2:0] StateRespond = 3'd4;

  localparam logic [1:0] RespSlverr = 2'b10;

  logic [2:0] state;
  logic       record_write;
  logic       can_accept;
  logic       response_taken;

  assign can_accept = bridge_ready & ~core_in_reset;
  assign response_taken = record_write ? s_axi_bready : s_axi_rready;

  // Handshake on the AW, W and AR channels happens in the take states, where
  // the ready registers are high and the valids are still held.
  assign issue = (state == StateTakeWrite) | (state == StateTakeRead);
  assign issue_write = (state == StateTakeWrite);
  assign issue_addr = (state == StateTakeWrite) ? s_axi_awaddr : s_axi_araddr;
  assign issue_wdata = s_axi_wdata;
  assign issue_strb_full = (s_axi_wstrb == 4'hf);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      record_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= 32'd0;
    end else begin
      case (state)
        StateIdle: begin
          if (can_accept && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= StateTakeWrite;
          end else if (can_accept && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= StateTakeRead;
          end
        end

        StateTakeWrite: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          record_write <= 1'b1;
          state <= StateWait;
        end

        StateTakeRead: begin
          s_axi_arready <= 1'b0;
          record_write <= 1'b0;
          state <= StateWait;
        end

        StateWait: begin
          if (response_valid || core_in_reset) begin
            if (record_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= response_valid ? response_code : RespSlverr;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= response_valid ? response_code : RespSlverr;
              s_axi_rdata <= response_valid ? response_data : 32'd0;
            end
            state <= StateRespond;
          end
        end

        StateRespond: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= StateIdle;
          end
        end

        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

endmodule

// Stand-in for lullaby_pe in the top's own scan run: each chain passes straight through
module lullaby_pe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        xin_valid,
  input  logic [31:0] xin_data,
  output logic        xin_credit,
  input  logic        yin_valid,
  input  logic [31:0] yin_data,
  output logic        yin_credit,
  output logic        xout_valid,
  output logic [31:0] xout_data,
  input  logic        xout_credit,
  output logic        yout_valid,
  output logic [31:0] yout_data,
  input  logic        yout_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_rvalid,
  output logic [31:0] sts_rdata,
  output logic        sts_running
);

  assign scan_out = scan_in;
  assign xin_credit = 1'b0;
  assign yin_credit = 1'b0;
  assign xout_valid = 1'b0;
  assign xout_data = 32'd0;
  assign yout_valid = 1'b0;
  assign yout_data = 32'd0;
  assign sts_rvalid = 1'b0;
  assign sts_rdata = 32'd0;
  assign sts_running = 1'b0;

endmodule

// Core side of the register map. Each request from the bridge is decoded in
// the cycle it arrives: top registers answer in the next cycle, PE requests
// and CMD leave on the ordered configuration path, and staging 1 accesses and
// PE reads wait for their data. PE_CTRL is reachable only through CMD, so a
// direct write to it is answered OKAY and dropped.
module top_regs #(
  parameter int LINE_WORDS = 512,
  localparam int AddressBits = $clog2(LINE_WORDS),
  localparam int GroupBits = AddressBits - 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [17:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_strb_full,
  output logic        target_done,
  output logic [1:0]  target_code,
  output logic [31:0] target_data,
  output logic        target_busy,

  output logic        pe_request_valid,
  output logic        pe_request_write,
  output logic [3:0]  pe_request_mask,
  output logic [11:0] pe_request_addr,
  output logic [31:0] pe_request_wdata,
  output logic        pe_request_start,
  output logic        cmd_start,
  input  logic        pe_read_valid,
  input  logic [31:0] pe_read_data,
  input  logic [3:0]  pe_running,

  output logic        stage_request_valid,
  output logic        stage_request_write,
  output logic [AddressBits-1:0] stage_request_addr,
  output logic [31:0] stage_request_wdata,
  input  logic        stage_done,
  input  logic [31:0] stage_rdata,

  input  logic        stream_clear,
  output logic        stream_enable,
  output logic        adc_enable,
  output logic [AddressBits:0] line_length,
  input  logic        writer_storing,
  input  logic [31:0] overrun,
  input  logic [3:0]  result_count
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam logic [1:0] RespDecerr = 2'b11;

  localparam logic [2:0] RegCtrl = 3'd0;
  localparam logic [2:0] RegCmd = 3'd1;
  localparam logic [2:0] RegLineLen = 3'd2;
  localparam logic [2:0] RegStatus = 3'd3;
  localparam logic [2:0] RegOverrun = 3'd4;

  localparam logic [11:0] PeCtrlAddr = 12'h800;

  // Staging 1 takes the second window of its own size, at 0x00800 for 512
  // words and at 0x01000 for 1024.
  localparam int StageLow = AddressBits + 2;

  logic        target_load;
  logic        target_clk;
  logic        in_top;
  logic        in_stage;
  logic        in_pe;
  logic        in_broadcast;
  logic [2:0]  register_index;
  logic [11:0] pe_word;
  logic        pe_ctrl;
  logic        write_ok;
  logic        read_ok;
  logic        register_write;
  logic        cmd_write;
  logic        pe_write;
  logic        pe_read;
  logic        stage_access;
  logic        immediate;
  logic [1:0]  immediate_code;
  logic [31:0] register_value;
  logic [GroupBits-1:0] line_groups;
  logic [GroupBits-1:0] active_groups;
  logic        waiting_pe;
  logic        waiting_stage;

  // Decode
  assign in_top = (request_addr[17:5] == 13'd0);
  assign in_stage = (request_addr[17:StageLow] == (18 - StageLow)'(1));
  assign in_pe = (request_addr[17:16] == 2'b10);
  assign in_broadcast = (request_addr[17:14] == 4'b1100);
  assign register_index = request_addr[4:2];
  assign pe_word = request_addr[13:2];
  assign pe_ctrl = (pe_word == PeCtrlAddr);

  assign write_ok = request_valid & request_write & request_strb_full;
  assign read_ok = request_valid & ~request_write;
  assign register_write = write_ok & in_top;
  assign cmd_write = register_write & (register_index == RegCmd);
  assign pe_write = write_ok & (in_pe | in_broadcast) & ~pe_ctrl;
  assign pe_read = read_ok & in_pe;
  assign stage_access = (write_ok | read_ok) & in_stage;
  assign cmd_start = cmd_write & request_wdata[0];

  // Requests answered in the next cycle, with their response code
  assign immediate = request_valid & ~stage_access & ~pe_read;

  always_comb begin
    if (request_write && !request_strb_full)
      immediate_code = RespSlverr;
    else if (in_top || in_pe)
      immediate_code = RespOkay;
    else if (in_broadcast && request_write)
      immediate_code = RespOkay;
    else
      immediate_code = RespDecerr;
  end

  // Configuration path
  always_comb begin
    pe_request_valid = cmd_write | pe_write | pe_read;
    pe_request_write = ~pe_read;
    pe_request_start = cmd_start;
    if (cmd_write) begin
      pe_request_mask = 4'hf;
      pe_request_addr = PeCtrlAddr;
      pe_request_wdata = {30'd0, request_wdata[1:0]};
    end else begin
      pe_request_mask = in_broadcast ? 4'hf : (4'b0001 << request_addr[15:14]);
      pe_request_addr = pe_word;
      pe_request_wdata = request_wdata;
    end
  end

  // Staging 1 host port
  assign stage_request_valid = stage_access;
  assign stage_request_write = request_write;
  assign stage_request_addr = request_addr[StageLow-1:2];
  assign stage_request_wdata = request_wdata;

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
      adc_enable <= 1'b0;
      line_groups <= GroupBits'(LINE_WORDS / 4);
    end else if (register_write) begin
      if (register_index == RegCtrl) begin
        stream_enable <= request_wdata[0];
        adc_enable <= request_wdata[1];
      end
      if (register_index == RegLineLen)
        line_groups <= request_wdata[AddressBits:2];
    end
  end

  // Line length in use, loaded at START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active_groups <= GroupBits'(LINE_WORDS / 4);
    else if (stream_clear)
      active_groups <= line_groups;
  end

  assign line_length = {active_groups, 2'b00};

  always_comb begin
    case (register_index)
      RegCtrl:    register_value = {30'd0, adc_enable, stream_enable};
      RegLineLen: register_value = 32'({line_groups, 2'b00});
      RegStatus:  register_value = {20'd0, result_count, 3'd0, writer_storing, pe_running};
      RegOverrun: register_value = overrun;
      default:    register_value = 32'd0;
    endcase
  end

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_pe <= 1'b0;
      waiting_stage <= 1'b0;
    end else begin
      if (pe_read)
        waiting_pe <= 1'b1;
      else if (pe_read_valid)
        waiting_pe <= 1'b0;

      if (stage_access)
        waiting_stage <= 1'b1;
      else if (stage_done)
        waiting_stage <= 1'b0;
    end
  end

  assign target_busy = waiting_pe | waiting_stage;

  assign target_load = immediate | (waiting_pe & pe_read_valid) | (waiting_stage & stage_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      target_done <= 1'b0;
    else
      target_done <= target_load;
  end

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_code <= RespOkay;
      target_data <= 32'd0;
    end else begin
      if (immediate) begin
        target_code <= immediate_code;
        target_data <= (read_ok && in_top) ? register_value : 32'd0;
      end else if (waiting_pe && pe_read_valid) begin
        target_code <= RespOkay;
        target_data <= pe_read_data;
      end else if (waiting_stage && stage_done) begin
        target_code <= RespOkay;
        target_data <= stage_rdata;
      end
    end
  end


  // Gate enables
  target_clock_with_answer: assert property (@(posedge target_clk) disable iff (!rst_n)
    scan_en || !rst_n || immediate || (waiting_pe && pe_read_valid) || (waiting_stage && stage_done));

endmodule

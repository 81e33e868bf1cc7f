// Configuration port of the PE: registers the request at the input and acts
// on it in the next cycle. Every register group that holds between requests
// has its own clock gate, and each counter's upper bits are clocked only on
// a carry out of its low byte. Program and data SRAM writes leave here for the
// memories, start and halt for the sequencer, and reads of status, counters and
// PE_WRAP are answered two cycles after cfg_valid.
module pe_cfg #(
  parameter int LINE_WORDS = 512,
  localparam int AddressBits = $clog2(LINE_WORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_rvalid,
  output logic [31:0] sts_rdata,
  input  logic        running,
  input  logic        add_issued,
  input  logic        mul_issued,
  output logic        start,
  output logic        flush,
  output logic        halt,
  output logic [AddressBits:0] wrap,
  output logic        prog_write,
  output logic [8:0]  prog_address,
  output logic [63:0] prog_data,
  output logic [1:0]  dmem_write,
  output logic [AddressBits-1:0] dmem_address,
  output logic [31:0] dmem_data,
  output logic        sram_write
);

  localparam logic [11:0] AddrCtrl = 12'h800;
  localparam logic [11:0] AddrCycles = 12'h801;
  localparam logic [11:0] AddrAdds = 12'h802;
  localparam logic [11:0] AddrMuls = 12'h803;
  localparam logic [11:0] AddrWrap = 12'h804;

  // Each data SRAM has a window of LINE_WORDS words, aligned to its size. With
  // 1024 words, data SRAM 1 moves to 0xC00 so that the registers keep 0x800.
  localparam logic [11:0] AddrDmem0 = 12'h400;
  localparam logic [11:0] AddrDmem1 = (LINE_WORDS > 512) ? 12'hC00 : 12'h600;

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        write_request;
  logic        read_request;
  logic        in_prog;
  logic        holding_write;
  logic        ctrl_write;
  logic        wrap_write;
  logic [31:0] holding;
  logic [31:0] cycles;
  logic [31:0] adds;
  logic [31:0] muls;
  logic [31:0] read_value;
  logic        request_clk;
  logic        holding_clk;
  logic        wrap_clk;
  logic        read_clk;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // Decode
  assign write_request = request_valid & request_write;
  assign read_request = request_valid & ~request_write;
  assign in_prog = (request_addr[11:10] == 2'b00);
  assign holding_write = write_request & in_prog & request_addr[0];
  assign prog_write = write_request & in_prog & ~request_addr[0];
  assign dmem_write[0] = write_request & (request_addr[11:AddressBits] == AddrDmem0[11:AddressBits]);
  assign dmem_write[1] = write_request & (request_addr[11:AddressBits] == AddrDmem1[11:AddressBits]);
  assign sram_write = prog_write | dmem_write[0] | dmem_write[1];
  assign ctrl_write = write_request & (request_addr == AddrCtrl);
  assign wrap_write = write_request & (request_addr == AddrWrap);
  assign start = ctrl_write & request_data[0];
  assign halt = ctrl_write & request_data[1];

  // Link words and credits that arrive on the start edge are dropped in the
  // cycle after it, which keeps the link input registers free of logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush <= 1'b0;
    else
      flush <= start;
  end

  // Memory write data
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_write),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (holding_write)
      holding <= request_data;
  end

  assign prog_address = request_addr[9:1];
  assign prog_data = {holding, request_data};
  assign dmem_address = request_addr[AddressBits-1:0];
  assign dmem_data = request_data;

  // Pointer wrap length
  clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (wrap_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk or negedge rst_n) begin
    if (!rst_n)
      wrap <= '0;
    else if (wrap_write)
      wrap <= request_data[AddressBits:0];
  end

  // Performance counters
  logic [2:0]       count_up;
  logic [2:0][31:0] count;

  assign count_up = {mul_issued, add_issued, running};

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic        low_clk;
    logic        high_clk;
    logic        carry;
    logic [7:0]  low;
    logic [23:0] high;

    assign carry = count_up[k] & (&low);

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (start | count_up[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (start | carry | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n)
        low <= 8'd0;
      else if (start)
        low <= 8'd0;
      else if (count_up[k])
        low <= low + 8'd1;
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n)
        high <= 24'd0;
      else if (start)
        high <= 24'd0;
      else if (carry)
        high <= high + 24'd1;
    end

    assign count[k] = {high, low};

    // Gate enables
    low_clock_with_count: assert property (@(posedge low_clk) disable iff (!rst_n)
      scan_en || !rst_n || start || (k == 0 ? running : k == 1 ? add_issued : mul_issued));

    high_clock_with_carry: assert property (@(posedge high_clk) disable iff (!rst_n)
      scan_en || !rst_n || start || ((k == 0 ? running : k == 1 ? add_issued : mul_issued) && low == 8'hff));
  end

  assign cycles = count[0];
  assign adds = count[1];
  assign muls = count[2];

  // Read response
  always_comb begin
    case (request_addr)
      AddrCtrl:   read_value = {31'd0, running};
      AddrCycles: read_value = cycles;
      AddrAdds:   read_value = adds;
      AddrMuls:   read_value = muls;
      AddrWrap:   read_value = 32'(wrap);
      default:    read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sts_rvalid <= 1'b0;
    else
      sts_rvalid <= read_request;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      sts_rdata <= 32'd0;
    else if (read_request)
      sts_rdata <= read_value;
  end

  // The request registers hold between requests and are read only with request_valid
  request_read_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (prog_write | holding_write | (|dmem_write) | ctrl_write | wrap_write | read_request) |-> request_valid);

  // Gate enables
  holding_clock_with_write: assert property (@(posedge holding_clk) disable iff (!rst_n)
    scan_en || (request_valid && request_write && request_addr[11:10] == 2'b00 && request_addr[0]));

  wrap_clock_with_write: assert property (@(posedge wrap_clk) disable iff (!rst_n)
    scan_en || !rst_n || (request_valid && request_write && request_addr == AddrWrap));

  read_clock_with_read: assert property (@(posedge read_clk) disable iff (!rst_n)
    scan_en || !rst_n || (request_valid && !request_write));

endmodule

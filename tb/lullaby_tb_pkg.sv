// Address map, register fields and case file layout for the testbench
package lullaby_tb_pkg;

  // Array sizes
  localparam int MAX_SETUP = 8192;
  localparam int MAX_PIXELS = 8192;
  localparam int MAX_LINES = 256;
  localparam int MAX_RESULTS = 16384;
  localparam int MAX_REQUESTS = 16384;

  // Case parameters, in the order tests/gen_cases.py writes them
  localparam int PARAM_COUNT = 24;
  localparam int P_LINE_LENGTH = 0;
  localparam int P_LINES = 1;
  localparam int P_RESULTS = 2;
  localparam int P_ALTERNATES = 3;
  localparam int P_SWEEP_WORD = 4;
  localparam int P_SWEEP_OLD = 5;
  localparam int P_SWEEP_NEW = 6;
  localparam int P_HOLD_CYCLES = 7;
  localparam int P_ADDS = 8;
  localparam int P_MULS = 12;

  // A setup entry holds the byte address in bits 49:32 and the data below.
  // An entry with address 3FFFF ends a segment.
  localparam logic [63:0] SETUP_END = 64'h0003_FFFF_0000_0000;

  // Top registers
  localparam logic [17:0] REG_CTRL = 18'h00000;
  localparam logic [17:0] REG_CMD = 18'h00004;
  localparam logic [17:0] REG_LINE_LEN = 18'h00008;
  localparam logic [17:0] REG_STATUS = 18'h0000C;
  localparam logic [17:0] REG_OVERRUN = 18'h00010;
  localparam logic [31:0] CTRL_STREAM_EN = 32'h1;
  localparam logic [31:0] CTRL_ADC_EN = 32'h2;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_HALT = 32'h2;

  // Other targets
  localparam logic [17:0] STAGE1_BASE = 18'h00800;
  localparam logic [17:0] PE_BASE = 18'h20000;
  localparam logic [17:0] PE_STRIDE = 18'h04000;
  localparam logic [17:0] BROADCAST_BASE = 18'h30000;

  // PE word addresses
  localparam logic [11:0] PE_CTRL = 12'h800;
  localparam logic [11:0] PE_STATUS = 12'h800;
  localparam logic [11:0] PE_CYCLES = 12'h801;
  localparam logic [11:0] PE_ADDS = 12'h802;
  localparam logic [11:0] PE_MULS = 12'h803;
  localparam logic [11:0] PE_WRAP = 12'h804;

  // Byte addresses with no target
  localparam int DECODE_ERROR_COUNT = 8;
  localparam logic [17:0] DECODE_ERRORS [DECODE_ERROR_COUNT] = '{
    18'h00020, 18'h00400, 18'h007FC, 18'h01000, 18'h10000, 18'h1FFFC, 18'h34000, 18'h3FFFC
  };

  // Shortest reset pulses, in clk cycles sampled low
  localparam int CORE_RESET_MIN_CYCLES = 3;
  localparam int AXI_RESET_MIN_CYCLES = 2;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Request states
  localparam int REQUEST_PENDING = 0;
  localparam int REQUEST_DONE = 1;
  localparam int REQUEST_LOST = 2;

  // res_ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Result checks
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ZERO_FILL = 1;
  localparam int CHECK_SWEEP = 2;
  localparam int CHECK_ENABLE = 3;

  // What a result of the ADC enable run showed of its sample
  localparam int SEEN_NONE = 0;
  localparam int SEEN_LOW = 1;
  localparam int SEEN_HIGH = 2;
  localparam int SEEN_OTHER = 3;

  // ADC divider: sensor_sync is high in the cycles with count 7
  localparam int DIVIDER = 16;
  localparam int SYNC_COUNT = 7;

  function automatic logic [17:0] pe_address(int pe, logic [11:0] word);
    return PE_BASE + PE_STRIDE * 18'(pe) + {4'b0000, word, 2'b00};
  endfunction

endpackage

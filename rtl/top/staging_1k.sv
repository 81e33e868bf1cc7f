// Staging and feeders of the long-line derivative, with a 1024-word calibration line
`define STAGING_CALIBRATION_SRAM sram_2p_1024x32

module staging_1k #(
  parameter int LINE_WORDS = 1024,
  localparam int AddressBits = $clog2(LINE_WORDS)
)
`include "staging_body.svh"
endmodule

`undef STAGING_CALIBRATION_SRAM

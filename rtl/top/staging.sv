// Staging and feeders of the base design, with a 512-word calibration line
`define STAGING_CALIBRATION_SRAM sram_2p_512x32

module staging #(
  parameter int LINE_WORDS = 512,
  localparam int AddressBits = $clog2(LINE_WORDS)
)
`include "staging_body.svh"
endmodule

`undef STAGING_CALIBRATION_SRAM

// Processing element of the base design, with 512-word data SRAMs
`define PE_DATA_SRAM sram_1p_512x32

module lullaby_pe #(
  parameter int RF_DEPTH = 16,
  parameter int LINE_WORDS = 512
)
`include "lullaby_pe_body.svh"
endmodule

`undef PE_DATA_SRAM

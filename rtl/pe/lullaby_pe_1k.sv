// Processing element of the long-line derivative, with 1024-word data SRAMs
`define PE_DATA_SRAM sram_1p_1024x32

module lullaby_pe_1k #(
  parameter int RF_DEPTH = 16,
  parameter int LINE_WORDS = 1024
)
`include "lullaby_pe_body.svh"
endmodule

`undef PE_DATA_SRAM

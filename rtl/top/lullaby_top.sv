// Top level of the base design, with 512-word line memories
`define TOP_PE lullaby_pe
`define TOP_STAGING staging

module lullaby_top #(
  parameter int LINE_WORDS = 512
)
`include "lullaby_top_body.svh"
endmodule

`undef TOP_PE
`undef TOP_STAGING

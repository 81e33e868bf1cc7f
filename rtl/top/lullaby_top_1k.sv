// Top level of the long-line derivative, with 1024-word line memories
`define TOP_PE lullaby_pe_1k
`define TOP_STAGING staging_1k

module lullaby_top_1k #(
  parameter int LINE_WORDS = 1024
)
`include "lullaby_top_body.svh"
endmodule

`undef TOP_PE
`undef TOP_STAGING

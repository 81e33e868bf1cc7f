// Eight-entry link queue with its input register and credit return. The input
// register takes a word only when one arrives, and the queue write and the
// credit register run every cycle, outside the stall, and the pop arrives already qualified by it. Empty is kept as its
// own flop because it feeds the stall. A word that reaches the input register
// on the start edge is not written.
module pe_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        credit,
  input  logic        pop,
  output logic        empty,
  output logic [31:0] head
);

  localparam int Depth = 8;

  logic              arrived;
  logic              arrived_clk;
  logic [31:0]       arrived_data;
  logic              accepted;
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [3:0]        count;
  logic [3:0]        count_next;
  logic [31:0]       entries [Depth];

  // Link input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrived <= 1'b0;
    else
      arrived <= in_valid;
  end

  clock_gate u_arrived_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (arrived_clk)
  );

  always_ff @(posedge arrived_clk) begin
    arrived_data <= in_data;
  end

  assign accepted = arrived & ~flush;

  // Entries, each on its own write-enabled clock
  for (genvar k = 0; k < Depth; k++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accepted & (write_ptr == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrived_data;
    end

    assign entries[k] = entry;
  end

  assign head = entries[read_ptr];

  // Pointers, fill level and credit return
  assign count_next = count + {3'd0, accepted} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      empty <= 1'b1;
      credit <= 1'b0;
    end else if (start) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      empty <= 1'b1;
      credit <= 1'b0;
    end else begin
      if (accepted)
        write_ptr <= write_ptr + 3'd1;
      if (pop)
        read_ptr <= read_ptr + 3'd1;
      count <= count_next;
      empty <= (count_next == 4'd0);
      credit <= pop;
    end
  end

  // Link checks
  arrived_data_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    accepted |-> arrived);

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(accepted && (count == 4'd8) && !pop));

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && (count == 4'd0)));

  empty_flag: assert property (@(posedge clk) disable iff (!rst_n)
    empty == (count == 4'd0));

  poppable_next_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    (accepted && !start) |=> !empty);

  credit_next_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    (pop && !start) |=> credit);

  no_credit_without_pop: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !start) |=> !credit);

endmodule

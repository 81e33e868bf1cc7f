// Link output register and credit counter for one east link
module pe_link_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        flush,
  input  logic        push,
  input  logic        push_mul,
  input  logic [31:0] add_result,
  input  logic [31:0] mul_result,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        credit_in,
  output logic        no_credit
);

  logic       data_clk;
  logic       credit_arrived;
  logic       credit_accepted;
  logic [3:0] credits;
  logic [3:0] credits_next;

  // Output word
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= push_mul ? mul_result : add_result;
  end

  // Credit input register with nothing in front of it. A credit that arrives
  // on the start edge is not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit_arrived <= 1'b0;
    else
      credit_arrived <= credit_in;
  end

  assign credit_accepted = credit_arrived & ~flush;

  // Valid and credit count
  assign credits_next = credits - {3'd0, push} + {3'd0, credit_accepted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credits <= 4'd8;
      no_credit <= 1'b0;
    end else if (start) begin
      out_valid <= 1'b0;
      credits <= 4'd8;
      no_credit <= 1'b0;
    end else begin
      out_valid <= push;
      credits <= credits_next;
      no_credit <= (credits_next == 4'd0);
    end
  end

  // Link checks
  no_send_without_credit: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && (credits == 4'd0)));

  at_most_eight_credits: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 4'd8);

  // A credit at the port reaches credit_arrived a cycle later, so this holds
  // the delay from the port to a spendable credit at two cycles.
  credit_spendable: assert property (@(posedge clk) disable iff (!rst_n)
    (credit_accepted && !start) |=> !no_credit);

endmodule

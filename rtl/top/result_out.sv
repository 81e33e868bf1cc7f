// Result path at the east end. PE 3's X words pass an input register into an
// eight-entry FIFO and leave on res_data from a register, and each word taken
// by the receiver returns one credit. PE 3's Y words are dropped on arrival and
// their credit goes straight back. Each data register and FIFO entry is
// clocked only when it loads.
module result_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_clear,

  input  logic        x_valid,
  input  logic [31:0] x_data,
  output logic        x_credit,
  input  logic        y_valid,
  output logic        y_credit,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,
  output logic [3:0]  word_count
);

  logic        arrived;
  logic [31:0] arrived_data;
  logic [31:0] entries [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic        taken;
  logic        output_free;
  logic        refill;
  logic        bypass;
  logic        push;
  logic        arrived_clk;
  logic [7:0]  entry_clk;
  logic        output_clk;

  // Link input registers and the Y sink
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      y_credit <= 1'b0;
    end else if (result_clear) begin
      arrived <= 1'b0;
      y_credit <= 1'b0;
    end else begin
      arrived <= x_valid;
      y_credit <= y_valid;
    end
  end

  clock_gate u_arrived_gate (
    .clk         (clk),
    .enable      (x_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrived_clk)
  );

  always_ff @(posedge arrived_clk or negedge rst_n) begin
    if (!rst_n)
      arrived_data <= 32'd0;
    else if (!result_clear)
      arrived_data <= x_data;
  end

  // FIFO and output register
  assign taken = res_valid & res_ready;
  assign output_free = ~res_valid | taken;
  assign refill = output_free & (count != 4'd0);
  assign bypass = output_free & (count == 4'd0) & arrived;
  assign push = arrived & ~bypass;

  for (genvar k = 0; k < 8; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk[k]) begin
      if (push && write_ptr == 3'(k))
        entry <= arrived_data;
    end

    assign entries[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      res_valid <= 1'b0;
      x_credit <= 1'b0;
    end else if (result_clear) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      res_valid <= 1'b0;
      x_credit <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 3'd1;
      if (refill)
        read_ptr <= read_ptr + 3'd1;
      count <= count + {3'd0, push} - {3'd0, refill};

      if (refill || bypass)
        res_valid <= 1'b1;
      else if (taken)
        res_valid <= 1'b0;

      x_credit <= taken;
    end
  end

  // Output word
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (refill | bypass | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      res_data <= 32'd0;
    else if (!result_clear) begin
      if (refill)
        res_data <= entries[read_ptr];
      else if (bypass)
        res_data <= arrived_data;
    end
  end

  assign word_count = count + {3'd0, res_valid};

  arrived_data_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (push | bypass) |-> arrived);


  // Gate enables
  for (genvar k = 0; k < 8; k++) begin : g_entry_checks
    entry_clock_with_push: assert property (@(posedge entry_clk[k]) disable iff (!rst_n)
      scan_en || (arrived && !((!res_valid || res_ready) && count == 4'd0) && write_ptr == 3'(k)));
  end

  output_clock_with_word: assert property (@(posedge output_clk) disable iff (!rst_n)
    scan_en || !rst_n || ((!res_valid || res_ready) && (count != 4'd0 || arrived)));

endmodule

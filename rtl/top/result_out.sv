// Result path at the east end. PE 3's X words pass an input register into an
// eight-entry FIFO and leave on res_data from a register, and each word taken
// by the receiver returns one credit. PE 3's Y words are dropped on arrival and
// their credit goes straight back.
module result_out (
  input  logic        clk,
  input  logic        rst_n,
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

  // Link input registers and the Y sink
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrived_data <= 32'd0;
      y_credit <= 1'b0;
    end else if (result_clear) begin
      arrived <= 1'b0;
      y_credit <= 1'b0;
    end else begin
      arrived <= x_valid;
      arrived_data <= x_data;
      y_credit <= y_valid;
    end
  end

  // FIFO and output register
  assign taken = res_valid & res_ready;
  assign output_free = ~res_valid | taken;
  assign refill = output_free & (count != 4'd0);
  assign bypass = output_free & (count == 4'd0) & arrived;
  assign push = arrived & ~bypass;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_ptr] <= arrived_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      res_valid <= 1'b0;
      res_data <= 32'd0;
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

      if (refill) begin
        res_valid <= 1'b1;
        res_data <= entries[read_ptr];
      end else if (bypass) begin
        res_valid <= 1'b1;
        res_data <= arrived_data;
      end else if (taken) begin
        res_valid <= 1'b0;
      end

      x_credit <= taken;
    end
  end

  assign word_count = count + {3'd0, res_valid};

endmodule

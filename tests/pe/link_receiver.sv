// East neighbour model for the smoke bench: eight-entry queue with credit return
module link_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        valid,
  input  logic [31:0] data,
  output logic        credit,
  input  logic        hold
);

  logic [31:0] queue [$];
  logic [31:0] received [$];
  logic        arrived;
  logic [31:0] arrived_data;
  int          overflows;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      credit <= 1'b0;
      overflows = 0;
    end else if (start) begin
      arrived <= 1'b0;
      credit <= 1'b0;
      queue.delete();
    end else begin
      arrived <= valid;
      arrived_data <= data;

      // Pop before the write, so a word is poppable the cycle after its input register
      credit <= 1'b0;
      if (!hold && (queue.size() > 0)) begin
        received.push_back(queue.pop_front());
        credit <= 1'b1;
      end
      if (arrived)
        queue.push_back(arrived_data);
      if (queue.size() > 8)
        overflows++;
    end
  end

endmodule

// West neighbour model for the smoke bench: sends queued words under credit
module link_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        valid,
  output logic [31:0] data,
  input  logic        credit,
  input  int          gap
);

  logic [31:0] words [$];
  logic        credit_arrived;
  int          credits;
  int          wait_cycles;

  task automatic send(input logic [31:0] word);
    words.push_back(word);
  endtask

  function automatic bit idle();
    return (words.size() == 0) && (credits == 8) && !valid;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= 32'd0;
      credit_arrived <= 1'b0;
      credits = 8;
      wait_cycles = 0;
    end else if (start) begin
      valid <= 1'b0;
      credit_arrived <= 1'b0;
      credits = 8;
      wait_cycles = 0;
      words.delete();
    end else begin
      credit_arrived <= credit;
      if (credit_arrived)
        credits++;
      if (credits > 8)
        $error("sender: more than 8 credits");
      valid <= 1'b0;
      if (wait_cycles > 0)
        wait_cycles--;
      else if ((words.size() > 0) && (credits > 0)) begin
        valid <= 1'b1;
        data <= words.pop_front();
        credits--;
        wait_cycles = gap;
      end
    end
  end

endmodule

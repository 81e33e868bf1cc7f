// Operand selects and the four operand registers (adder a, b, multiplier a, b)
module pe_crossbar (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             stall,
  input  logic [3:0][4:0]  operand_code,
  input  logic [3:0][31:0] register_data,
  input  logic [31:0]      x_head,
  input  logic [31:0]      y_head,
  input  logic [31:0]      d0,
  input  logic [31:0]      d1,
  output logic [3:0][31:0] operand
);

  localparam logic [31:0] PlusZero = 32'h0000_0000;
  localparam logic [31:0] PlusOne = 32'h3F80_0000;
  localparam logic [31:0] MinusOne = 32'hBF80_0000;
  localparam logic [31:0] PlusHalf = 32'h3F00_0000;

  logic             stage_clk;
  logic [3:0][31:0] selected;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Source selects
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (operand_code[p])
        5'd24:   selected[p] = x_head;
        5'd25:   selected[p] = y_head;
        5'd26:   selected[p] = d0;
        5'd27:   selected[p] = d1;
        5'd28:   selected[p] = PlusZero;
        5'd29:   selected[p] = PlusOne;
        5'd30:   selected[p] = MinusOne;
        5'd31:   selected[p] = PlusHalf;
        default: selected[p] = register_data[p];
      endcase
    end
  end

  // Operand registers, loaded at the end of I
  always_ff @(posedge stage_clk) begin
    operand <= selected;
  end

endmodule

// Operand selects and the four operand registers (adder a, b, multiplier a, b),
// one clock gate for each unit's pair
module pe_crossbar (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             issue,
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

  logic [1:0]       operand_clk;
  logic [3:0][31:0] selected;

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

  // Operand registers, loaded at the end of I by an issuing instruction
  for (genvar side = 0; side < 2; side++) begin : g_side
    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (issue),
      .test_enable (scan_en),
      .gated_clk   (operand_clk[side])
    );

    always_ff @(posedge operand_clk[side]) begin
      operand[2*side] <= selected[2*side];
      operand[2*side+1] <= selected[2*side+1];
    end
  end

endmodule

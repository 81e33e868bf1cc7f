// Register file, two write ports and four read ports, one clock gate a row
module pe_regfile #(
  parameter int RF_DEPTH = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             add_write,
  input  logic [4:0]       add_dst,
  input  logic [31:0]      add_result,
  input  logic             mul_write,
  input  logic [4:0]       mul_dst,
  input  logic [31:0]      mul_result,
  input  logic [3:0][4:0]  read_code,
  output logic [3:0][31:0] read_data
);

  logic [31:0] rows [RF_DEPTH];

  // Rows
  for (genvar r = 0; r < RF_DEPTH; r++) begin : g_row
    logic        add_hit;
    logic        mul_hit;
    logic        row_clk;
    logic [31:0] row;

    assign add_hit = add_write & (add_dst == 5'(r));
    assign mul_hit = mul_write & (mul_dst == 5'(r));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((add_hit | mul_hit) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // The multiplier wins when both units write the same row
    always_ff @(posedge row_clk) begin
      row <= mul_hit ? mul_result : add_result;
    end

    assign rows[r] = row;
  end

  // Read ports as AND-OR trees, so a code of RF_DEPTH or more reads zero
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_data[p] = 32'd0;
      for (int r = 0; r < RF_DEPTH; r++) begin
        read_data[p] = read_data[p] | (rows[r] & {32{read_code[p] == 5'(r)}});
      end
    end
  end

endmodule

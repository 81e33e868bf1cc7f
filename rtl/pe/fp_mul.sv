// FP32 multiplier in four stages. Stage 1 classifies the operands, adds the
// exponents and compresses the 24 partial product rows to six carry-save
// rows, and stage 2 compresses those to one sum and one carry row. Stage 3
// adds the two rows and picks the 24 significand bits with a guard and a
// sticky bit, and stage 4 rounds to nearest even and packs the result. Each
// stage has its own clock gate and loads only when an issued instruction
// enters it.
module fp_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  advance,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] CanonicalNan = 32'h7FC0_0000;

  // Stage clocks
  logic [3:0] stage_clk;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (advance[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  function automatic logic [47:0] carry_save_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] carry_save_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Operand classes
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_exponent_a;
  logic        max_exponent_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = (exponent_a == 8'd0);
  assign zero_b = (exponent_b == 8'd0);
  assign max_exponent_a = (exponent_a == 8'hFF);
  assign max_exponent_b = (exponent_b == 8'hFF);
  assign nan_a = max_exponent_a & (a[22:0] != 23'd0);
  assign nan_b = max_exponent_b & (b[22:0] != 23'd0);
  assign infinite_a = max_exponent_a & (a[22:0] == 23'd0);
  assign infinite_b = max_exponent_b & (b[22:0] == 23'd0);

  // A subnormal operand keeps its fraction here. Its product is wrong, but
  // the zero flag replaces it in stage 4.
  assign significand_a = {~zero_a, a[22:0]};
  assign significand_b = {~zero_b, b[22:0]};

  logic        special_nan;
  logic        special_infinite;
  logic        special_zero;
  logic        product_sign;
  logic signed [9:0] product_exponent;

  assign special_nan = nan_a | nan_b | (infinite_a & zero_b) | (zero_a & infinite_b);
  assign special_infinite = infinite_a | infinite_b;
  assign special_zero = zero_a | zero_b;
  assign product_sign = a[31] ^ b[31];
  assign product_exponent = signed'({2'b00, exponent_a}) + signed'({2'b00, exponent_b}) - 10'sd127;

  // Partial products and first compression
  logic [47:0] partial [24];
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      partial[row] = significand_b[row] ? (48'(significand_a) << row) : 48'd0;
    end

    for (int group = 0; group < 8; group++) begin
      level1[2 * group] = carry_save_sum(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
      level1[2 * group + 1] = carry_save_carry(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end

    for (int group = 0; group < 5; group++) begin
      level2[2 * group] = carry_save_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = carry_save_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[10] = level1[15];

    for (int group = 0; group < 3; group++) begin
      level3[2 * group] = carry_save_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = carry_save_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];

    for (int group = 0; group < 2; group++) begin
      level4[2 * group] = carry_save_sum(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      level4[2 * group + 1] = carry_save_carry(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
  end

  // Datapath registers have no reset because every result is qualified by the pipeline that issued it.

  // Stage 1 registers
  logic [47:0] s1_rows [6];
  logic        s1_sign;
  logic signed [9:0] s1_exponent;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_zero;

  always_ff @(posedge stage_clk[0]) begin
    s1_rows <= level4;
    s1_sign <= product_sign;
    s1_exponent <= product_exponent;
    s1_nan <= special_nan;
    s1_infinite <= special_infinite;
    s1_zero <= special_zero;
  end

  // Second compression
  logic [47:0] level5 [4];
  logic [47:0] level6 [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level5[2 * group] = carry_save_sum(s1_rows[3 * group], s1_rows[3 * group + 1], s1_rows[3 * group + 2]);
      level5[2 * group + 1] = carry_save_carry(s1_rows[3 * group], s1_rows[3 * group + 1], s1_rows[3 * group + 2]);
    end

    level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
    level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];

    product_sum = carry_save_sum(level6[0], level6[1], level6[2]);
    product_carry = carry_save_carry(level6[0], level6[1], level6[2]);
  end

  // Stage 2 registers
  logic [47:0] s2_sum;
  logic [47:0] s2_carry;
  logic        s2_sign;
  logic signed [9:0] s2_exponent;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_zero;

  always_ff @(posedge stage_clk[1]) begin
    s2_sum <= product_sum;
    s2_carry <= product_carry;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_zero <= s1_zero;
  end

  // Final add and normalisation
  logic [47:0] product;
  logic [22:0] normal_fraction;
  logic        normal_guard;
  logic        normal_sticky;
  logic signed [9:0] normal_exponent;

  assign product = s2_sum + s2_carry;

  // Both significands are at least 2^23, so the product has its leading one in bit 47 or 46
  always_comb begin
    if (product[47]) begin
      normal_fraction = product[46:24];
      normal_guard = product[23];
      normal_sticky = |product[22:0];
      normal_exponent = s2_exponent + 10'sd1;
    end else begin
      normal_fraction = product[45:23];
      normal_guard = product[22];
      normal_sticky = |product[21:0];
      normal_exponent = s2_exponent;
    end
  end

  // Stage 3 registers
  logic [22:0] s3_fraction;
  logic        s3_guard;
  logic        s3_sticky;
  logic        s3_sign;
  logic signed [9:0] s3_exponent;
  logic        s3_nan;
  logic        s3_infinite;
  logic        s3_zero;

  always_ff @(posedge stage_clk[2]) begin
    s3_fraction <= normal_fraction;
    s3_guard <= normal_guard;
    s3_sticky <= normal_sticky;
    s3_sign <= s2_sign;
    s3_exponent <= normal_exponent;
    s3_nan <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_zero <= s2_zero;
  end

  // Round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic signed [9:0] final_exponent;
  logic [31:0] packed_result;

  assign round_up = s3_guard & (s3_sticky | s3_fraction[0]);
  assign rounded = {1'b0, s3_fraction} + 24'(round_up);

  // The leading bit is always 1 here, so a carry out of the fraction moves only the exponent
  assign final_exponent = s3_exponent + signed'({9'd0, rounded[23]});

  // Special results, flush and overflow
  always_comb begin
    if (s3_nan) begin
      packed_result = CanonicalNan;
    end else if (s3_infinite) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      packed_result = {s3_sign, 31'd0};
    end else if (final_exponent < 10'sd1) begin
      packed_result = {s3_sign, 31'd0};
    end else if (final_exponent > 10'sd254) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s3_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 4 register
  always_ff @(posedge stage_clk[3]) begin
    result <= packed_result;
  end

endmodule

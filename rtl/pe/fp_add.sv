// FP32 adder in four stages. Stage 1 classifies the operands and swaps them
// so that the larger magnitude is always on the big side, which keeps the
// difference of the significands non-negative. Stage 2 aligns the smaller
// significand with guard, round and sticky bits and adds or subtracts, stage
// 3 normalises through a leading zero search, and stage 4 rounds to nearest
// even and packs the result. Each stage has its own clock gate and loads only
// when an issued instruction enters it.
module fp_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  advance,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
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

  // Operand classes
  logic        sign_a;
  logic        sign_b;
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

  assign sign_a = a[31];
  assign sign_b = b[31] ^ subtract;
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

  // Subnormal operands count as zero
  assign significand_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // Magnitude compare and swap
  logic       a_is_big;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] exponent_difference;
  logic [4:0] align_shift;

  // The raw compare is safe for subnormals, because they sort below every normal and have a zero significand here
  assign a_is_big = (a[30:0] >= b[30:0]);
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign exponent_difference = a_is_big ? difference_ab : difference_ba;

  // A shift of 26 already moves every significand bit into the sticky bit
  assign align_shift = (exponent_difference > 8'd26) ? 5'd26 : exponent_difference[4:0];

  logic special_nan;
  logic special_infinite;
  logic infinite_sign;

  assign special_nan = nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
  assign special_infinite = infinite_a | infinite_b;
  assign infinite_sign = infinite_a ? sign_a : sign_b;

  // Datapath registers have no reset because every result is qualified by the pipeline that issued it.

  // Stage 1 registers
  logic        s1_big_sign;
  logic [7:0]  s1_big_exponent;
  logic [23:0] s1_big_significand;
  logic [23:0] s1_small_significand;
  logic [4:0]  s1_align_shift;
  logic        s1_effective_subtract;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_infinite_sign;

  always_ff @(posedge stage_clk[0]) begin
    s1_big_sign <= a_is_big ? sign_a : sign_b;
    s1_big_exponent <= a_is_big ? exponent_a : exponent_b;
    s1_big_significand <= a_is_big ? significand_a : significand_b;
    s1_small_significand <= a_is_big ? significand_b : significand_a;
    s1_align_shift <= align_shift;
    s1_effective_subtract <= sign_a ^ sign_b;
    s1_zero_sign <= sign_a & sign_b;
    s1_nan <= special_nan;
    s1_infinite <= special_infinite;
    s1_infinite_sign <= infinite_sign;
  end

  // Alignment
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [26:0] big_extended;
  logic [27:0] addend;
  logic [27:0] sum;

  assign shifted = {s1_small_significand, 26'd0} >> s1_align_shift;
  assign aligned = {shifted[49:24], |shifted[23:0]};
  assign big_extended = {s1_big_significand, 3'b000};

  // Add or subtract
  assign addend = {1'b0, aligned} ^ {28{s1_effective_subtract}};
  assign sum = {1'b0, big_extended} + addend + 28'(s1_effective_subtract);

  // Stage 2 registers
  logic [27:0] s2_sum;
  logic        s2_big_sign;
  logic [7:0]  s2_big_exponent;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_infinite_sign;

  always_ff @(posedge stage_clk[1]) begin
    s2_sum <= sum;
    s2_big_sign <= s1_big_sign;
    s2_big_exponent <= s1_big_exponent;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_infinite_sign <= s1_infinite_sign;
  end

  // Leading zero search and normalising shift
  logic        shift16;
  logic        shift8;
  logic        shift4;
  logic        shift2;
  logic        shift1;
  logic [26:0] after16;
  logic [26:0] after8;
  logic [26:0] after4;
  logic [26:0] after2;
  logic [25:0] normalised;
  logic [4:0]  leading_zeros;

  assign shift16 = ~|s2_sum[26:11];
  assign after16 = shift16 ? {s2_sum[10:0], 16'd0} : s2_sum[26:0];
  assign shift8 = ~|after16[26:19];
  assign after8 = shift8 ? {after16[18:0], 8'd0} : after16;
  assign shift4 = ~|after8[26:23];
  assign after4 = shift4 ? {after8[22:0], 4'd0} : after8;
  assign shift2 = ~|after4[26:25];
  assign after2 = shift2 ? {after4[24:0], 2'd0} : after4;
  assign shift1 = ~after2[26];
  assign normalised = shift1 ? {after2[24:0], 1'b0} : after2[25:0];
  assign leading_zeros = {shift16, shift8, shift4, shift2, shift1};

  logic [22:0] normal_fraction;
  logic        normal_guard;
  logic        normal_sticky;
  logic signed [9:0] normal_exponent;
  logic        sum_zero;

  // A carry out of the add shifts right by one instead
  always_comb begin
    if (s2_sum[27]) begin
      normal_fraction = s2_sum[26:4];
      normal_guard = s2_sum[3];
      normal_sticky = |s2_sum[2:0];
      normal_exponent = signed'({2'b00, s2_big_exponent}) + 10'sd1;
    end else begin
      normal_fraction = normalised[25:3];
      normal_guard = normalised[2];
      normal_sticky = |normalised[1:0];
      normal_exponent = signed'({2'b00, s2_big_exponent}) - signed'({5'd0, leading_zeros});
    end
  end

  assign sum_zero = (s2_sum == 28'd0);

  // Stage 3 registers
  logic [22:0] s3_fraction;
  logic        s3_guard;
  logic        s3_sticky;
  logic        s3_sign;
  logic signed [9:0] s3_exponent;
  logic        s3_zero;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_infinite;
  logic        s3_infinite_sign;

  always_ff @(posedge stage_clk[2]) begin
    s3_fraction <= normal_fraction;
    s3_guard <= normal_guard;
    s3_sticky <= normal_sticky;
    s3_sign <= s2_big_sign;
    s3_exponent <= normal_exponent;
    s3_zero <= sum_zero;
    s3_zero_sign <= s2_zero_sign;
    s3_nan <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_infinite_sign <= s2_infinite_sign;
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
      packed_result = {s3_infinite_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      packed_result = {s3_zero_sign, 31'd0};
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

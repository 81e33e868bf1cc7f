// Unit testbench of fp_add and fp_mul against the reference model vectors

module fp_tb;

  localparam int MaxVectors = 65536;
  localparam int Depth = 4;
  localparam logic [31:0] NoVector = 32'hFFFF_FFFF;

  logic clk;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  // Units under test, 0 the adder and 1 the multiplier
  logic        enable [2];
  logic [31:0] operand_a [2];
  logic [31:0] operand_b [2];
  logic        subtract;
  logic [31:0] result [2];

  fp_add u_add (
    .clk      (clk),
    .scan_en  (1'b0),
    .advance  ({4{enable[0]}}),
    .a        (operand_a[0]),
    .b        (operand_b[0]),
    .subtract (subtract),
    .result   (result[0])
  );

  fp_mul u_mul (
    .clk     (clk),
    .scan_en (1'b0),
    .advance ({4{enable[1]}}),
    .a      (operand_a[1]),
    .b      (operand_b[1]),
    .result (result[1])
  );

  // Vectors, four words each: a, b, operation, expected
  logic [31:0] add_words [4 * MaxVectors];
  logic [31:0] mul_words [4 * MaxVectors];
  int          vector_count [2];

  // Expected contents of each pipeline, stage Depth - 1 at the output
  logic        stage_valid [2][Depth];
  int          stage_vector [2][Depth];
  logic        fresh [2];
  logic [31:0] arrived [2];

  int next_vector [2];
  int checked [2];
  int passed [2];
  int failed [2];

  function automatic logic [31:0] vector_word(int unit, int vector, int word);
    if (unit == 0) begin
      return add_words[4 * vector + word];
    end
    return mul_words[4 * vector + word];
  endfunction

  // Operation 0 is add, 1 subtract and 2 multiply
  function automatic int count_vectors(int unit);
    int count;
    logic [31:0] operation;
    count = 0;
    while (count < MaxVectors && vector_word(unit, count, 2) !== NoVector) begin
      operation = vector_word(unit, count, 2);
      if (unit == 0 ? operation > 32'd1 : operation != 32'd2) begin
        $fatal(1, "vector %0d of unit %0d has operation %0h", count, unit, operation);
      end
      count++;
    end
    if (count == MaxVectors) begin
      $fatal(1, "more than %0d vectors for unit %0d", MaxVectors - 1, unit);
    end
    return count;
  endfunction

  // A result is checked when it arrives, and must then stay put while enable is low
  task automatic check_output(int unit);
    int vector;
    logic [31:0] expected;
    if (!stage_valid[unit][Depth - 1]) begin
      return;
    end
    vector = stage_vector[unit][Depth - 1];
    expected = vector_word(unit, vector, 3);
    if (fresh[unit]) begin
      checked[unit]++;
      arrived[unit] = result[unit];
      if (result[unit] === expected) begin
        passed[unit]++;
      end else begin
        failed[unit]++;
        $display("FAIL %s vector %0d: a %08h b %08h operation %0d gave %08h, expected %08h",
                 unit == 0 ? "fp_add" : "fp_mul", vector,
                 vector_word(unit, vector, 0), vector_word(unit, vector, 1),
                 vector_word(unit, vector, 2), result[unit], expected);
      end
    end else if (result[unit] !== arrived[unit]) begin
      failed[unit]++;
      $display("FAIL %s vector %0d: result changed from %08h to %08h while enable was low",
               unit == 0 ? "fp_add" : "fp_mul", vector, arrived[unit], result[unit]);
    end
  endtask

  // Enable drops at random, and the operands carry junk while it is low
  task automatic drive_input(int unit);
    logic have_vector;
    have_vector = next_vector[unit] < vector_count[unit];
    enable[unit] = !have_vector || ($urandom_range(3) != 0);
    if (enable[unit] && have_vector) begin
      operand_a[unit] = vector_word(unit, next_vector[unit], 0);
      operand_b[unit] = vector_word(unit, next_vector[unit], 1);
      if (unit == 0) begin
        subtract = vector_word(unit, next_vector[unit], 2) == 32'd1;
      end
    end else begin
      operand_a[unit] = $urandom();
      operand_b[unit] = $urandom();
      if (unit == 0) begin
        subtract = $urandom_range(1) == 1;
      end
    end
  endtask

  task automatic advance(int unit);
    fresh[unit] = enable[unit];
    if (!enable[unit]) begin
      return;
    end
    for (int stage = Depth - 1; stage > 0; stage--) begin
      stage_valid[unit][stage] = stage_valid[unit][stage - 1];
      stage_vector[unit][stage] = stage_vector[unit][stage - 1];
    end
    stage_valid[unit][0] = next_vector[unit] < vector_count[unit];
    stage_vector[unit][0] = next_vector[unit];
    if (stage_valid[unit][0]) begin
      next_vector[unit]++;
    end
  endtask

  function automatic logic busy(int unit);
    logic any_valid;
    any_valid = 1'b0;
    for (int stage = 0; stage < Depth; stage++) begin
      any_valid = any_valid | stage_valid[unit][stage];
    end
    return any_valid || next_vector[unit] < vector_count[unit];
  endfunction

  initial begin
    string add_path;
    string mul_path;
    int total_passed;
    int total_failed;
    int file;

    if (!$value$plusargs("add_vectors=%s", add_path)) begin
      add_path = "tests/cases/fp_add.mem";
    end
    if (!$value$plusargs("mul_vectors=%s", mul_path)) begin
      mul_path = "tests/cases/fp_mul.mem";
    end

    // A missing file must fail the run, never pass with no vectors
    file = $fopen(add_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", add_path);
    end
    $fclose(file);
    file = $fopen(mul_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", mul_path);
    end
    $fclose(file);

    for (int word = 0; word < 4 * MaxVectors; word++) begin
      add_words[word] = NoVector;
      mul_words[word] = NoVector;
    end
    $readmemh(add_path, add_words);
    $readmemh(mul_path, mul_words);

    for (int unit = 0; unit < 2; unit++) begin
      vector_count[unit] = count_vectors(unit);
      next_vector[unit] = 0;
      checked[unit] = 0;
      passed[unit] = 0;
      failed[unit] = 0;
      fresh[unit] = 1'b0;
      for (int stage = 0; stage < Depth; stage++) begin
        stage_valid[unit][stage] = 1'b0;
        stage_vector[unit][stage] = 0;
      end
      if (vector_count[unit] == 0) begin
        $fatal(1, "no vectors for unit %0d", unit);
      end
    end

    // One vector a cycle at most, checked before the next edge
    while (busy(0) || busy(1)) begin
      @(negedge clk);
      for (int unit = 0; unit < 2; unit++) begin
        check_output(unit);
        drive_input(unit);
      end
      @(posedge clk);
      for (int unit = 0; unit < 2; unit++) begin
        advance(unit);
      end
    end
    @(negedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      check_output(unit);
    end

    $display("fp_add: %0d vectors, %0d passed, %0d failed", vector_count[0], passed[0], failed[0]);
    $display("fp_mul: %0d vectors, %0d passed, %0d failed", vector_count[1], passed[1], failed[1]);
    total_passed = passed[0] + passed[1];
    total_failed = failed[0] + failed[1];
    for (int unit = 0; unit < 2; unit++) begin
      if (checked[unit] != vector_count[unit]) begin
        total_failed++;
        $display("FAIL %0d of %0d vectors reached the output of unit %0d", checked[unit], vector_count[unit], unit);
      end
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

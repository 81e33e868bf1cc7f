// Address generation and access control for the two data SRAMs. Reads start
// in I at pointer plus offset, and writes are done in W at the address taken
// in I, which travels with the instruction. A write in W takes the SRAM from a
// read in I in the same cycle, and a configuration write stalls the pipeline
// and so takes it from both. D0 and D1 load the macro outputs directly, in
// the first free cycle after a read, since a macro keeps its output until
// it is read again.
module pe_dmem #(
  parameter int LINE_WORDS = 512,
  localparam int AddressBits = $clog2(LINE_WORDS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             start,
  input  logic [AddressBits:0] wrap,
  input  logic             compute,
  input  logic [1:0][1:0]  dmem_op,
  input  logic [1:0]       dmem_step,
  input  logic [1:0][5:0]  dmem_offset,
  input  logic [31:0]      add_result,
  input  logic [31:0]      mul_result,
  input  logic [1:0]       cfg_write,
  input  logic [AddressBits-1:0] cfg_address,
  input  logic [31:0]      cfg_data,
  output logic [1:0]       sram_enable,
  output logic [1:0]       sram_write,
  output logic [1:0][AddressBits-1:0] sram_address,
  output logic [1:0][31:0] sram_write_data,
  input  logic [1:0][31:0] sram_read_data,
  output logic [1:0][31:0] held
);

  localparam int Stages = 5;
  localparam logic [1:0] OpRead = 2'd1;

  logic                   control_clk;
  logic                   issue;
  logic [1:0]             write_clk;
  logic [1:0]             held_clk;
  logic [1:0]             read_done;
  logic [1:0][AddressBits-1:0] pointer;
  logic [1:0][AddressBits-1:0] pointer_step;
  logic [1:0][AddressBits:0]   pointer_plus;
  logic [1:0][AddressBits-1:0] issue_address;
  logic [1:0]             read_i;
  logic [1:0]             write_w;
  logic [1:0][Stages-1:0] write_stage;
  logic [1:0][Stages-1:0] write_mul_stage;
  logic [1:0][Stages-1:0][AddressBits-1:0] address_stage;

  assign issue = compute & ~stall;

  // Pointers and write flags
  // With no issue and every flag clear, a shift would leave them clear.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | issue | (~stall & (|write_stage)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_sram
    // Address in I
    assign issue_address[k] = pointer[k] + AddressBits'(dmem_offset[k]);
    assign read_i[k] = compute & (dmem_op[k] == OpRead);

    // Pointer step, back to 0 on reaching PE_WRAP (0 wraps at LINE_WORDS)
    assign pointer_plus[k] = {1'b0, pointer[k]} + 1'b1;
    assign pointer_step[k] = (pointer_plus[k] == wrap) ? '0 : pointer_plus[k][AddressBits-1:0];

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n)
        pointer[k] <= '0;
      else if (start)
        pointer[k] <= '0;
      else if (issue && dmem_step[k])
        pointer[k] <= pointer_step[k];
    end

    // Write flags from E1 to W
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n)
        write_stage[k] <= '0;
      else if (start)
        write_stage[k] <= '0;
      else if (!stall)
        write_stage[k] <= {write_stage[k][Stages-2:0], issue & dmem_op[k][1]};
    end

    // Write address and result select from E1 to W, moving while a write is
    // on its way
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (~stall & ((compute & dmem_op[k][1]) | (|write_stage[k][Stages-2:0]))),
      .test_enable (scan_en),
      .gated_clk   (write_clk[k])
    );

    always_ff @(posedge write_clk[k]) begin
      write_mul_stage[k] <= {write_mul_stage[k][Stages-2:0], dmem_op[k][0]};
      address_stage[k] <= {address_stage[k][Stages-2:0], issue_address[k]};
    end

    assign write_w[k] = write_stage[k][Stages-1];

    // SRAM port
    assign sram_enable[k] = cfg_write[k] | (~stall & (write_w[k] | read_i[k]));
    assign sram_write[k] = cfg_write[k] | write_w[k];

    always_comb begin
      if (cfg_write[k])
        sram_address[k] = cfg_address;
      else if (write_w[k])
        sram_address[k] = address_stage[k][Stages-1];
      else
        sram_address[k] = issue_address[k];
    end

    always_comb begin
      if (cfg_write[k])
        sram_write_data[k] = cfg_data;
      else if (write_mul_stage[k][Stages-1])
        sram_write_data[k] = mul_result;
      else
        sram_write_data[k] = add_result;
    end

    // D0 and D1, straight from the macro outputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        read_done[k] <= 1'b0;
      else if (sram_enable[k] && !sram_write[k])
        read_done[k] <= 1'b1;
      else if (!stall)
        read_done[k] <= 1'b0;
    end

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (read_done[k] & ~stall),
      .test_enable (scan_en),
      .gated_clk   (held_clk[k])
    );

    always_ff @(posedge held_clk[k]) begin
      held[k] <= sram_read_data[k];
    end
  end

  // D0 and D1 load only after a read, which needs the macro to keep its output until then
  for (genvar k = 0; k < 2; k++) begin : g_held_checks
    output_held_between_reads: assert property (@(posedge clk) disable iff (!rst_n)
      !(sram_enable[k] && !sram_write[k]) |=> $stable(sram_read_data[k]));
  end

  // Gate enables
  control_clock_with_work: assert property (@(posedge control_clk) disable iff (!rst_n)
    scan_en || !rst_n || start || (!stall && (compute || write_stage[0] != '0 || write_stage[1] != '0)));

  for (genvar k = 0; k < 2; k++) begin : g_gate_checks
    write_clock_with_write: assert property (@(posedge write_clk[k]) disable iff (!rst_n)
      scan_en || (!stall && ((compute && dmem_op[k] >= 2'd2) || write_stage[k][Stages-2:0] != '0)));

    held_clock_after_read: assert property (@(posedge held_clk[k]) disable iff (!rst_n)
      scan_en || (read_done[k] && !stall));
  end

endmodule

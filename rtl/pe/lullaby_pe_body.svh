// Ports and body of the Lullaby-SPA processing element, which lullaby_pe.sv
// (512-word data SRAMs) and lullaby_pe_1k.sv (1024 words) declare. Each sets
// LINE_WORDS and names the data SRAM wrapper in PE_DATA_SRAM.
//
// Instructions run through F1, F2, I, E1 to E4 and W, issuing one add and
// one multiply a cycle. Pipeline registers are clocked through gates that
// open only when their stage takes an issued instruction and the PE is not
// stalled, while the link valid bits, queue writes and credit counters keep
// running. Scan is stitched after synthesis, so scan_out is tied low here and
// scan_en only reaches the clock gates.
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        xin_valid,
  input  logic [31:0] xin_data,
  output logic        xin_credit,
  input  logic        yin_valid,
  input  logic [31:0] yin_data,
  output logic        yin_credit,
  output logic        xout_valid,
  output logic [31:0] xout_data,
  input  logic        xout_credit,
  output logic        yout_valid,
  output logic [31:0] yout_data,
  input  logic        yout_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_rvalid,
  output logic [31:0] sts_rdata,
  output logic        sts_running
);

  localparam int AddressBits = $clog2(LINE_WORDS);

  // Configuration
  logic             start;
  logic             flush;
  logic             halt;
  logic [AddressBits:0] wrap;
  logic             cfg_prog_write;
  logic [8:0]       cfg_prog_address;
  logic [63:0]      cfg_prog_data;
  logic [1:0]       cfg_dmem_write;
  logic [AddressBits-1:0] cfg_dmem_address;
  logic [31:0]      cfg_dmem_data;
  logic             sram_write;

  // Sequencer and issue
  logic             stall;
  logic [8:0]       pc;
  logic             fetch;
  logic             valid_f2;
  logic             valid_i;
  logic             compute;
  logic             loop0_load;
  logic             loop1_load;
  logic             jump;
  logic             halt_instruction;
  logic [8:0]       seq_address;
  logic [15:0]      seq_count;
  logic             busy_next;
  logic             add_issued;
  logic             mul_issued;
  logic [3:0]       advance;

  // Operands and results
  logic [3:0][4:0]  operand_code;
  logic [3:0][31:0] register_data;
  logic [3:0][31:0] operand;
  logic             add_subtract;
  logic [31:0]      add_result;
  logic [31:0]      mul_result;
  logic             add_write;
  logic [4:0]       add_dst;
  logic             mul_write;
  logic [4:0]       mul_dst;

  // Links
  logic             pop_x;
  logic             pop_y;
  logic             x_empty;
  logic             y_empty;
  logic [31:0]      x_head;
  logic [31:0]      y_head;
  logic             push_x;
  logic             push_x_mul;
  logic             push_y;
  logic             push_y_mul;
  logic             x_no_credit;
  logic             y_no_credit;

  // Memories
  logic [63:0]      prog_read_data;
  logic [1:0][1:0]  dmem_op;
  logic [1:0]       dmem_step;
  logic [1:0][5:0]  dmem_offset;
  logic [1:0]       dmem_enable;
  logic [1:0]       dmem_write;
  logic [1:0][AddressBits-1:0] dmem_address;
  logic [1:0][31:0] dmem_write_data;
  logic [1:0][31:0] dmem_read_data;
  logic [1:0][31:0] dmem_held;

  assign scan_out = 4'd0;

  pe_cfg #(
    .LINE_WORDS (LINE_WORDS)
  ) u_cfg (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .sts_rvalid   (sts_rvalid),
    .sts_rdata    (sts_rdata),
    .running      (sts_running),
    .add_issued   (add_issued),
    .mul_issued   (mul_issued),
    .start        (start),
    .flush        (flush),
    .halt         (halt),
    .wrap         (wrap),
    .prog_write   (cfg_prog_write),
    .prog_address (cfg_prog_address),
    .prog_data    (cfg_prog_data),
    .dmem_write   (cfg_dmem_write),
    .dmem_address (cfg_dmem_address),
    .dmem_data    (cfg_dmem_data),
    .sram_write   (sram_write)
  );

  pe_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .start            (start),
    .halt_request     (halt),
    .loop0_load       (loop0_load),
    .loop1_load       (loop1_load),
    .jump             (jump),
    .halt_instruction (halt_instruction),
    .seq_address      (seq_address),
    .seq_count        (seq_count),
    .busy_next        (busy_next),
    .pc               (pc),
    .fetch            (fetch),
    .valid_f2         (valid_f2),
    .valid_i          (valid_i),
    .running          (sts_running)
  );

  // Program SRAM, taken by a configuration write for one stalled cycle
  sram_1p_512x64 u_prog (
    .clk        (clk),
    .enable     (cfg_prog_write | fetch),
    .write      (cfg_prog_write),
    .address    (cfg_prog_write ? cfg_prog_address : pc),
    .write_data (cfg_prog_data),
    .read_data  (prog_read_data)
  );

  pe_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .valid_f2         (valid_f2),
    .valid_i          (valid_i),
    .prog_read_data   (prog_read_data),
    .x_empty          (x_empty),
    .y_empty          (y_empty),
    .x_no_credit      (x_no_credit),
    .y_no_credit      (y_no_credit),
    .sram_write       (sram_write),
    .stall            (stall),
    .compute          (compute),
    .pop_x            (pop_x),
    .pop_y            (pop_y),
    .operand_code     (operand_code),
    .add_subtract     (add_subtract),
    .dmem_op          (dmem_op),
    .dmem_step        (dmem_step),
    .dmem_offset      (dmem_offset),
    .loop0_load       (loop0_load),
    .loop1_load       (loop1_load),
    .jump             (jump),
    .halt_instruction (halt_instruction),
    .seq_address      (seq_address),
    .seq_count        (seq_count),
    .add_write        (add_write),
    .add_dst          (add_dst),
    .mul_write        (mul_write),
    .mul_dst          (mul_dst),
    .push_x           (push_x),
    .push_x_mul       (push_x_mul),
    .push_y           (push_y),
    .push_y_mul       (push_y_mul),
    .busy_next        (busy_next),
    .advance          (advance),
    .add_issued       (add_issued),
    .mul_issued       (mul_issued)
  );

  // West links
  pe_queue u_xq (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start),
    .flush    (flush),
    .in_valid (xin_valid),
    .in_data  (xin_data),
    .credit   (xin_credit),
    .pop      (pop_x),
    .empty    (x_empty),
    .head     (x_head)
  );

  pe_queue u_yq (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start),
    .flush    (flush),
    .in_valid (yin_valid),
    .in_data  (yin_data),
    .credit   (yin_credit),
    .pop      (pop_y),
    .empty    (y_empty),
    .head     (y_head)
  );

  pe_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk        (clk),
    .scan_en    (scan_en),
    .stall      (stall),
    .add_write  (add_write),
    .add_dst    (add_dst),
    .add_result (add_result),
    .mul_write  (mul_write),
    .mul_dst    (mul_dst),
    .mul_result (mul_result),
    .read_code  (operand_code),
    .read_data  (register_data)
  );

  pe_crossbar u_crossbar (
    .clk           (clk),
    .scan_en       (scan_en),
    .issue         (compute & ~stall),
    .operand_code  (operand_code),
    .register_data (register_data),
    .x_head        (x_head),
    .y_head        (y_head),
    .d0            (dmem_held[0]),
    .d1            (dmem_held[1]),
    .operand       (operand)
  );

  // Adder and multiplier
  fp_add u_add (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .a        (operand[0]),
    .b        (operand[1]),
    .subtract (add_subtract),
    .result   (add_result)
  );

  fp_mul u_mul (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance),
    .a       (operand[2]),
    .b       (operand[3]),
    .result  (mul_result)
  );

  // Data SRAMs
  pe_dmem #(
    .LINE_WORDS (LINE_WORDS)
  ) u_dmem (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .start           (start),
    .wrap            (wrap),
    .compute         (compute),
    .dmem_op         (dmem_op),
    .dmem_step       (dmem_step),
    .dmem_offset     (dmem_offset),
    .add_result      (add_result),
    .mul_result      (mul_result),
    .cfg_write       (cfg_dmem_write),
    .cfg_address     (cfg_dmem_address),
    .cfg_data        (cfg_dmem_data),
    .sram_enable     (dmem_enable),
    .sram_write      (dmem_write),
    .sram_address    (dmem_address),
    .sram_write_data (dmem_write_data),
    .sram_read_data  (dmem_read_data),
    .held            (dmem_held)
  );

  `PE_DATA_SRAM u_dmem0 (
    .clk        (clk),
    .enable     (dmem_enable[0]),
    .write      (dmem_write[0]),
    .address    (dmem_address[0]),
    .write_data (dmem_write_data[0]),
    .read_data  (dmem_read_data[0])
  );

  `PE_DATA_SRAM u_dmem1 (
    .clk        (clk),
    .enable     (dmem_enable[1]),
    .write      (dmem_write[1]),
    .address    (dmem_address[1]),
    .write_data (dmem_write_data[1]),
    .read_data  (dmem_read_data[1])
  );

  // East links
  pe_link_out u_xout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .flush      (flush),
    .push       (push_x),
    .push_mul   (push_x_mul),
    .add_result (add_result),
    .mul_result (mul_result),
    .out_valid  (xout_valid),
    .out_data   (xout_data),
    .credit_in  (xout_credit),
    .no_credit  (x_no_credit)
  );

  pe_link_out u_yout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .flush      (flush),
    .push       (push_y),
    .push_mul   (push_y_mul),
    .add_result (add_result),
    .mul_result (mul_result),
    .out_valid  (yout_valid),
    .out_data   (yout_data),
    .credit_in  (yout_credit),
    .no_credit  (y_no_credit)
  );

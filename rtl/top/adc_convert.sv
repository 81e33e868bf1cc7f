// Line timing and conversion to FP32. One core cycle before each sample edge
// the line timer decides what that edge is: the start edge after START or
// STREAM_EN, which only raises sensor_line, a group of the line, or nothing
// while streaming is off. The decision travels two sample periods with the
// group, which then leaves here as four pixels, one every four core cycles.
// The first pixel of each line is marked, so that the writer can complete a
// line that a STREAM_EN restart cut short.
module adc_convert #(
  parameter int LINE_WORDS = 512,
  localparam int AddressBits = $clog2(LINE_WORDS),
  localparam int GroupBits = AddressBits - 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  adc_count,
  input  logic        stream_enable,
  input  logic        stream_clear,
  input  logic [AddressBits:0] line_length,
  input  logic        group_valid,
  input  logic [47:0] group_data,
  output logic        sensor_sync,
  output logic        sensor_line,
  output logic        stream_active,
  output logic        pixel_valid,
  output logic        pixel_first,
  output logic [31:0] pixel_data
);

  logic        decide;
  logic        armed;
  logic [GroupBits-1:0] group_count;
  logic [GroupBits-1:0] group_last;
  logic        line_end;
  logic        store_next;
  logic        first_next;
  logic        line_next;
  logic        store_sampled;
  logic        store_captured;
  logic        first_sampled;
  logic        first_captured;
  logic        serial_start;
  logic        serial_busy;
  logic [3:0]  serial_step;
  logic        convert;
  logic [1:0]  channel;
  logic [11:0] code;
  logic [7:0]  pixel_exponent;
  logic [10:0] pixel_fraction;

  // Line timer
  // START may clear in a decision cycle. That edge then becomes the start
  // edge, so the decision looks at armed through stream_clear.
  assign decide = (adc_count == 4'd6);
  assign group_last = line_length[AddressBits:2] - 1'b1;
  assign line_end = (group_count == group_last);

  always_comb begin
    store_next = 1'b0;
    line_next = 1'b0;
    if (stream_enable && (!armed || stream_clear)) begin
      line_next = 1'b1;
    end else if (stream_enable) begin
      store_next = 1'b1;
      line_next = line_end;
    end
  end

  assign first_next = store_next & (group_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      group_count <= '0;
    end else if (!stream_enable) begin
      armed <= 1'b0;
      group_count <= '0;
    end else if (decide) begin
      armed <= 1'b1;
      if (store_next && !line_end)
        group_count <= group_count + 1'b1;
      else
        group_count <= '0;
    end else if (stream_clear) begin
      armed <= 1'b0;
      group_count <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_sync <= 1'b0;
      sensor_line <= 1'b0;
    end else begin
      sensor_sync <= decide;
      sensor_line <= decide & line_next;
    end
  end

  // Store decisions
  // A group sampled at one edge is captured at the next and reaches here
  // before the decision after that, so two decisions are kept. START drops
  // both, since their samples belong to the time before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_sampled <= 1'b0;
      store_captured <= 1'b0;
      first_sampled <= 1'b0;
      first_captured <= 1'b0;
    end else if (stream_clear) begin
      store_sampled <= 1'b0;
      store_captured <= 1'b0;
      first_sampled <= 1'b0;
      first_captured <= 1'b0;
    end else if (decide) begin
      store_sampled <= store_next;
      store_captured <= store_sampled;
      first_sampled <= first_next;
      first_captured <= first_sampled;
    end
  end

  assign stream_active = stream_enable & armed;

  // Pixel serializer
  assign serial_start = group_valid & store_captured & ~stream_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_step <= 4'd0;
    end else if (stream_clear) begin
      serial_busy <= 1'b0;
      serial_step <= 4'd0;
    end else if (serial_start) begin
      serial_busy <= 1'b1;
      serial_step <= 4'd1;
    end else if (serial_busy) begin
      serial_step <= serial_step + 4'd1;
      if (serial_step == 4'd12)
        serial_busy <= 1'b0;
    end
  end

  assign convert = serial_start | (serial_busy & (serial_step[1:0] == 2'd0) & ~stream_clear);
  assign channel = serial_start ? 2'd0 : serial_step[3:2];
  assign code = group_data[12 * channel +: 12];

  // Exact conversion of an unsigned 12-bit code, exponent and upper fraction
  function automatic logic [18:0] code_to_float(input logic [11:0] value);
    logic [3:0]  top_bit;
    logic [10:0] fraction;
    top_bit = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (value[i])
        top_bit = 4'(i);
    end
    fraction = value[10:0] << (4'd11 - top_bit);
    if (value == 12'd0)
      code_to_float = 19'd0;
    else
      code_to_float = {8'd127 + {4'd0, top_bit}, fraction};
  endfunction

  // Sign and the low 12 fraction bits of a converted code are always zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_exponent <= 8'd0;
      pixel_fraction <= 11'd0;
    end else begin
      pixel_valid <= convert;
      pixel_first <= serial_start & first_captured;
      if (convert)
        {pixel_exponent, pixel_fraction} <= code_to_float(code);
    end
  end

  assign pixel_data = {1'b0, pixel_exponent, pixel_fraction, 12'd0};

endmodule

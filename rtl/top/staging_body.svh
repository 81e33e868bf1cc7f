// Ports and body of the staging SRAMs and the X and Y feeders, which
// staging.sv and staging_1k.sv declare. Each sets LINE_WORDS, the depth of
// the calibration line, and names its wrapper in STAGING_CALIBRATION_SRAM.
//
// The writer stores pixels in staging 0, a 512-word circular buffer at every
// line length. A pixel that finds it full is dropped and counted, a zero is
// owed in its place, and every later pixel is dropped until the feeder has
// sent all stored words and all owed zeros. The feeders send pixel p on X and
// calibration word p mod L from staging 1 on Y in the same cycle, when both
// links have a credit.
//
// A line cut short by a STREAM_EN restart is completed with zeros. When the
// first pixel of a line arrives while the writer's line position is not 0, the
// zeros that the cut line still needs are owed at the current write pointer
// and sent there, ahead of the new line. A second cut while those zeros are
// still owed drops pixels as an overrun does.
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_clear,
  input  logic [AddressBits:0] line_length,
  input  logic        stream_active,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic [31:0] pixel_data,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [AddressBits-1:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  output logic        x_valid,
  output logic [31:0] x_data,
  input  logic        x_credit,
  output logic        y_valid,
  output logic [31:0] y_data,
  input  logic        y_credit,

  output logic [31:0] overrun,
  output logic        writer_storing
);

  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic [9:0]  stored;
  logic        empty;
  logic        full;
  logic        dropping;
  logic        last_sent;
  logic        store;
  logic        drop;
  logic [31:0] zeros_owed;
  logic [31:0] zeros_next;
  logic [31:0] zeros_more;
  logic [31:0] zeros_less;
  logic [32:0] cut_sum;
  logic [31:0] zeros_cut;
  logic [31:0] zeros_cut_sent;
  logic [AddressBits:0] line_position;
  logic [AddressBits:0] line_missing;
  logic        line_cut;
  logic        cut_blocked;
  logic [AddressBits:0] completion_owed;
  logic [9:0]  completion_ptr;
  logic        completion_pending;
  logic        completion_now;
  logic        one_left;

  logic [3:0]  x_credits;
  logic [3:0]  y_credits;
  logic        x_credit_arrived;
  logic        y_credit_arrived;
  logic        send;
  logic        send_word;
  logic        send_zero;
  logic        send_owed;
  logic        send_completion;
  logic [AddressBits:0] y_index;
  logic        send_first;
  logic        zero_first;
  logic        send_second;
  logic        zero_second;

  logic        host_pending;
  logic        host_pending_write;
  logic [AddressBits-1:0] host_pending_addr;
  logic [31:0] host_pending_wdata;
  logic        host_read_now;
  logic        host_write_now;
  logic        host_read_first;
  logic        host_read_second;
  logic        host_write_first;

  logic [31:0] stage0_read_data;
  logic [31:0] stage1_read_data;
  logic [31:0] stage0_word;
  logic [31:0] stage1_word;

  logic        buffer_clk;
  logic        index_clk;
  logic        link_clk;
  logic        host_clk;
  logic        word0_clk;
  logic        word1_clk;

  // Writer
  assign stored = write_ptr - read_ptr;
  assign empty = (write_ptr == read_ptr);
  assign full = (write_ptr[8:0] == read_ptr[8:0]) & (write_ptr[9] != read_ptr[9]);
  assign line_cut = pixel_first & (line_position != '0);
  assign line_missing = line_length - line_position;
  assign completion_pending = (completion_owed != '0);
  assign cut_blocked = line_cut & completion_pending;
  assign drop = pixel_valid & ~stream_clear & (dropping | full | cut_blocked);
  assign store = pixel_valid & ~stream_clear & ~dropping & ~full & ~cut_blocked;

  // Feeder decision
  // A host read of staging 1 takes the read port, so the feeders wait for it.
  // Completion zeros go out when the read pointer reaches the point of the cut
  assign completion_now = completion_pending & (read_ptr == completion_ptr);
  assign send = ~stream_clear
              & (~empty | (zeros_owed != 32'd0) | completion_now)
              & (x_credits != 4'd0)
              & (y_credits != 4'd0)
              & ~host_read_now;
  assign send_word = send & ~empty & ~completion_now;
  assign send_zero = send & (empty | completion_now);
  assign send_completion = send & completion_now;
  assign send_owed = send & empty & ~completion_now;

  // Buffer state
  // Nothing is stored while dropping, so the writer stops dropping when the
  // feeder sends the last word or zero that is left.
  assign one_left = ((stored == 10'd1) & (zeros_owed == 32'd0) & ~completion_pending)
                  | (empty & (zeros_owed == 32'd1) & ~completion_pending)
                  | (empty & (zeros_owed == 32'd0) & (completion_owed == 1));
  assign last_sent = (empty & (zeros_owed == 32'd0) & ~completion_pending) | (send & one_left);

  // Both neighbours of the count are formed from the register alone, so the
  // late feeder decision only selects between them. A pixel dropped at a cut
  // also owes the zeros that complete the line before it.
  assign zeros_more = zeros_owed + {31'd0, zeros_owed != 32'hffff_ffff};
  assign zeros_less = zeros_owed - 32'd1;
  assign cut_sum = 33'(zeros_owed) + 33'(line_missing);
  assign zeros_cut_sent = cut_sum[32] ? 32'hffff_ffff : cut_sum[31:0];
  assign zeros_cut = zeros_cut_sent + {31'd0, zeros_cut_sent != 32'hffff_ffff};

  always_comb begin
    case ({drop, send_owed})
      2'b10:   zeros_next = line_cut ? zeros_cut : zeros_more;
      2'b01:   zeros_next = zeros_less;
      2'b11:   zeros_next = line_cut ? zeros_cut_sent : zeros_owed;
      default: zeros_next = zeros_owed;
    endcase
  end

  // Buffer state changes only on these strobes, and dropping clears only while set.
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (stream_clear | store | send_word | drop | send_zero | (dropping & last_sent) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 10'd0;
      read_ptr <= 10'd0;
      zeros_owed <= 32'd0;
      dropping <= 1'b0;
      overrun <= 32'd0;
      line_position <= '0;
      completion_owed <= '0;
      completion_ptr <= 10'd0;
    end else if (stream_clear) begin
      write_ptr <= 10'd0;
      read_ptr <= 10'd0;
      zeros_owed <= 32'd0;
      dropping <= 1'b0;
      overrun <= 32'd0;
      line_position <= '0;
      completion_owed <= '0;
      completion_ptr <= 10'd0;
    end else begin
      if (store)
        write_ptr <= write_ptr + 10'd1;
      if (send_word)
        read_ptr <= read_ptr + 10'd1;
      zeros_owed <= zeros_next;
      if (drop)
        dropping <= 1'b1;
      else if (last_sent)
        dropping <= 1'b0;
      if (drop && (overrun != 32'hffff_ffff))
        overrun <= overrun + 32'd1;

      if (store || drop) begin
        if (pixel_first)
          line_position <= 1;
        else if (line_position == line_length - 1'b1)
          line_position <= '0;
        else
          line_position <= line_position + 1'b1;
      end

      if (store && line_cut) begin
        completion_owed <= line_missing;
        completion_ptr <= write_ptr;
      end else if (send_completion) begin
        completion_owed <= completion_owed - 1'b1;
      end
    end
  end

  assign writer_storing = stream_active & ~dropping;

  // Feeder pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_credits <= 4'd8;
      y_credits <= 4'd8;
      x_credit_arrived <= 1'b0;
      y_credit_arrived <= 1'b0;
      send_first <= 1'b0;
      zero_first <= 1'b0;
      send_second <= 1'b0;
      zero_second <= 1'b0;
    end else if (stream_clear) begin
      x_credits <= 4'd8;
      y_credits <= 4'd8;
      x_credit_arrived <= 1'b0;
      y_credit_arrived <= 1'b0;
      send_first <= 1'b0;
      zero_first <= 1'b0;
      send_second <= 1'b0;
      zero_second <= 1'b0;
    end else begin
      x_credits <= x_credits - {3'd0, send} + {3'd0, x_credit_arrived};
      y_credits <= y_credits - {3'd0, send} + {3'd0, y_credit_arrived};
      x_credit_arrived <= x_credit;
      y_credit_arrived <= y_credit;
      send_first <= send;
      zero_first <= send_zero;
      send_second <= send_first;
      zero_second <= zero_first;
    end
  end

  // Calibration word index
  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (stream_clear | send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n)
      y_index <= '0;
    else if (stream_clear)
      y_index <= '0;
    else if (send)
      y_index <= (y_index == line_length - 1'b1) ? '0 : y_index + 1'b1;
  end

  // Link output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
    end else if (stream_clear) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      x_valid <= send_second;
      y_valid <= send_second;
    end
  end

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (send_second | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_data <= 32'd0;
      y_data <= 32'd0;
    end else if (!stream_clear && send_second) begin
      x_data <= zero_second ? 32'd0 : stage0_word;
      y_data <= stage1_word;
    end
  end

  // Host port of staging 1
  // A host write that meets a feeder read of the same word waits one cycle,
  // so the feeder gets the old word and the macro never sees both ports on
  // one address.
  assign host_read_now = host_pending & ~host_pending_write;
  assign host_write_now = host_pending & host_pending_write & ~(send & (y_index[AddressBits-1:0] == host_pending_addr));

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_valid | host_read_now | host_write_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_pending_write <= 1'b0;
      host_pending_addr <= '0;
      host_pending_wdata <= 32'd0;
    end else if (host_valid) begin
      host_pending <= 1'b1;
      host_pending_write <= host_write;
      host_pending_addr <= host_addr;
      host_pending_wdata <= host_wdata;
    end else if (host_read_now || host_write_now) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_first <= 1'b0;
      host_read_second <= 1'b0;
      host_write_first <= 1'b0;
    end else begin
      host_read_first <= host_read_now;
      host_read_second <= host_read_first;
      host_write_first <= host_write_now;
    end
  end

  // Staging 1 never writes a word in the cycle that the Y feeder reads it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(host_write_now && send && (y_index[AddressBits-1:0] == host_pending_addr)));
    end
  end

  assign host_done = host_read_second | host_write_first;
  assign host_rdata = stage1_word;

  // Staging SRAMs, each read port straight into a register
  sram_2p_512x32 u_stage0 (
    .clk           (clk),
    .write_enable  (store),
    .write_address (write_ptr[8:0]),
    .write_data    (pixel_data),
    .read_enable   (send_word),
    .read_address  (read_ptr[8:0]),
    .read_data     (stage0_read_data)
  );

  `STAGING_CALIBRATION_SRAM u_stage1 (
    .clk           (clk),
    .write_enable  (host_write_now),
    .write_address (host_pending_addr),
    .write_data    (host_pending_wdata),
    .read_enable   (send | host_read_now),
    .read_address  (host_read_now ? host_pending_addr : y_index[AddressBits-1:0]),
    .read_data     (stage1_read_data)
  );

  // Each word register loads in the cycle after its SRAM is read, since a
  // macro keeps its output until the next read.
  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (send_first),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (send_first | host_read_first),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    stage0_word <= stage0_read_data;
  end

  always_ff @(posedge word1_clk) begin
    stage1_word <= stage1_read_data;
  end

  // The word registers load only after a read, which needs each macro to keep its output until then
  output0_held_between_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !send_word |=> $stable(stage0_read_data));

  output1_held_between_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !(send | host_read_now) |=> $stable(stage1_read_data));


  // Gate enables
  buffer_clock_with_change: assert property (@(posedge buffer_clk) disable iff (!rst_n)
    scan_en || !rst_n || stream_clear || pixel_valid || send || (dropping && last_sent));

  index_clock_with_send: assert property (@(posedge index_clk) disable iff (!rst_n)
    scan_en || !rst_n || stream_clear || send);

  host_clock_with_request: assert property (@(posedge host_clk) disable iff (!rst_n)
    scan_en || !rst_n || host_valid
    || (host_pending && (!host_pending_write || !(send && y_index[AddressBits-1:0] == host_pending_addr))));

  word1_clock_after_read: assert property (@(posedge word1_clk) disable iff (!rst_n)
    scan_en || send_first || host_read_first);

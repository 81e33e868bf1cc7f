// Assertions on the start path and the credit links of the PE chain
module chain_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_start,
  input logic [3:0]  cfg_valid,
  input logic [3:0]  cfg_write,
  input logic [47:0] cfg_addr,
  input logic [3:0]  cfg_wdata0,
  input logic [4:0]  x_valid,
  input logic [4:0]  x_credit,
  input logic [4:0]  y_valid,
  input logic [4:0]  y_credit,
  input logic        res_valid,
  input logic        res_ready
);

  localparam logic [11:0] PE_CTRL = 12'h800;

  // The link counts skip the cycle in which a start is at the PE ports and the
  // two after it, because a word or credit on the wires then belongs to the old
  // run and is cleared on both sides while the PEs take the start.
  localparam int SETTLE = 2;

  logic [3:0] ctrl_write;
  logic [3:0] start_at_pe;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ctrl_write[k] = cfg_valid[k] & cfg_write[k] & (cfg_addr[12*k +: 12] == PE_CTRL);
      start_at_pe[k] = ctrl_write[k] & cfg_wdata0[k];
    end
  end

  // Start window and history
  logic [SETTLE-1:0] start_history;
  logic              settling;
  logic [1:0]        cmd_history;
  logic              cfg_last;
  logic              res_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_history <= '0;
      cmd_history <= '0;
      cfg_last <= 1'b0;
      res_waiting <= 1'b0;
    end else begin
      start_history <= {start_history[SETTLE-2:0], |start_at_pe};
      cmd_history <= {cmd_history[0], cmd_start};
      cfg_last <= |cfg_valid;
      res_waiting <= res_valid & ~res_ready & ~settling;
    end
  end

  assign settling = (|start_at_pe) | (|start_history);

  // Words sent minus credits returned
  logic signed [5:0] x_count [5];
  logic signed [5:0] y_count [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 5; b++) begin
        x_count[b] <= '0;
        y_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 5; b++) begin
        x_count[b] <= settling ? 6'sd0 : x_count[b] + $signed({5'd0, x_valid[b]}) - $signed({5'd0, x_credit[b]});
        y_count[b] <= settling ? 6'sd0 : y_count[b] + $signed({5'd0, y_valid[b]}) - $signed({5'd0, y_credit[b]});
      end
    end
  end

  // Between a core reset and the next start no PE runs, so no PE may send
  logic idle_since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_since_reset <= 1'b1;
    else if (|start_at_pe)
      idle_since_reset <= 1'b0;
  end

  // Words taken at the result port
  logic signed [5:0] res_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_held <= '0;
    else
      res_held <= settling ? 6'sd0 : res_held + $signed({5'd0, x_valid[4]}) - $signed({5'd0, res_valid & res_ready});
  end

  // Start path
  start_at_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_history[1] || start_at_pe == 4'hF);

  start_only_from_cmd: assert property (@(posedge clk) disable iff (!rst_n)
    start_at_pe == 4'h0 || cmd_history[1]);

  ctrl_all_at_once: assert property (@(posedge clk) disable iff (!rst_n)
    ctrl_write == 4'h0 || (ctrl_write == 4'hF && (start_at_pe == 4'h0 || start_at_pe == 4'hF)));

  cfg_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !cfg_last || cfg_valid == 4'h0);

  // Credit links
  for (genvar b = 0; b < 5; b++) begin : g_link
    x_credit_bounds: assert property (@(posedge clk) disable iff (!rst_n)
      settling || (x_count[b] >= 0 && x_count[b] <= 8));

    y_credit_bounds: assert property (@(posedge clk) disable iff (!rst_n)
      settling || (y_count[b] >= 0 && y_count[b] <= 8));

    x_no_spare_credit: assert property (@(posedge clk) disable iff (!rst_n)
      settling || x_count[b] != 0 || !x_credit[b]);

    y_no_spare_credit: assert property (@(posedge clk) disable iff (!rst_n)
      settling || y_count[b] != 0 || !y_credit[b]);

    x_no_send_without_credit: assert property (@(posedge clk) disable iff (!rst_n)
      settling || x_count[b] != 8 || !x_valid[b]);

    y_no_send_without_credit: assert property (@(posedge clk) disable iff (!rst_n)
      settling || y_count[b] != 8 || !y_valid[b]);
  end

  pe_quiet_after_reset: assert property (@(posedge clk) disable iff (!rst_n)
    !idle_since_reset || (x_valid[4:1] == 4'h0 && y_valid[4:1] == 4'h0));

  // Result port
  res_from_chain: assert property (@(posedge clk) disable iff (!rst_n)
    settling || (res_held >= 0 && res_held <= 8));

  res_valid_held: assert property (@(posedge clk) disable iff (!rst_n)
    !res_waiting || settling || res_valid);

endmodule

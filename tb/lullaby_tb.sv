// Self-checking top-level testbench, with cases from tests/gen_cases.py
module lullaby_tb;

  import lullaby_tb_pkg::*;

  // Run options
  real         period_ns = 8.5;
  string       test_name = "workload";
  int unsigned seed = 1;
  bit          verbose = 0;

  // Ports
  logic        clk = 1'b0;
  // Both resets start high, so that power-up pulls them low with an edge. A
  // simulator that starts the registers from random values otherwise never
  // clears the AXI synchronizer, because axi_clk is stopped while both resets
  // are low.
  logic        rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  wire         axi_aclk;

  logic [17:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [17:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  wire  [31:0] res_data;
  wire         res_valid;
  logic        res_ready = 1'b0;
  logic        test_mode = 1'b0;
  wire         sensor_sync;
  wire         sensor_line;
  wire  [3:0]  scan_out;

  lullaby_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .axi_aclk      (axi_aclk),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .sensor_sync   (sensor_sync),
    .sensor_line   (sensor_line),
    .adc_vin       (4'b0000),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Shared state
  event   core_tick;
  int     results_checked = 0;
  longint hold_pause_until = 0;
  int     core_reset_cycles = 0;
  longint cycles_since_core_reset = 0;

  // Error reporting
  int     errors = 0;
  longint cycle = 0;
  longint max_cycles = 200000;

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns) %s: %s", cycle, $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d cycles, %0d results checked, %0d errors", test_name, cycle, results_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Case data
  logic [63:0] setup_list [MAX_SETUP];
  logic [11:0] adc_codes [MAX_PIXELS];
  logic [31:0] expect_words [MAX_RESULTS];
  logic [31:0] alternate_words [MAX_RESULTS];
  logic [31:0] case_params [PARAM_COUNT];

  int line_length;
  int case_lines;
  int expect_count;
  int alternate_count;

  task automatic load_case(string name);
    string prefix = {"tests/cases/bench_", name};
    for (int i = 0; i < MAX_SETUP; i++)
      setup_list[i] = SETUP_END;
    for (int i = 0; i < PARAM_COUNT; i++)
      case_params[i] = '0;
    $readmemh({prefix, "_params.mem"}, case_params);
    $readmemh({prefix, "_setup.mem"}, setup_list);
    $readmemh({prefix, "_adc.mem"}, adc_codes);
    $readmemh({prefix, "_expect.mem"}, expect_words);
    line_length = int'(case_params[P_LINE_LENGTH]);
    case_lines = int'(case_params[P_LINES]);
    expect_count = int'(case_params[P_RESULTS]);
    alternate_count = int'(case_params[P_ALTERNATES]);
    if (alternate_count > 0)
      $readmemh({prefix, "_alternate.mem"}, alternate_words);
    if (line_length < 4 || line_length > 512 || case_lines < 1 || expect_count < 1)
      error($sformatf("case %s has bad parameters (L %0d, lines %0d, results %0d)", name, line_length, case_lines, expect_count));
    $display("case %s: L %0d, %0d lines, %0d results", name, line_length, case_lines, expect_count);
    if (errors != 0)
      finish_run();
  endtask

  // AXI4-Lite master
  logic        request_write   [MAX_REQUESTS];
  logic [17:0] request_address [MAX_REQUESTS];
  logic [31:0] request_data    [MAX_REQUESTS];
  logic [3:0]  request_strobe  [MAX_REQUESTS];
  int          aw_delay        [MAX_REQUESTS];
  int          w_delay         [MAX_REQUESTS];
  logic [1:0]  response_code   [MAX_REQUESTS];
  logic [31:0] response_data   [MAX_REQUESTS];
  int          request_state   [MAX_REQUESTS];
  longint      accept_cycle    [MAX_REQUESTS];
  longint      response_cycle  [MAX_REQUESTS];

  int next_request = 0;
  int write_queue[$];
  int read_queue[$];
  int write_outstanding[$];
  int read_outstanding[$];

  bit aw_fire = 0;
  bit w_fire = 0;
  bit ar_fire = 0;
  bit aw_sent = 0;
  bit w_sent = 0;
  int response_ready_pct = 100;

  function automatic int new_request(bit write, logic [17:0] address, logic [31:0] data, logic [3:0] strobe);
    int id = next_request % MAX_REQUESTS;
    next_request++;
    request_write[id] = write;
    request_address[id] = address;
    request_data[id] = data;
    request_strobe[id] = strobe;
    aw_delay[id] = 0;
    w_delay[id] = 0;
    request_state[id] = REQUEST_PENDING;
    response_code[id] = 2'bxx;
    response_data[id] = 'x;
    accept_cycle[id] = -1;
    response_cycle[id] = -1;
    return id;
  endfunction

  function automatic int post_write(logic [17:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id = new_request(1'b1, address, data, strobe);
    write_queue.push_back(id);
    return id;
  endfunction

  // AW and W offered some axi_clk cycles apart
  function automatic int post_split_write(logic [17:0] address, logic [31:0] data, int aw_wait, int w_wait);
    int id = post_write(address, data);
    aw_delay[id] = aw_wait;
    w_delay[id] = w_wait;
    return id;
  endfunction

  function automatic int post_read(logic [17:0] address);
    int id = new_request(1'b0, address, '0, 4'h0);
    read_queue.push_back(id);
    return id;
  endfunction

  function automatic bit axi_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 &&
           write_outstanding.size() == 0 && read_outstanding.size() == 0;
  endfunction

  // Requests and responses are driven a quarter period after the axi_clk
  // edge and sampled in the second core cycle, after the core edge in the
  // middle, so that a ready that follows core-domain logic is seen settled.
  function automatic void axi_drive();
    int id;

    if (aw_fire)
      aw_sent = 1;
    if (w_fire)
      w_sent = 1;
    if (aw_sent && w_sent) begin
      id = write_queue.pop_front();
      accept_cycle[id] = cycle;
      write_outstanding.push_back(id);
      if (verbose)
        $display("%0d: write %05h <- %08h strobe %h taken", cycle, request_address[id], request_data[id], request_strobe[id]);
      note_write_accepted(id);
      aw_sent = 0;
      w_sent = 0;
    end
    if (ar_fire) begin
      id = read_queue.pop_front();
      accept_cycle[id] = cycle;
      read_outstanding.push_back(id);
      if (verbose)
        $display("%0d: read %05h taken", cycle, request_address[id]);
    end
    aw_fire = 0;
    w_fire = 0;
    ar_fire = 0;
    if (write_queue.size() > 0) begin
      id = write_queue[0];
      if (aw_delay[id] > 0)
        aw_delay[id]--;
      if (w_delay[id] > 0)
        w_delay[id]--;
    end
    axi_present();
  endfunction

  function automatic void axi_present();
    if (!axi_aresetn) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end

    if (write_queue.size() > 0) begin
      s_axi_awaddr = request_address[write_queue[0]];
      s_axi_awvalid = !aw_sent && aw_delay[write_queue[0]] == 0;
      s_axi_wdata = request_data[write_queue[0]];
      s_axi_wstrb = request_strobe[write_queue[0]];
      s_axi_wvalid = !w_sent && w_delay[write_queue[0]] == 0;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end

    if (read_queue.size() > 0) begin
      s_axi_araddr = request_address[read_queue[0]];
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_arvalid = 1'b0;
    end

    s_axi_bready = ($urandom % 100) < response_ready_pct;
    s_axi_rready = ($urandom % 100) < response_ready_pct;
  endfunction

  function automatic void axi_sample();
    int id;

    if (!axi_aresetn)
      return;

    aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    if ((aw_fire || ar_fire) && core_reset_cycles > 8)
      error("AXI request taken while the core is in reset");
    if ((aw_fire && !s_axi_wvalid && !w_sent) || (w_fire && !s_axi_awvalid && !aw_sent))
      error("write address or data taken alone");

    if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx || s_axi_arready === 1'bx)
      error("AXI handshake output unknown");

    if (s_axi_bready && s_axi_bvalid === 1'b1) begin
      if (write_outstanding.size() == 0) begin
        error($sformatf("write response %0d with no write outstanding", s_axi_bresp));
      end else begin
        id = write_outstanding.pop_front();
        response_code[id] = s_axi_bresp;
        response_cycle[id] = cycle;
        request_state[id] = REQUEST_DONE;
        if (verbose)
          $display("%0d: write %05h answered %s", cycle, request_address[id], response_name(s_axi_bresp));
      end
    end

    if (s_axi_rready && s_axi_rvalid === 1'b1) begin
      if (read_outstanding.size() == 0) begin
        error($sformatf("read response %0d data %08h with no read outstanding", s_axi_rresp, s_axi_rdata));
      end else begin
        id = read_outstanding.pop_front();
        response_code[id] = s_axi_rresp;
        response_data[id] = s_axi_rdata;
        response_cycle[id] = cycle;
        request_state[id] = REQUEST_DONE;
        if (verbose)
          $display("%0d: read %05h answered %s %08h", cycle, request_address[id], response_name(s_axi_rresp), s_axi_rdata);
      end
    end
  endfunction

  // Drop every request at an AXI reset, since none of them may be answered.
  function automatic void axi_forget_all();
    foreach (write_queue[i])
      request_state[write_queue[i]] = REQUEST_LOST;
    foreach (read_queue[i])
      request_state[read_queue[i]] = REQUEST_LOST;
    foreach (write_outstanding[i])
      request_state[write_outstanding[i]] = REQUEST_LOST;
    foreach (read_outstanding[i])
      request_state[read_outstanding[i]] = REQUEST_LOST;
    write_queue.delete();
    read_queue.delete();
    write_outstanding.delete();
    read_outstanding.delete();
    aw_fire = 0;
    w_fire = 0;
    ar_fire = 0;
    aw_sent = 0;
    w_sent = 0;
    axi_present();
  endfunction

  task automatic wait_request(int id, int limit = 4000);
    int waited = 0;
    while (request_state[id] == REQUEST_PENDING && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (request_state[id] == REQUEST_PENDING)
      error($sformatf("no AXI response in %0d cycles to %s of %05h", limit, request_write[id] ? "write" : "read", request_address[id]));
  endtask

  task automatic wait_axi_idle(int limit = 200000);
    int waited = 0;
    while (!axi_idle() && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (!axi_idle())
      error("AXI requests still waiting");
  endtask

  function automatic string response_name(logic [1:0] code);
    case (code)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default:     return $sformatf("%b", code);
    endcase
  endfunction

  task automatic write_expect(logic [17:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY, logic [3:0] strobe = 4'hF);
    int id = post_write(address, data, strobe);
    wait_request(id);
    if (request_state[id] == REQUEST_DONE && response_code[id] !== expected)
      error($sformatf("write %05h <- %08h strobe %h: %s, expected %s", address, data, strobe,
                      response_name(response_code[id]), response_name(expected)));
  endtask

  task automatic read_expect(logic [17:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY);
    int id = post_read(address);
    wait_request(id);
    if (request_state[id] == REQUEST_DONE && (response_code[id] !== expected || response_data[id] !== data))
      error($sformatf("read %05h: %s %08h, expected %s %08h", address, response_name(response_code[id]),
                      response_data[id], response_name(expected), data));
  endtask

  task automatic read_value(logic [17:0] address, output logic [31:0] data);
    int id = post_read(address);
    wait_request(id);
    data = response_data[id];
    if (request_state[id] == REQUEST_DONE && response_code[id] !== RESP_OKAY)
      error($sformatf("read %05h: %s", address, response_name(response_code[id])));
  endtask

  // Every setup write is posted at once, so the master runs them back to back.
  task automatic run_setup(int segment);
    int index = 0;
    int first = -1;
    int last = -1;
    int count = 0;

    for (int s = 0; s < segment; s++) begin
      while (setup_list[index] !== SETUP_END)
        index++;
      index++;
    end
    while (setup_list[index] !== SETUP_END && index < MAX_SETUP) begin
      last = post_write(setup_list[index][49:32], setup_list[index][31:0]);
      if (first < 0)
        first = last;
      index++;
      count++;
    end
    wait_axi_idle();
    for (int n = 0; n < count; n++) begin
      int id = (first + n) % MAX_REQUESTS;
      if (request_state[id] != REQUEST_DONE || response_code[id] !== RESP_OKAY)
        error($sformatf("setup write %05h <- %08h answered %s", request_address[id], request_data[id], response_name(response_code[id])));
    end
  endtask

  // Sensor model
  bit     stream_on = 0;
  bit     sensor_armed = 0;
  int     sensor_line_index = -1;
  int     sensor_group = -1;
  longint sample_cycle [MAX_PIXELS];
  longint line_start [MAX_LINES];
  int     lines_started = 0;

  // The writer starts over at the first sample edge after a start or after
  // STREAM_EN is set, so the line count restarts with it.
  function automatic void sensor_rearm();
    sensor_armed = stream_on;
    sensor_line_index = -1;
    sensor_group = -1;
    lines_started = 0;
  endfunction

  // ADC enable. Every CTRL write is kept with the adc_clk edge at which the
  // model's table puts its ADC_EN on the pin. A sample is named by the
  // adc_clk edge at which the ADC takes it, one after its sensor_sync cycle.
  logic [31:0] enable_edges [DIVIDER];
  bit          enable_tracking = 0;
  bit          enable_initial = 0;
  logic [31:0] ctrl_written = '0;
  longint      write_cycle [$];
  int          write_count [$];
  bit          write_level [$];
  longint      write_edge [$];
  longint      last_result_edge = -1;
  int          result_seen [MAX_RESULTS];

  function automatic void note_write_accepted(int id);
    if (request_address[id] == REG_CTRL && request_strobe[id] == 4'hF) begin
      if (enable_tracking)
        note_ctrl_write(request_data[id][1]);
      ctrl_written = request_data[id];
      if (request_data[id][0] && !stream_on) begin
        stream_on = 1;
        sensor_rearm();
      end else if (!request_data[id][0]) begin
        stream_on = 0;
        sensor_armed = 0;
      end
    end
    if (request_address[id] == REG_CMD && request_strobe[id] == 4'hF && request_data[id][0]) begin
      sensor_rearm();
      hold_pause_until = cycle + 12;
    end
  endfunction

  // The codes are on level[] only in the cycle that ends at the sample edge
  // and inverted at all other times, so that a sample taken at any other edge
  // shows in the results.
  function automatic void set_levels(bit sampled);
    logic [11:0] code;
    for (int c = 0; c < 4; c++) begin
      if (sensor_line_index < 0 || sensor_group < 0)
        code = 12'h000;
      else
        code = adc_codes[(sensor_line_index % case_lines) * line_length + 4 * sensor_group + c];
      adc_4ch12_stim::level[c] = sampled ? code : ~code;
    end
  endfunction

  function automatic void sensor_step();
    int pixel;

    if (sensor_line === 1'b1 && sensor_sync !== 1'b1)
      error("sensor_line without sensor_sync");
    if (sensor_sync !== 1'b1 || !sensor_armed) begin
      set_levels(0);
      return;
    end
    set_levels(1);

    if (sensor_group >= 0 && sensor_line_index >= 0) begin
      for (int c = 0; c < 4; c++) begin
        pixel = sensor_line_index * line_length + 4 * sensor_group + c;
        if (pixel < MAX_PIXELS)
          sample_cycle[pixel] = cycle;
      end
    end

    if (sensor_line === 1'b1) begin
      if (sensor_group >= 0 && sensor_group != line_length / 4 - 1)
        error($sformatf("sensor_line after group %0d of line %0d", sensor_group, sensor_line_index));
      sensor_line_index++;
      sensor_group = 0;
      lines_started++;
      if (sensor_line_index < MAX_LINES)
        line_start[sensor_line_index] = cycle;
    end else if (sensor_group >= 0) begin
      sensor_group++;
      if (sensor_group >= line_length / 4)
        error($sformatf("no sensor_line after the last group of line %0d", sensor_line_index));
    end
  endfunction

  // Result stream
  int          ready_mode = READY_ALWAYS;
  int          ready_pct = 100;
  int          ready_limit = -1;
  bit          results_open = 0;
  bit          use_alternate = 0;
  int          check_mode = CHECK_EXACT;
  int          result_index = 0;
  int          extra_results = 0;
  longint      last_result_cycle = 0;
  logic [31:0] previous_data;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  bit          hold_check = 0;

  // Zero-filled pixels in the overrun case
  int filled_pixels = 0;
  int filled_runs = 0;
  int last_filled = -1;

  // Calibration writes that meet the Y feeder
  longint sweep_accept [$];
  longint sweep_response [$];
  bit     sweep_value [$];
  int     sweep_either = 0;
  int     sweep_old_seen = 0;
  int     sweep_new_seen = 0;

  function automatic void restart_results(bit alternate);
    results_open = 1;
    use_alternate = alternate;
    result_index = 0;
    extra_results = 0;
    hold_check = 0;
    filled_pixels = 0;
    filled_runs = 0;
    last_filled = -1;
  endfunction

  function automatic void close_results();
    results_open = 0;
    hold_check = 0;
  endfunction

  // Which calibration value may pixel k have met: bit 0 the first, bit 1 the
  // second. A write answered before the pixel was sampled is in force, and one
  // taken after its result left cannot have reached it.
  function automatic bit [1:0] sweep_allowed(int k);
    bit [1:0] allowed;
    bit       in_force = 0;
    longint   sampled = sample_cycle[k];

    foreach (sweep_accept[i]) begin
      if (sweep_response[i] >= 0 && sweep_response[i] < sampled)
        in_force = sweep_value[i];
    end
    allowed = in_force ? 2'b10 : 2'b01;
    foreach (sweep_accept[i]) begin
      if (sweep_accept[i] >= 0 && sweep_accept[i] <= cycle && (sweep_response[i] < 0 || sweep_response[i] >= sampled))
        allowed[sweep_value[i]] = 1'b1;
    end
    return allowed;
  endfunction

  function automatic void check_word(logic [31:0] word);
    int          k = result_index;
    int          limit = use_alternate ? alternate_count : expect_count;
    logic [31:0] primary;
    logic [31:0] second;
    bit [1:0]    allowed;
    bit          high;

    result_index++;
    last_result_cycle = cycle;
    if (verbose)
      $display("%0d: result %0d %08h", cycle, k, word);
    if (!results_open) begin
      error($sformatf("result %08h while no run is open", word));
      return;
    end
    if (k >= limit) begin
      extra_results++;
      return;
    end
    results_checked++;

    primary = use_alternate ? alternate_words[k] : expect_words[k];
    case (check_mode)
      CHECK_EXACT: begin
        if (word !== primary)
          error($sformatf("result %0d (line %0d pixel %0d): %08h, expected %08h", k, k / line_length, k % line_length, word, primary));
      end

      CHECK_ZERO_FILL: begin
        second = alternate_words[k];
        if (word === primary) begin
          // stored pixel
        end else if (word === second) begin
          filled_pixels++;
          if (last_filled != k - 1)
            filled_runs++;
          last_filled = k;
        end else begin
          error($sformatf("result %0d (line %0d pixel %0d): %08h, expected %08h or zero-filled %08h",
                          k, k / line_length, k % line_length, word, primary, second));
        end
      end

      CHECK_SWEEP: begin
        if (k % line_length != int'(case_params[P_SWEEP_WORD])) begin
          if (word !== primary)
            error($sformatf("result %0d (line %0d pixel %0d): %08h, expected %08h", k, k / line_length, k % line_length, word, primary));
        end else begin
          allowed = sweep_allowed(k);
          second = alternate_words[k];
          if (allowed == 2'b11)
            sweep_either++;
          if (word === primary && allowed[0]) begin
            if (allowed == 2'b11)
              sweep_old_seen++;
          end else if (word === second && allowed[1]) begin
            if (allowed == 2'b11)
              sweep_new_seen++;
          end else begin
            error($sformatf("result %0d (line %0d, swept pixel): %08h, allowed %s%s (first %08h, second %08h)",
                            k, k / line_length, word, allowed[0] ? "first " : "", allowed[1] ? "second" : "", primary, second));
          end
        end
      end

      // A sample that the sensor model did not count can only be one that
      // the writer stored as the stream stopped, where ADC_EN has long been
      // steady.
      CHECK_ENABLE: begin
        second = alternate_words[k];
        high = sample_cycle[k] < 0 ? enable_level_now() : sample_high(sample_cycle[k] + 1);
        result_seen[k] = word === primary ? SEEN_HIGH : word === second ? SEEN_LOW : SEEN_OTHER;
        last_result_edge = sample_cycle[k] + 1;
        if (word !== (high ? primary : second))
          error($sformatf("result %0d (sample at edge %0d): %08h, expected %08h with the ADC %s", k,
                          sample_cycle[k] + 1, word, high ? primary : second, enable_name(high)));
      end

      default: error("unknown check mode");
    endcase
  endfunction

  // res_ready is set for the coming edge, so a word is taken when it is valid
  // now and ready is set now.
  function automatic void result_step();
    if (hold_check && previous_valid && !previous_ready) begin
      if (res_valid !== 1'b1)
        error($sformatf("res_valid fell before %08h was taken", previous_data));
      else if (res_data !== previous_data)
        error($sformatf("res_data changed from %08h to %08h before it was taken", previous_data, res_data));
    end

    case (ready_mode)
      READY_ALWAYS: res_ready = ready_limit < 0 || result_index < ready_limit;
      READY_RANDOM: res_ready = ($urandom % 100) < ready_pct;
      default:      res_ready = 1'b0;
    endcase

    if (core_reset_cycles > 4 && res_valid !== 1'b0)
      error("res_valid not low in core reset");
    if (cycles_since_core_reset > 4 && res_valid === 1'bx)
      error("res_valid unknown");

    if (res_valid === 1'b1 && res_ready)
      check_word(res_data);

    previous_valid = res_valid === 1'b1;
    previous_ready = res_ready;
    previous_data = res_data;
    hold_check = results_open && rst_n && cycle >= hold_pause_until;
  endfunction

  // Clock and reset monitors
  bit     clock_check = 0;
  realtime last_aclk_rise = 0;
  longint sync_phase = -1;
  longint last_sync = -1;
  bit     axi_phase = 0;

  // axi_aclk may stop only while both resets are low.
  always @(posedge axi_aclk) begin
    if (clock_check && last_aclk_rise > 0) begin
      if ($realtime - last_aclk_rise > 2.0 * period_ns + 0.001 || $realtime - last_aclk_rise < 2.0 * period_ns - 0.001)
        error($sformatf("axi_aclk period %0.3f ns", $realtime - last_aclk_rise));
    end
    last_aclk_rise = $realtime;
  end

  always @(negedge axi_aclk) begin
    if (clock_check && last_aclk_rise > 0) begin
      if ($realtime - last_aclk_rise > period_ns / 2.0 + 0.001 || $realtime - last_aclk_rise < period_ns / 2.0 - 0.001)
        error($sformatf("axi_aclk high for %0.3f ns", $realtime - last_aclk_rise));
    end
  end

  function automatic void monitor_step();
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    cycles_since_core_reset = rst_n ? cycles_since_core_reset + 1 : 0;

    // sample edges keep their phase through a reset of one domain alone
    if (sensor_sync === 1'b1 && cycles_since_core_reset > 2) begin
      if (sync_phase >= 0 && (cycle - sync_phase) % 16 != 0)
        error($sformatf("sensor_sync off its phase by %0d cycles", (cycle - sync_phase) % 16));
      sync_phase = cycle;
      last_sync = cycle;
    end
    if (cycles_since_core_reset > 40 && last_sync >= 0 && cycle - last_sync > 16) begin
      error("sensor_sync missed a sample edge");
      last_sync = cycle;
    end
    if (cycles_since_core_reset > 4 && (sensor_sync === 1'bx || sensor_line === 1'bx))
      error("sensor_sync or sensor_line unknown");
  endfunction

  // The monitors start with the first reset, because before it the outputs
  // show whatever the registers started with.
  bit reset_applied = 0;

  // Cycle tick
  always @(posedge clk) begin
    #(period_ns / 4.0);
    cycle++;
    axi_phase = axi_aclk === 1'b1;
    if (reset_applied) begin
      monitor_step();
      sensor_step();
      result_step();
      if (axi_phase)
        axi_drive();
      else
        axi_sample();
    end
    if (cycle > max_cycles) begin
      error($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
    -> core_tick;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  // Reset pins change at the tick after an axi_clk edge, where the master
  // drives, so that a request can be offered with the release.
  task automatic wait_axi_drive();
    do
      @(core_tick);
    while (!axi_phase);
  endtask

  // Common sequences
  task automatic power_up();
    clock_check = 0;
    sync_phase = -1;
    last_sync = -1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    reset_applied = 1;
    stream_on = 0;
    sensor_armed = 0;
    ctrl_written = '0;
    axi_forget_all();
    wait_cycles(12);
    close_results();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
    last_aclk_rise = 0;
    clock_check = 1;
  endtask

  task automatic start_stream();
    write_expect(REG_CTRL, CTRL_ADC_EN);
    write_expect(REG_CMD, CMD_START);
    restart_results(0);
    write_expect(REG_CTRL, CTRL_ADC_EN | CTRL_STREAM_EN);
  endtask

  task automatic stop_stream();
    write_expect(REG_CTRL, CTRL_ADC_EN);
  endtask

  // Counts are of the current run, since the last restart of the results.
  task automatic wait_results(int count, int limit);
    longint start = cycle;
    while (result_index < count && cycle - start < limit && errors < 20)
      @(core_tick);
    if (result_index < count)
      error($sformatf("%0d results of %0d after %0d cycles", result_index, count, limit));
  endtask

  // Wait until the result stream has been quiet for the given cycles.
  task automatic wait_quiet(int quiet, int limit = 20000);
    longint start = cycle;
    last_result_cycle = cycle;
    while (cycle - last_result_cycle < quiet && cycle - start < limit)
      @(core_tick);
    if (cycle - last_result_cycle < quiet)
      error("result stream never went quiet");
  endtask

  task automatic wait_line_started(int line, int limit);
    longint start = cycle;
    while (lines_started <= line && cycle - start < limit)
      @(core_tick);
    if (lines_started <= line)
      error($sformatf("line %0d not started after %0d cycles", line, limit));
  endtask

  task automatic check_counters_from_model();
    logic [31:0] adds;
    logic [31:0] muls;
    for (int k = 0; k < 4; k++) begin
      read_value(pe_address(k, PE_ADDS), adds);
      read_value(pe_address(k, PE_MULS), muls);
      if (adds !== case_params[P_ADDS + k] || muls !== case_params[P_MULS + k])
        error($sformatf("PE %0d issued %0d adds and %0d multiplies, expected %0d and %0d",
                        k, adds, muls, case_params[P_ADDS + k], case_params[P_MULS + k]));
    end
  endtask

  task automatic check_final_count();
    if (result_index < expect_count)
      error($sformatf("only %0d of %0d results", result_index, expect_count));
  endtask

  // Sustained workload at the ADC's rate over full lines
  task automatic test_workload();
    logic [31:0] cycles [4];
    logic [31:0] adds [4];
    logic [31:0] muls [4];
    logic [31:0] overrun;
    real         slots = 0;
    real         filled = 0;

    load_case("workload");
    max_cycles = 60000;
    power_up();
    run_setup(0);
    start_stream();

    // counters are read while the last line streams, in steady state
    wait_line_started(case_lines - 1, 40000);
    for (int k = 0; k < 4; k++) begin
      read_value(pe_address(k, PE_ADDS), adds[k]);
      read_value(pe_address(k, PE_MULS), muls[k]);
      read_value(pe_address(k, PE_CYCLES), cycles[k]);
      slots += 2.0 * cycles[k];
      filled += adds[k] + muls[k];
      $display("PE %0d: %0d cycles, %0d adds, %0d multiplies", k, cycles[k], adds[k], muls[k]);
      if (adds[k] > cycles[k] || muls[k] > cycles[k] || cycles[k] == 0)
        error($sformatf("PE %0d counters disagree", k));
    end
    wait_results(expect_count, 20000);
    read_value(REG_OVERRUN, overrun);
    stop_stream();
    if (slots > 0)
      $display("FIGURE issue_fill_pct %0.2f", 100.0 * filled / slots);
    else
      error("no cycle counted");
    $display("FIGURE overrun_samples %0d", overrun);
    if (overrun != 0)
      error($sformatf("OVERRUN %0d in the sustained workload", overrun));
    check_final_count();
  endtask

  // Register map, targets, errors and handshakes
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] earlier;
    int          write_id;
    int          read_id;
    int          ids [$];

    load_case("axi");
    max_cycles = 40000;
    power_up();

    // reset values
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_CMD, 32'h0);
    read_expect(REG_LINE_LEN, 32'd512);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_OVERRUN, 32'h0);
    for (int k = 0; k < 4; k++) begin
      read_expect(pe_address(k, PE_CTRL), 32'h0);
      read_expect(pe_address(k, PE_CYCLES), 32'h0);
      read_expect(pe_address(k, PE_ADDS), 32'h0);
      read_expect(pe_address(k, PE_MULS), 32'h0);
      read_expect(pe_address(k, PE_WRAP), 32'h0);
    end

    // top registers
    write_expect(REG_CTRL, CTRL_ADC_EN);
    read_expect(REG_CTRL, CTRL_ADC_EN);
    write_expect(REG_LINE_LEN, 32'h0000_01FF);
    read_expect(REG_LINE_LEN, 32'h0000_01FC);
    write_expect(REG_LINE_LEN, 32'h0000_0C40);
    read_expect(REG_LINE_LEN, 32'h0000_0040);
    write_expect(REG_CMD, 32'h0);
    read_expect(REG_CMD, 32'h0);
    write_expect(REG_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'h0);
    write_expect(REG_OVERRUN, 32'hFFFF_FFFF);
    read_expect(REG_OVERRUN, 32'h0);

    // partial writes do nothing
    write_expect(REG_LINE_LEN, 32'h0000_0100, RESP_SLVERR, 4'h3);
    read_expect(REG_LINE_LEN, 32'h0000_0040);
    write_expect(REG_CTRL, 32'h0, RESP_SLVERR, 4'h1);
    read_expect(REG_CTRL, CTRL_ADC_EN);
    write_expect(STAGE1_BASE + 18'h10, 32'h1234_5678);
    write_expect(STAGE1_BASE + 18'h10, 32'hFFFF_FFFF, RESP_SLVERR, 4'hE);
    write_expect(STAGE1_BASE + 18'h10, 32'hFFFF_FFFF, RESP_SLVERR, 4'h0);
    read_expect(STAGE1_BASE + 18'h10, 32'h1234_5678);
    write_expect(pe_address(2, PE_WRAP), 32'd100);
    write_expect(pe_address(2, PE_WRAP), 32'd7, RESP_SLVERR, 4'h7);
    read_expect(pe_address(2, PE_WRAP), 32'd100);
    write_expect(BROADCAST_BASE + 18'h4 * PE_WRAP, 32'd9, RESP_SLVERR, 4'hB);
    read_expect(pe_address(2, PE_WRAP), 32'd100);

    // staging 1 at both ends
    write_expect(STAGE1_BASE, 32'hA5A5_0001);
    write_expect(STAGE1_BASE + 18'h7FC, 32'h5A5A_01FF);
    read_expect(STAGE1_BASE, 32'hA5A5_0001);
    read_expect(STAGE1_BASE + 18'h7FC, 32'h5A5A_01FF);

    // each PE's registers, and the broadcast space
    for (int k = 0; k < 4; k++)
      write_expect(pe_address(k, PE_WRAP), 32'd16 + k);
    for (int k = 0; k < 4; k++)
      read_expect(pe_address(k, PE_WRAP), 32'd16 + k);
    write_expect(BROADCAST_BASE + 18'h4 * PE_WRAP, 32'd200);
    for (int k = 0; k < 4; k++)
      read_expect(pe_address(k, PE_WRAP), 32'd200);
    read_expect(BROADCAST_BASE + 18'h4 * PE_WRAP, 32'h0, RESP_DECERR);
    read_expect(BROADCAST_BASE, 32'h0, RESP_DECERR);
    for (int k = 0; k < 4; k++) begin
      read_expect(pe_address(k, 12'h000), 32'h0);
      read_expect(pe_address(k, 12'h401), 32'h0);
      read_expect(pe_address(k, 12'h7FF), 32'h0);
      read_expect(pe_address(k, 12'h805), 32'h0);
      read_expect(pe_address(k, 12'hFFF), 32'h0);
    end

    // no target
    for (int i = 0; i < DECODE_ERROR_COUNT; i++) begin
      read_expect(DECODE_ERRORS[i], 32'h0, RESP_DECERR);
      write_expect(DECODE_ERRORS[i], 32'hDEAD_BEEF, RESP_DECERR);
    end
    read_expect(REG_LINE_LEN, 32'h0000_0040);

    // a read and a write offered together: the write goes first
    wait_axi_drive();
    write_id = post_write(REG_LINE_LEN, 32'h0000_0080);
    read_id = post_read(REG_LINE_LEN);
    wait_request(write_id);
    wait_request(read_id);
    if (response_code[write_id] !== RESP_OKAY || response_code[read_id] !== RESP_OKAY || response_data[read_id] !== 32'h80)
      error($sformatf("read with a write in one cycle: %s, %s %08h, expected the new value 00000080",
                      response_name(response_code[write_id]), response_name(response_code[read_id]), response_data[read_id]));
    if (accept_cycle[read_id] <= accept_cycle[write_id])
      error("read taken before the write offered with it");
    wait_axi_drive();
    write_id = post_write(STAGE1_BASE + 18'h20, 32'hCAFE_0020);
    read_id = post_read(STAGE1_BASE + 18'h20);
    wait_request(write_id);
    wait_request(read_id);
    if (response_data[read_id] !== 32'hCAFE_0020)
      error($sformatf("staging read with a write in one cycle: %08h", response_data[read_id]));

    // a write whose data comes late lets a read offered with its address go first
    wait_axi_drive();
    write_id = post_split_write(REG_LINE_LEN, 32'h0000_0060, 0, 6);
    read_id = post_read(REG_LINE_LEN);
    wait_request(write_id);
    wait_request(read_id);
    if (response_code[read_id] !== RESP_OKAY || response_data[read_id] !== 32'h80 || response_code[write_id] !== RESP_OKAY)
      error($sformatf("read beside a write with late data: %s %08h, write %s", response_name(response_code[read_id]),
                      response_data[read_id], response_name(response_code[write_id])));
    if (accept_cycle[read_id] >= accept_cycle[write_id])
      error("write with late data taken before the read");
    read_expect(REG_LINE_LEN, 32'h0000_0060);
    write_id = post_split_write(STAGE1_BASE + 18'h24, 32'hCAFE_0024, 5, 0);
    wait_request(write_id);
    read_expect(STAGE1_BASE + 18'h24, 32'hCAFE_0024);

    // back to back, with random response stalls
    response_ready_pct = 60;
    ids.delete();
    for (int i = 0; i < 24; i++)
      ids.push_back(post_write(STAGE1_BASE + 18'h100 + 18'h4 * i, 32'h0B0B_0000 + i));
    for (int i = 0; i < 24; i++)
      ids.push_back(post_read(STAGE1_BASE + 18'h100 + 18'h4 * i));
    for (int i = 0; i < 4; i++)
      ids.push_back(post_read(pe_address(i, PE_WRAP)));
    wait_axi_idle();
    foreach (ids[i]) begin
      if (response_code[ids[i]] !== RESP_OKAY)
        error($sformatf("back-to-back request %0d: %s", i, response_name(response_code[ids[i]])));
      else if (i >= 24 && i < 48 && response_data[ids[i]] !== 32'h0B0B_0000 + (i - 24))
        error($sformatf("back-to-back read %0d: %08h", i - 24, response_data[ids[i]]));
      else if (i >= 48 && response_data[ids[i]] !== 32'd200)
        error($sformatf("back-to-back PE_WRAP read: %08h", response_data[ids[i]]));
    end
    response_ready_pct = 100;

    // programs and coefficients written one PE at a time take effect
    run_setup(0);
    start_stream();
    wait_results(line_length, 20000);
    read_value(REG_STATUS, value);
    if (value[4:0] !== 5'h1F || value[11:8] > 8)
      error($sformatf("STATUS %08h while streaming", value));
    for (int k = 0; k < 4; k++) begin
      read_value(pe_address(k, PE_STATUS), value);
      if (value !== 32'h1)
        error($sformatf("PE %0d PE_STATUS %08h while running", k, value));
      read_value(pe_address(k, PE_CYCLES), earlier);
      read_value(pe_address(k, PE_CYCLES), value);
      if (value <= earlier)
        error($sformatf("PE %0d PE_CYCLES not counting (%0d then %0d)", k, earlier, value));
    end
    wait_results(expect_count, 20000);

    // halt from CMD: running falls and the counters stop
    write_expect(REG_CMD, CMD_HALT);
    wait_quiet(100);
    stop_stream();
    read_value(REG_STATUS, value);
    if (value[3:0] !== 4'h0)
      error($sformatf("STATUS %08h after halt", value));
    for (int k = 0; k < 4; k++) begin
      read_expect(pe_address(k, PE_STATUS), 32'h0);
      read_value(pe_address(k, PE_CYCLES), earlier);
      wait_cycles(20);
      read_expect(pe_address(k, PE_CYCLES), earlier);
    end
    close_results();
  endtask

  // Core reset alone, with requests in flight
  task automatic test_core_reset();
    int          write_id;
    int          read_id;
    int          during_id;
    int          after_id;
    logic [31:0] value;

    load_case("simple");
    max_cycles = 40000;
    power_up();
    run_setup(0);
    start_stream();
    wait_results(40, 4000);

    // a write in flight and a read offered behind it
    wait_axi_drive();
    write_id = post_write(STAGE1_BASE + 18'h4 * 300, 32'h3C00_0300);
    read_id = post_read(pe_address(2, PE_CYCLES));
    while (request_state[write_id] == REQUEST_PENDING && accept_cycle[write_id] < 0)
      @(core_tick);
    rst_n = 1'b0;
    stream_on = 0;
    sensor_armed = 0;
    wait_cycles(10);
    during_id = post_read(REG_CTRL);
    wait_cycles(14);
    wait_axi_drive();
    rst_n = 1'b1;
    close_results();
    after_id = post_read(REG_LINE_LEN);
    axi_present();
    wait_request(write_id);
    wait_request(read_id);
    wait_request(during_id);
    wait_request(after_id);
    if (response_code[write_id] !== RESP_OKAY && response_code[write_id] !== RESP_SLVERR)
      error($sformatf("write caught by core reset: %s", response_name(response_code[write_id])));
    if (response_code[read_id] === RESP_DECERR || response_data[read_id] !== 32'h0)
      error($sformatf("PE read behind the reset: %s %08h", response_name(response_code[read_id]), response_data[read_id]));
    if (response_code[during_id] !== RESP_OKAY || response_data[during_id] !== 32'h0)
      error($sformatf("CTRL read offered in reset: %s %08h", response_name(response_code[during_id]), response_data[during_id]));
    if (response_code[after_id] !== RESP_OKAY || response_data[after_id] !== 32'd512)
      error($sformatf("LINE_LEN read in the first cycle after reset: %s %08h", response_name(response_code[after_id]), response_data[after_id]));
    if (response_code[write_id] === RESP_OKAY)
      read_expect(STAGE1_BASE + 18'h4 * 300, 32'h3C00_0300);

    // program, coefficients and calibration survive, registers do not
    write_expect(REG_LINE_LEN, line_length);
    start_stream();
    wait_results(40, 4000);

    // a read in flight and a write offered behind it
    wait_axi_drive();
    read_id = post_read(pe_address(1, PE_MULS));
    while (request_state[read_id] == REQUEST_PENDING && accept_cycle[read_id] < 0)
      @(core_tick);
    rst_n = 1'b0;
    write_id = post_write(pe_address(0, PE_WRAP), 32'd7);
    stream_on = 0;
    sensor_armed = 0;
    wait_cycles(20);
    wait_axi_drive();
    rst_n = 1'b1;
    close_results();
    after_id = post_write(REG_LINE_LEN, line_length);
    axi_present();
    wait_request(read_id);
    wait_request(write_id);
    wait_request(after_id);
    if (response_code[read_id] !== RESP_SLVERR || response_data[read_id] !== 32'h0)
      error($sformatf("PE read caught by core reset: %s %08h, expected SLVERR 00000000", response_name(response_code[read_id]), response_data[read_id]));
    if (response_code[write_id] !== RESP_OKAY)
      error($sformatf("PE write offered in reset: %s", response_name(response_code[write_id])));
    if (response_code[after_id] !== RESP_OKAY)
      error($sformatf("write in the first cycle after reset: %s", response_name(response_code[after_id])));
    read_expect(pe_address(0, PE_WRAP), 32'd7);
    read_expect(REG_LINE_LEN, line_length);
    start_stream();
    wait_results(expect_count, 20000);

    // both resets, as at power-up, in mid-traffic
    read_id = post_read(pe_address(3, PE_ADDS));
    wait_cycles(3);
    power_up();
    write_expect(REG_LINE_LEN, line_length);
    start_stream();
    wait_results(expect_count, 20000);
    check_final_count();
  endtask

  // AXI reset alone while the stream runs
  task automatic test_axi_reset();
    int          read_id;
    int          write_id;
    int          after_id;
    int          before_count;

    load_case("simple");
    max_cycles = 40000;
    power_up();
    run_setup(0);
    start_stream();
    wait_results(40, 4000);

    // a read in flight
    wait_axi_drive();
    read_id = post_read(pe_address(1, PE_CYCLES));
    while (request_state[read_id] == REQUEST_PENDING && accept_cycle[read_id] < 0)
      @(core_tick);
    axi_aresetn = 1'b0;
    axi_forget_all();
    before_count = results_checked;
    wait_cycles(9);
    wait_axi_drive();
    axi_aresetn = 1'b1;
    after_id = post_read(REG_LINE_LEN);
    axi_present();
    wait_request(after_id);
    if (response_code[after_id] !== RESP_OKAY || response_data[after_id] !== line_length)
      error($sformatf("LINE_LEN read in the first cycle after AXI reset: %s %08h", response_name(response_code[after_id]), response_data[after_id]));
    if (results_checked <= before_count)
      error("results stopped during the AXI reset");

    // a write in flight, and reads at once after
    wait_axi_drive();
    write_id = post_write(STAGE1_BASE + 18'h4 * 400, 32'h4000_0190);
    while (request_state[write_id] == REQUEST_PENDING && accept_cycle[write_id] < 0)
      @(core_tick);
    axi_aresetn = 1'b0;
    axi_forget_all();
    wait_cycles(5);
    wait_axi_drive();
    axi_aresetn = 1'b1;
    after_id = post_read(REG_CTRL);
    read_id = post_read(pe_address(3, PE_STATUS));
    axi_present();
    wait_request(after_id);
    wait_request(read_id);
    if (response_code[after_id] !== RESP_OKAY || response_data[after_id] !== (CTRL_ADC_EN | CTRL_STREAM_EN))
      error($sformatf("CTRL after AXI reset: %s %08h", response_name(response_code[after_id]), response_data[after_id]));
    if (response_code[read_id] !== RESP_OKAY || response_data[read_id] !== 32'h1)
      error($sformatf("PE 3 PE_STATUS after AXI reset: %s %08h", response_name(response_code[read_id]), response_data[read_id]));

    wait_results(expect_count, 20000);
    check_final_count();

    // ADC_EN low: the ADC gives code 0, which must arrive as +0.0
    write_expect(REG_CTRL, 32'h0);
    wait_quiet(100);
    close_results();
    write_expect(REG_CMD, CMD_START);
    restart_results(1);
    write_expect(REG_CTRL, CTRL_STREAM_EN);
    wait_results(alternate_count, 8000);
  endtask

  // res_ready low long enough for staging to overrun, then recovery
  task automatic test_overrun();
    logic [31:0] overrun;
    logic [31:0] status;
    int          recovered;

    load_case("overrun");
    max_cycles = 40000;
    check_mode = CHECK_ZERO_FILL;
    power_up();
    run_setup(0);
    start_stream();
    wait_results(line_length, 4000);

    ready_mode = READY_LOW;
    wait_cycles(200);
    read_value(REG_STATUS, status);
    if (status[11:8] !== 4'd8)
      error($sformatf("STATUS %08h with res_ready low, expected 8 words in the FIFO", status));
    wait_cycles(int'(case_params[P_HOLD_CYCLES]));
    ready_mode = READY_ALWAYS;

    wait_results(expect_count, 30000);
    read_value(REG_OVERRUN, overrun);
    $display("overrun: %0d samples not stored, %0d zero-filled results in %0d runs", overrun, filled_pixels, filled_runs);
    if (overrun == 0)
      error("no overrun counted");
    if (overrun != filled_pixels)
      error($sformatf("OVERRUN %0d but %0d results zero-filled", overrun, filled_pixels));
    recovered = (case_lines - 2) * line_length;
    if (last_filled >= recovered)
      error($sformatf("zero-filled result %0d in the last two lines", last_filled));
    check_final_count();

    stop_stream();
    wait_quiet(100);
    close_results();
    write_expect(REG_CMD, CMD_START);
    read_expect(REG_OVERRUN, 32'h0);
  endtask

  // FP32 special values through every PE's adder and multiplier
  task automatic test_fp_special();
    logic [31:0] status;

    load_case("fp_special");
    max_cycles = 40000;
    power_up();
    run_setup(0);
    start_stream();
    wait_results(expect_count, 30000);
    wait_quiet(200);
    read_value(REG_STATUS, status);
    if (status[3:0] !== 4'h0)
      error($sformatf("STATUS %08h after every PE reached HALT", status));
    check_counters_from_model();
    stop_stream();
    if (extra_results != 0)
      error($sformatf("%0d results after the program halted", extra_results));
  endtask

  // Writes to running PEs and calibration writes against the Y feeder
  task automatic test_config_write();
    int     word;
    int     offset;
    int     id;
    longint target;

    load_case("config");
    max_cycles = 60000;
    check_mode = CHECK_SWEEP;
    power_up();
    run_setup(0);
    sweep_accept.delete();
    sweep_response.delete();
    sweep_value.delete();
    start_stream();
    word = int'(case_params[P_SWEEP_WORD]);

    for (int line = 1; line < case_lines - 1; line++) begin
      wait_line_started(line, 4000);

      // the calibration write moves across the feeder's read of the word
      offset = 2 * line - 12;
      target = line_start[line] + 16 * (word / 4 + 1) + offset;
      while (cycle < target)
        @(core_tick);
      id = post_write(STAGE1_BASE + 18'h4 * word, line % 2 ? case_params[P_SWEEP_NEW] : case_params[P_SWEEP_OLD]);
      sweep_accept.push_back(-1);
      sweep_response.push_back(-1);
      sweep_value.push_back(line % 2);
      while (request_state[id] == REQUEST_PENDING) begin
        @(core_tick);
        sweep_accept[sweep_accept.size() - 1] = accept_cycle[id];
      end
      sweep_response[sweep_response.size() - 1] = response_cycle[id];
      if (response_code[id] !== RESP_OKAY)
        error($sformatf("calibration write: %s", response_name(response_code[id])));

      // unused program and data words, one PE at a time and broadcast
      run_setup(1 + line % 2);

      // a new line length waits for the next START
      if (line == 3)
        write_expect(REG_LINE_LEN, 2 * line_length);
    end

    wait_results(expect_count, 20000);
    read_expect(REG_LINE_LEN, 2 * line_length);
    $display("calibration sweep: %0d lines could see either word, old %0d, new %0d", sweep_either, sweep_old_seen, sweep_new_seen);
    check_final_count();
  endtask

  // Halt in mid-line, restart, and instruction 0 rewritten just before start
  task automatic test_restart();
    load_case("restart");
    max_cycles = 40000;
    power_up();
    run_setup(0);
    start_stream();
    wait_results(line_length + line_length / 2, 8000);

    write_expect(REG_CMD, CMD_HALT);
    wait_quiet(100);
    stop_stream();
    close_results();
    write_expect(REG_CMD, CMD_START);
    restart_results(0);
    write_expect(REG_CTRL, CTRL_ADC_EN | CTRL_STREAM_EN);
    wait_results(2 * line_length, 8000);

    stop_stream();
    wait_quiet(100);
    close_results();
    run_setup_then_start(1);
    restart_results(1);
    write_expect(REG_CTRL, CTRL_ADC_EN | CTRL_STREAM_EN);
    wait_results(alternate_count, 20000);
  endtask

  // The rewrite and the start are posted together, so that the start follows
  // the last program write with no gap.
  task automatic run_setup_then_start(int segment);
    int index = 0;
    int ids [$];
    for (int s = 0; s < segment; s++) begin
      while (setup_list[index] !== SETUP_END)
        index++;
      index++;
    end
    while (setup_list[index] !== SETUP_END) begin
      ids.push_back(post_write(setup_list[index][49:32], setup_list[index][31:0]));
      index++;
    end
    ids.push_back(post_write(REG_CMD, CMD_START));
    wait_axi_idle();
    foreach (ids[i]) begin
      if (response_code[ids[i]] !== RESP_OKAY)
        error($sformatf("write %05h <- %08h before START answered %s", request_address[ids[i]], request_data[ids[i]],
                        response_name(response_code[ids[i]])));
    end
  endtask

  // Every register through both units, random operands and PE_WRAP in every
  // PE, with res_ready stalls, writes to the running PEs and restarts
  task automatic test_datapath();
    logic [31:0] status;
    logic [31:0] cycles;
    int          start_id;
    int          halt_id;

    load_case("datapath");
    max_cycles = 100000;
    ready_mode = READY_RANDOM;
    ready_pct = 40;
    power_up();
    run_setup(0);
    start_stream();
    wait_results(expect_count / 3, 20000);

    // START while running: no word or credit of the first run may survive
    write_expect(REG_CMD, CMD_START);
    restart_results(0);
    wait_results(expect_count / 4, 20000);
    run_setup(1);

    // PE 3's last push waits in W for a credit, with HALT issued behind it
    ready_mode = READY_ALWAYS;
    ready_limit = expect_count - 9;
    wait_results(ready_limit, 30000);
    wait_cycles(100);
    read_value(REG_STATUS, status);
    if (status[3:0] !== 4'h8)
      error($sformatf("STATUS %08h with PE 3's last word waiting, expected PE 3 alone running", status));
    read_expect(pe_address(3, PE_STATUS), 32'h1);
    ready_limit = -1;
    check_datapath_end();

    // START from HALT, where the squashed LOOP0 stays in the instruction register
    write_expect(REG_CMD, CMD_START);
    restart_results(0);
    ready_mode = READY_RANDOM;
    wait_results(expect_count, 30000);
    ready_mode = READY_ALWAYS;
    check_datapath_end();
    stop_stream();
    close_results();

    // A PE waiting on an empty queue with an empty pipeline runs from the
    // cycle after START to the cycle of HALT, which take the same path.
    run_setup(2);
    start_id = post_write(REG_CMD, CMD_START);
    wait_cycles(60);
    halt_id = post_write(REG_CMD, CMD_HALT);
    wait_axi_idle();
    for (int k = 0; k < 4; k++) begin
      read_value(pe_address(k, PE_CYCLES), cycles);
      if (cycles != accept_cycle[halt_id] - accept_cycle[start_id])
        error($sformatf("PE %0d PE_CYCLES %0d from START to HALT %0d cycles apart", k, cycles,
                        accept_cycle[halt_id] - accept_cycle[start_id]));
    end

    run_setup(3);
    write_expect(REG_CMD, CMD_START);
    wait_cycles(20);
    check_test_mode();

    // No LOOP1 has run since that reset, and this program loops by jumping
    // back to word 0 while it stores and reloads every pixel in data SRAM 1.
    run_setup(4);
    write_expect(REG_CMD, CMD_START);
    restart_results(1);
    ready_mode = READY_RANDOM;
    write_expect(REG_CTRL, CTRL_ADC_EN | CTRL_STREAM_EN);
    wait_results(alternate_count, 8000);
    ready_mode = READY_ALWAYS;
    stop_stream();
    wait_quiet(200);
    close_results();
  endtask

  task automatic check_datapath_end();
    logic [31:0] status;

    wait_results(expect_count, 4000);
    wait_quiet(200);
    read_value(REG_STATUS, status);
    if (status[3:0] !== 4'h0)
      error($sformatf("STATUS %08h after every PE reached HALT", status));
    check_counters_from_model();
    if (extra_results != 0)
      error($sformatf("%0d results after the program halted", extra_results));
  endtask

  // In test mode axi_aclk is clk through the bypass mux. We raise test_mode in
  // a high phase of clk with axi_aclk low, because the clock gate also passes
  // clk with its test pin set, but only from the next low phase on.
  task automatic check_test_mode();
    clock_check = 0;
    do
      @(core_tick);
    while (axi_phase);
    test_mode = 1'b1;
    #(period_ns / 8.0);
    if (axi_aclk !== 1'b1)
      error("axi_aclk low in the first high phase of clk with test_mode set");
    for (int i = 0; i < 8; i++) begin
      @(core_tick);
      if (axi_aclk !== 1'b1)
        error("axi_aclk low while clk is high in test mode");
      #(period_ns / 2.0);
      if (axi_aclk !== 1'b0)
        error("axi_aclk high while clk is low in test mode");
    end

    // The synchronizer passes rst_n straight through in test mode, so this
    // pulse resets the core between two edges while every PE issues. The
    // counters must still read 0 with no start since.
    @(core_tick);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;

    // An AXI reset alone clears what the clock switch did to the AXI side.
    axi_aresetn = 1'b0;
    axi_forget_all();
    wait_cycles(12);
    wait_axi_drive();
    axi_aresetn = 1'b1;
    wait_cycles(12);
    last_aclk_rise = 0;
    clock_check = 1;

    for (int k = 0; k < 4; k++) begin
      read_expect(pe_address(k, PE_STATUS), 32'h0);
      read_expect(pe_address(k, PE_CYCLES), 32'h0);
      read_expect(pe_address(k, PE_ADDS), 32'h0);
      read_expect(pe_address(k, PE_MULS), 32'h0);
    end
    read_expect(REG_LINE_LEN, 32'd512);
  endtask

  // Pulse one reset pin low for exactly the given clk cycles. The pin rises at
  // the tick after an axi_clk edge, where the master drives, or one cycle
  // later with late set. The task returns at the first tick at which the
  // master can offer a request after the rise.
  task automatic pulse_reset(bit core, int cycles, bit late);
    bit fall_phase = (cycles % 2 == 0) ? !late : late;

    do
      @(core_tick);
    while (axi_phase != fall_phase);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      axi_aresetn = 1'b0;
      axi_forget_all();
    end
    wait_cycles(cycles);
    if (core)
      rst_n = 1'b1;
    else
      axi_aresetn = 1'b1;
    if (late)
      wait_axi_drive();
  endtask

  task automatic check_first_response(int id, logic [31:0] data, string what);
    wait_request(id);
    if (request_state[id] != REQUEST_DONE)
      return;
    if (request_write[id] && response_code[id] !== RESP_OKAY)
      error($sformatf("%s, offered as the pin rises: %s, expected OKAY", what, response_name(response_code[id])));
    if (!request_write[id] && (response_code[id] !== RESP_OKAY || response_data[id] !== data))
      error($sformatf("%s, offered as the pin rises: %s %08h, expected OKAY %08h", what,
                      response_name(response_code[id]), response_data[id], data));
  endtask

  // Each reset alone at its shortest width, ending in either core cycle of an
  // axi_clk period, with a read or a write offered as the pin rises
  task automatic test_reset_width();
    int          id;
    int          lost_id;
    logic [31:0] length;
    logic [17:0] word;

    max_cycles = 20000;
    power_up();

    for (int late = 0; late < 2; late++) begin
      length = 32'h80 + 32'h20 * late;
      word = STAGE1_BASE + 18'h4 * (18'd40 + 18'(late));

      // core reset, then a read of a PE register that it clears
      write_expect(REG_CTRL, CTRL_ADC_EN);
      write_expect(pe_address(2, PE_WRAP), 32'd100);
      pulse_reset(1, CORE_RESET_MIN_CYCLES, late);
      id = post_read(pe_address(2, PE_WRAP));
      axi_present();
      check_first_response(id, 32'h0, "PE 2 PE_WRAP read after a core reset");
      read_expect(REG_CTRL, 32'h0);

      // core reset, then a write that must land after it
      write_expect(REG_CTRL, CTRL_ADC_EN);
      pulse_reset(1, CORE_RESET_MIN_CYCLES, late);
      id = post_write(REG_LINE_LEN, length);
      axi_present();
      check_first_response(id, 32'h0, "LINE_LEN write after a core reset");
      read_expect(REG_LINE_LEN, length);
      read_expect(REG_CTRL, 32'h0);

      // AXI reset with a PE read in flight, which must get no response
      write_expect(REG_CTRL, CTRL_ADC_EN);
      wait_axi_drive();
      lost_id = post_read(pe_address(1, PE_CYCLES));
      axi_present();
      while (accept_cycle[lost_id] < 0)
        @(core_tick);
      pulse_reset(0, AXI_RESET_MIN_CYCLES, late);
      id = post_read(REG_LINE_LEN);
      axi_present();
      check_first_response(id, length, "LINE_LEN read after an AXI reset");

      // AXI reset again, then a write to staging 1
      wait_axi_drive();
      lost_id = post_read(pe_address(3, PE_WRAP));
      axi_present();
      while (accept_cycle[lost_id] < 0)
        @(core_tick);
      pulse_reset(0, AXI_RESET_MIN_CYCLES, late);
      id = post_write(word, 32'h5A5A_0040 + 32'(late));
      axi_present();
      check_first_response(id, 32'h0, "staging 1 write after an AXI reset");
      read_expect(word, 32'h5A5A_0040 + 32'(late));
      read_expect(REG_CTRL, CTRL_ADC_EN);
    end
  endtask

  // Random res_ready stalls on the line-history program, with this seed and
  // the next one in turn
  task automatic test_stalls();
    load_case("stalls");
    for (int pass = 0; pass < 2; pass++) begin
      void'($urandom(seed + pass));
      max_cycles = cycle + 60000;
      ready_mode = READY_RANDOM;
      ready_pct = (seed + pass) % 2 ? 50 : 30;
      power_up();
      run_setup(0);
      start_stream();
      wait_results(expect_count, 40000);
      check_final_count();
      $display("stalls: seed %0d, %0d results", seed + pass, result_index);
    end
  endtask

  // ADC enable: helpers

  // Divider count of a cycle, from the last sensor_sync
  function automatic int divider_count(longint tick);
    return int'((((tick - sync_phase) % DIVIDER) + DIVIDER + SYNC_COUNT) % DIVIDER);
  endfunction

  // A write is in the cycle after the one that its handshake edge starts,
  // which is the cycle of the next tick.
  function automatic void note_ctrl_write(bit level);
    longint n = cycle + 1;
    int     count = divider_count(n);
    longint adc_edge = n + longint'(enable_edges[count][31:16]);

    if (divider_count(adc_edge - 1) != SYNC_COUNT || enable_edges[count][15:0] != enable_edges[count][31:16] + DIVIDER)
      error($sformatf("edge table row %0d (%08h) does not give an adc_clk edge", count, enable_edges[count]));
    write_cycle.push_back(n);
    write_count.push_back(count);
    write_level.push_back(level);
    write_edge.push_back(adc_edge);
    if (verbose)
      $display("%0d: CTRL write in cycle %0d (count %0d), ADC_EN %0d on the pin from edge %0d", cycle, n, count, level,
               adc_edge);
  endfunction

  // A later write that reaches the same adc_clk edge replaces an earlier one.
  function automatic bit sample_high(longint adc_edge);
    bit level = enable_initial;
    foreach (write_edge[i]) begin
      if (write_edge[i] < adc_edge)
        level = write_level[i];
    end
    return level;
  endfunction

  function automatic bit enable_level_now();
    return write_level.size() > 0 ? write_level[write_level.size() - 1] : enable_initial;
  endfunction

  function automatic void forget_writes(bit level);
    enable_initial = level;
    write_cycle.delete();
    write_count.delete();
    write_level.delete();
    write_edge.delete();
  endfunction

  // Some simulators pad the shorter string of a ?: with blanks, so names come from here.
  function automatic string enable_name(bit high);
    if (high)
      return "enabled";
    return "disabled";
  endfunction

  function automatic string seen_name(int state);
    case (state)
      SEEN_HIGH: return "enabled";
      SEEN_LOW:  return "disabled";
      SEEN_NONE: return "without a result";
      default:   return "neither word";
    endcase
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      0:       return "running";
      1:       return "stopped, ADC_EN first";
      default: return "stopped, one write";
    endcase
  endfunction

  // A write's cycle is the second core cycle of an axi_aclk period, so its
  // count has the parity of the counts of those cycles.
  function automatic bit count_reachable(int count);
    int second_cycle_count = divider_count(axi_phase ? cycle + 1 : cycle);
    return ((count ^ second_cycle_count) & 1) == 0;
  endfunction

  // Cycles from posting a write in the second core cycle of an axi_aclk
  // period to its handshake, with the slave idle
  int write_latency = -1;

  task automatic measure_write_latency();
    int     id;
    longint posted;
    do
      @(core_tick);
    while (axi_phase);
    posted = cycle;
    id = post_write(REG_CTRL, ctrl_written);
    wait_request(id);
    write_latency = int'(accept_cycle[id] - posted);
    $display("adc_enable: a CTRL write posted in cycle %0d is taken %0d cycles later", posted, write_latency);
  endtask

  // CTRL writes posted together, the first taken in a cycle with the given
  // count and the others in the transfers behind it
  task automatic write_in_count(logic [31:0] data [$], int count);
    int ids [$];
    do
      @(core_tick);
    while (axi_phase || divider_count(cycle + write_latency + 1) != count);
    foreach (data[i])
      ids.push_back(post_write(REG_CTRL, data[i]));
    foreach (ids[i]) begin
      wait_request(ids[i]);
      if (request_state[ids[i]] == REQUEST_DONE && response_code[ids[i]] !== RESP_OKAY)
        error($sformatf("CTRL write %08h: %s", data[i], response_name(response_code[ids[i]])));
    end
    if (divider_count(accept_cycle[ids[0]] + 1) != count)
      error($sformatf("CTRL write meant for count %0d taken in a cycle with count %0d", count,
                      divider_count(accept_cycle[ids[0]] + 1)));
  endtask

  // Stop the stream with ADC_EN as it is, so that a sample stored as it stops
  // has the level that the pin has held.
  task automatic stop_and_close();
    write_expect(REG_CTRL, ctrl_written & CTRL_ADC_EN);
    wait_quiet(100);
    close_results();
  endtask

  // Results up to the sample at an edge, and at least the given count of them
  task automatic wait_edge_result(longint adc_edge, int count, int limit);
    longint start = cycle;
    while ((last_result_edge < adc_edge || result_index < count) && cycle - start < limit)
      @(core_tick);
    if (last_result_edge < adc_edge || result_index < count)
      error($sformatf("%0d results, the last of the sample at edge %0d, after %0d cycles; waited for %0d and edge %0d",
                      result_index, last_result_edge, limit, count, adc_edge));
  endtask

  task automatic wait_written_edge(int offset);
    while (cycle < write_edge[write_edge.size() - 1] + offset)
      @(core_tick);
  endtask

  task automatic reset_samples();
    for (int k = 0; k < MAX_PIXELS; k++)
      sample_cycle[k] = -1;
    for (int k = 0; k < MAX_RESULTS; k++)
      result_seen[k] = SEEN_NONE;
    last_result_edge = -1;
  endtask

  // First pixel of the stored group sampled at an edge
  function automatic int group_of(longint adc_edge);
    for (int k = 0; k + 3 < result_index && k + 3 < expect_count; k += 4) begin
      if (sample_cycle[k] + 1 == adc_edge)
        return k;
    end
    return -1;
  endfunction

  function automatic int group_seen(int k);
    for (int c = 1; c < 4; c++) begin
      if (result_seen[k + c] != result_seen[k])
        return SEEN_OTHER;
    end
    return result_seen[k];
  endfunction

  function automatic string sample_name(longint adc_edge);
    int k = group_of(adc_edge);
    if (k < 0)
      return $sformatf("%0d (not stored)", adc_edge);
    return $sformatf("%0d (pixels %0d to %0d)", adc_edge, k, k + 3);
  endfunction

  // One write that changes ADC_EN against the results: the last sample with
  // the old level and the first with the new one, as the model's table puts
  // them, and the first stored sample after the write that shows the new
  // level.
  bit covered [3][2][DIVIDER];
  bit covered_pair [DIVIDER];

  function automatic void check_change(int i, int mode);
    longint n = write_cycle[i];
    int     count = write_count[i];
    bit     level = write_level[i];
    longint last_old = write_edge[i];
    longint first_new = n + longint'(enable_edges[count][15:0]);
    int     new_seen = level ? SEEN_HIGH : SEEN_LOW;
    int     old_seen = level ? SEEN_LOW : SEEN_HIGH;
    longint seen = -1;
    longint first_stored = -1;
    string  action = "clear";
    string  what = "last enabled sample";
    longint expected = last_old;

    if (level) begin
      action = "set  ";
      what = "first enabled sample";
      expected = first_new;
    end
    for (int k = 0; k + 3 < result_index && k + 3 < expect_count; k += 4) begin
      if (sample_cycle[k] < n)
        continue;
      if (first_stored < 0)
        first_stored = sample_cycle[k] + 1;
      if (group_seen(k) == new_seen) begin
        seen = sample_cycle[k] + 1;
        break;
      end
    end

    $display("adc_enable %s %s count %2d: write in cycle %0d, EN at edge n+%0d; last %s sample %s, first %s sample %s",
             mode_name(mode), action, count, n, last_old - n, enable_name(!level), sample_name(last_old),
             enable_name(level), sample_name(first_new));
    covered[mode][level][count] = 1;

    if (first_stored < 0) begin
      error($sformatf("%s: no sample stored after the write in cycle %0d", what, n));
    end else if (seen < 0) begin
      error($sformatf("%s: no stored sample after the write in cycle %0d shows the ADC %s", what, n,
                      enable_name(level)));
    end else if (group_of(last_old) >= 0) begin
      if (group_seen(group_of(last_old)) != old_seen || seen != first_new)
        error($sformatf("%s after the write in cycle %0d (count %0d): the sample at edge %0d, expected %0d", what, n,
                        count, level ? seen : seen - DIVIDER, expected));
    end else if (seen != first_stored || seen < first_new) begin
      error($sformatf("%s after the write in cycle %0d (count %0d): the stream starts at edge %0d and shows the new level from %0d, expected it from %0d",
                      what, n, count, first_stored, seen, first_new));
    end else begin
      $display("adc_enable %s %s count %2d: %s lies before the first stored sample (edge %0d), which is %s",
               mode_name(mode), action, count, what, first_stored, enable_name(level));
    end
  endfunction

  // A set and a clear in consecutive transfers: the samples between them that
  // see EN high, none where both reach the same adc_clk edge
  function automatic void check_pair(int i);
    longint first = write_edge[i] + DIVIDER;
    longint last = write_edge[i + 1];
    string  expected = "none";
    string  seen = " none";
    int     state;

    if (last >= first)
      expected = $sformatf("edges %0d to %0d", first, last);
    for (longint adc_edge = write_edge[i] - DIVIDER; adc_edge <= write_edge[i + 1] + 2 * DIVIDER; adc_edge += DIVIDER) begin
      if (group_of(adc_edge) < 0) begin
        error($sformatf("set and clear in cycles %0d and %0d: the sample at edge %0d is not stored", write_cycle[i],
                        write_cycle[i + 1], adc_edge));
        continue;
      end
      state = group_seen(group_of(adc_edge));
      if (state == SEEN_HIGH)
        seen = seen == " none" ? $sformatf(" %0d", adc_edge) : {seen, $sformatf(" %0d", adc_edge)};
      if ((state == SEEN_HIGH) != (adc_edge >= first && adc_edge <= last))
        error($sformatf("set and clear in cycles %0d and %0d: the sample at edge %0d is %s, expected %s",
                        write_cycle[i], write_cycle[i + 1], adc_edge, seen_name(state),
                        enable_name(adc_edge >= first && adc_edge <= last)));
    end
    $display("adc_enable running pair count %2d: set in cycle %0d, clear in cycle %0d (count %0d), EN at edges %0d and %0d; enabled samples expected %s, seen%s",
             write_count[i], write_cycle[i], write_cycle[i + 1], write_count[i + 1], write_edge[i], write_edge[i + 1],
             expected, seen);
    covered_pair[write_count[i]] = 1;
  endfunction

  // START, with the ADC settled at the given level, and results held to the
  // enable pin from here on
  task automatic start_tracking(bit level, bit streaming);
    reset_samples();
    write_expect(REG_CMD, CMD_START);
    restart_results(0);
    check_mode = CHECK_ENABLE;
    forget_writes(level);
    enable_tracking = 1;
    if (streaming) begin
      write_expect(REG_CTRL, CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0));
      wait_cycles(2 * DIVIDER);
    end
  endtask

  // ADC_EN set and cleared in every divider count that a write can have, with
  // the stream running, and then with it stopped. There the write is followed
  // by the one that sets STREAM_EN, as a host starts the stream, or it sets
  // STREAM_EN itself. Each write is checked by the samples on both sides of
  // the change where they are stored, and every stored sample by its result.
  // With the stream running, a set and a clear also go in consecutive
  // transfers, which can reach the pin at the same adc_clk edge.
  task automatic test_adc_enable();
    logic [31:0] data [$];
    int          singles [$];
    int          pairs [$];
    int          reachable = 0;
    string       unreachable = "";

    load_case("adc_enable");
    $readmemh("tests/cases/bench_adc_enable_edges.mem", enable_edges);
    max_cycles = 40000;
    power_up();
    run_setup(0);
    measure_write_latency();

    // stream running, one write at a time
    start_tracking(0, 1);
    for (int count = 0; count < DIVIDER; count++) begin
      if (!count_reachable(count))
        continue;
      for (int level = 1; level >= 0; level--) begin
        singles.push_back(write_cycle.size());
        data.delete();
        data.push_back(CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0));
        write_in_count(data, count);
        wait_written_edge(3 * DIVIDER);
      end
    end

    // stream running, set and clear back to back
    for (int count = 0; count < DIVIDER; count++) begin
      if (!count_reachable(count))
        continue;
      pairs.push_back(write_cycle.size());
      data.delete();
      data.push_back(CTRL_STREAM_EN | CTRL_ADC_EN);
      data.push_back(CTRL_STREAM_EN);
      write_in_count(data, count);
      wait_written_edge(3 * DIVIDER);
    end
    wait_edge_result(write_edge[write_edge.size() - 1] + 3 * DIVIDER, 0, 2000);
    if (write_cycle.size() != 1 + singles.size() + 2 * pairs.size()) begin
      error($sformatf("%0d CTRL writes noted, %0d made", write_cycle.size(), 1 + singles.size() + 2 * pairs.size()));
      finish_run();
    end
    foreach (singles[i])
      check_change(singles[i], 0);
    foreach (pairs[i])
      check_pair(pairs[i]);
    stop_and_close();
    if (extra_results != 0)
      error($sformatf("%0d results beyond the case's %0d", extra_results, expect_count));

    // stream stopped: ADC_EN in the write before the one that sets STREAM_EN,
    // or in that write itself
    for (int mode = 1; mode < 3; mode++) begin
      for (int level = 1; level >= 0; level--) begin
        for (int count = 0; count < DIVIDER; count++) begin
          if (!count_reachable(count))
            continue;
          enable_tracking = 0;
          write_expect(REG_CTRL, level ? 32'h0 : CTRL_ADC_EN);
          wait_cycles(3 * DIVIDER);
          start_tracking(!level, 0);
          data.delete();
          if (mode == 1)
            data.push_back(level ? CTRL_ADC_EN : 32'h0);
          data.push_back(CTRL_STREAM_EN | (level ? CTRL_ADC_EN : 32'h0));
          write_in_count(data, count);
          if (write_cycle.size() != data.size()) begin
            error($sformatf("%0d CTRL writes noted, %0d made", write_cycle.size(), data.size()));
            finish_run();
          end
          wait_edge_result(write_edge[0] + 2 * DIVIDER, 16, 2000);
          check_change(0, mode);
          stop_and_close();
        end
      end
    end
    enable_tracking = 0;

    // every count that a write can have, both ways, in every stream state
    for (int count = 0; count < DIVIDER; count++) begin
      if (!count_reachable(count)) begin
        unreachable = {unreachable, $sformatf(" %0d", count)};
        continue;
      end
      reachable++;
      if (!covered_pair[count])
        error($sformatf("no set and clear back to back in count %0d", count));
      for (int mode = 0; mode < 3; mode++) begin
        for (int level = 0; level < 2; level++) begin
          if (!covered[mode][level][count])
            error($sformatf("ADC_EN never went %s in count %0d with the stream %s", enable_name(level), count,
                            mode_name(mode)));
        end
      end
    end
    $display("adc_enable: writes in %0d of %0d divider counts; no write's cycle can have count%s", reachable, DIVIDER,
             unreachable);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int c = 0; c < 4; c++)
      adc_4ch12_stim::level[c] = 12'h000;
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "axi":          test_axi();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "overrun":      test_overrun();
      "fp_special":   test_fp_special();
      "config_write": test_config_write();
      "restart":      test_restart();
      "datapath":     test_datapath();
      "stalls":       test_stalls();
      "reset_width":  test_reset_width();
      "adc_enable":   test_adc_enable();
      default:        error($sformatf("unknown test %s", test_name));
    endcase

    wait_axi_idle(2000);
    finish_run();
  end

endmodule

`timescale 1ns/1ps

// daisy_rdo top-level testbench
module daisy_rdo_tb;

  import rdo_tb_pkg::*;

  localparam int CASE_WORDS = 131072;
  localparam logic [31:0] ID_VALUE = 32'hDA150001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Run settings
  string  test_name = "smoke";
  string  case_name = "";
  int     seed = 1;
  real    period_ns = 0.943;
  real    input_delay_ns = 0.380;
  real    high_ns;
  real    low_ns;
  int     fabric_parity = 0;
  longint cycle_limit = 300000;

  // Clocks
  logic   clk = 1'b0;
  logic   fabric_clk = 1'b0;
  logic   axi_phase = 1'b0;
  longint cycle = 0;

  // Design ports
  logic        rst_n = 1'b0;
  bit          rates_armed = 0;
  logic        s_axi_aresetn;
  logic        se_valid [4];
  logic        se_ready [4];
  logic [63:0] se_data [4];
  logic        rate_valid [4];
  logic [23:0] rate_value [4];
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [7:0]  cmd_data = '0;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Generate the core and fabric clocks
  // The fabric clock rises on the core edges whose count has the parity fabric_parity, and
  // axi_phase is high in the core cycle before each of them.
  task automatic run_clocks();
    high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high_ns;
    axi_phase = (fabric_parity == 1);
    forever begin
      #(low_ns);
      clk = 1'b1;
      cycle++;
      fabric_clk = ((cycle % 2) == fabric_parity);
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    #(input_delay_ns);
    axi_phase = (((cycle + 1) % 2) == fabric_parity);
  end

  // Instantiate the design
  daisy_rdo dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .s_axi_aresetn (s_axi_aresetn),
    .se0_valid     (se_valid[0]),
    .se0_ready     (se_ready[0]),
    .se0_data      (se_data[0]),
    .rate0_valid   (rate_valid[0]),
    .rate0_value   (rate_value[0]),
    .se1_valid     (se_valid[1]),
    .se1_ready     (se_ready[1]),
    .se1_data      (se_data[1]),
    .rate1_valid   (rate_valid[1]),
    .rate1_value   (rate_value[1]),
    .se2_valid     (se_valid[2]),
    .se2_ready     (se_ready[2]),
    .se2_data      (se_data[2]),
    .rate2_valid   (rate_valid[2]),
    .rate2_value   (rate_value[2]),
    .se3_valid     (se_valid[3]),
    .se3_ready     (se_ready[3]),
    .se3_data      (se_data[3]),
    .rate3_valid   (rate_valid[3]),
    .rate3_value   (rate_value[3]),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Connect the fabric master
  rdo_axi_master u_axi (
    .fabric_clk    (fabric_clk),
    .s_axi_aresetn (s_axi_aresetn),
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
    .s_axi_rready  (s_axi_rready)
  );

  // Connect a driver and a rate checker to each lane
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    rdo_se_driver u_driver (
      .clk      (clk),
      .se_valid (se_valid[lane]),
      .se_data  (se_data[lane]),
      .se_ready (se_ready[lane])
    );

    rdo_rate_monitor #(.LANE(lane)) u_monitor (
      .clk        (clk),
      .armed      (rates_armed),
      .cycle      (cycle),
      .rate_valid (rate_valid[lane]),
      .rate_value (rate_value[lane])
    );
  end

  // Reach the lane agents by index
  task automatic push_element(int lane, logic [63:0] word);
    case (lane)
      0: lanes[0].u_driver.push(word);
      1: lanes[1].u_driver.push(word);
      2: lanes[2].u_driver.push(word);
      default: lanes[3].u_driver.push(word);
    endcase
  endtask

  task automatic expect_rate(int lane, int value, int other = -1);
    case (lane)
      0: lanes[0].u_monitor.expect_rate(value, other);
      1: lanes[1].u_monitor.expect_rate(value, other);
      2: lanes[2].u_monitor.expect_rate(value, other);
      default: lanes[3].u_monitor.expect_rate(value, other);
    endcase
  endtask

  function automatic int rates_outstanding();
    return lanes[0].u_monitor.outstanding() + lanes[1].u_monitor.outstanding() +
           lanes[2].u_monitor.outstanding() + lanes[3].u_monitor.outstanding();
  endfunction

  function automatic longint rate_cycle(int lane);
    case (lane)
      0: return lanes[0].u_monitor.last_cycle;
      1: return lanes[1].u_monitor.last_cycle;
      2: return lanes[2].u_monitor.last_cycle;
      default: return lanes[3].u_monitor.last_cycle;
    endcase
  endfunction

  function automatic int last_rate(int lane);
    case (lane)
      0: return lanes[0].u_monitor.last_value;
      1: return lanes[1].u_monitor.last_value;
      2: return lanes[2].u_monitor.last_value;
      default: return lanes[3].u_monitor.last_value;
    endcase
  endfunction

  function automatic bit rate_was_alternate(int lane);
    case (lane)
      0: return lanes[0].u_monitor.last_was_alternate;
      1: return lanes[1].u_monitor.last_was_alternate;
      2: return lanes[2].u_monitor.last_was_alternate;
      default: return lanes[3].u_monitor.last_was_alternate;
    endcase
  endfunction

  function automatic longint driver_gaps(int lane);
    case (lane)
      0: return lanes[0].u_driver.gap_count;
      1: return lanes[1].u_driver.gap_count;
      2: return lanes[2].u_driver.gap_count;
      default: return lanes[3].u_driver.gap_count;
    endcase
  endfunction

  function automatic longint driver_gap_cycles(int lane);
    case (lane)
      0: return lanes[0].u_driver.gap_cycles;
      1: return lanes[1].u_driver.gap_cycles;
      2: return lanes[2].u_driver.gap_cycles;
      default: return lanes[3].u_driver.gap_cycles;
    endcase
  endfunction

  task automatic set_drive_delay(int lane);
    case (lane)
      0: lanes[0].u_driver.drive_delay_ns = input_delay_ns;
      1: lanes[1].u_driver.drive_delay_ns = input_delay_ns;
      2: lanes[2].u_driver.drive_delay_ns = input_delay_ns;
      default: lanes[3].u_driver.drive_delay_ns = input_delay_ns;
    endcase
  endtask

  task automatic set_burst_mode(int mode);
    if (longest_gap > 0) begin
      lanes[0].u_driver.longest_gap = longest_gap;
      lanes[1].u_driver.longest_gap = longest_gap;
      lanes[2].u_driver.longest_gap = longest_gap;
      lanes[3].u_driver.longest_gap = longest_gap;
    end
    lanes[0].u_driver.burst_mode = mode;
    lanes[1].u_driver.burst_mode = mode;
    lanes[2].u_driver.burst_mode = mode;
    lanes[3].u_driver.burst_mode = mode;
  endtask

  task automatic flush_lanes();
    lanes[0].u_driver.flush();
    lanes[1].u_driver.flush();
    lanes[2].u_driver.flush();
    lanes[3].u_driver.flush();
    lanes[0].u_monitor.flush();
    lanes[1].u_monitor.flush();
    lanes[2].u_monitor.flush();
    lanes[3].u_monitor.flush();
  endtask

  function automatic int elements_queued();
    return lanes[0].u_driver.queued() + lanes[1].u_driver.queued() +
           lanes[2].u_driver.queued() + lanes[3].u_driver.queued();
  endfunction

  // End the run
  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s: no mismatches", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches, BENCH FAIL", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fatal($sformatf("watchdog: %0d core cycles without finishing", cycle_limit));
    end
    if (error_count >= error_limit) begin
      fatal("too many mismatches");
    end
    if (hang_message != "") begin
      fatal(hang_message);
    end
  end

  // Step to one input delay after a core clock edge
  task automatic core_slot();
    @(posedge clk);
    #(input_delay_ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) core_slot();
  endtask

  // Watch the ports in every core cycle
  // A transfer in the first cycle of a core reset is cleared with everything else, so the ports
  // must be quiet from the second cycle of the reset through the cycle in which rst_n rises.
  bit       monitors_armed = 0;
  bit [2:0] core_reset_history = '0;
  longint   core_release_edge = -100;
  bit [4:0] ready_seen = '1;
  longint   first_element_edge = -1;
  bit       element_statistics = 0;

  logic [40:0] axi_outputs;
  logic [40:0] axi_outputs_before;
  int    core_reset_age = 0;
  string reset_report = "";
  bit    reset_reported = 0;

  always @(posedge clk) begin
    core_reset_history = {core_reset_history[1:0], rst_n};
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    if (core_reset_age >= 2) begin
      rates_armed = 1;
    end

    if (monitors_armed && !core_reset_history[1]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (se_ready[lane]) begin
          reset_report = {reset_report, $sformatf(" se%0d_ready", lane)};
        end
        if (rate_valid[lane]) begin
          reset_report = {reset_report, $sformatf(" rate%0d_valid", lane)};
        end
      end
      if (cmd_ready) begin
        reset_report = {reset_report, " cmd_ready"};
      end
      if (reset_report != "" && !reset_reported) begin
        fail($sformatf("high in cycle %0d of the core reset:%s", core_reset_age, reset_report));
        reset_reported = 1;
      end
      reset_report = "";
    end
    if (core_reset_history[0]) begin
      reset_reported = 0;
    end

    // Check readiness after the core reset
    if (core_reset_history[0] && !core_reset_history[1]) begin
      core_release_edge = cycle;
      ready_seen = '0;
    end
    if (core_reset_history[0]) begin
      ready_seen = ready_seen | {cmd_ready, se_ready[3], se_ready[2], se_ready[1], se_ready[0]};
    end
    if (monitors_armed && cycle == core_release_edge + 4 && core_reset_history[0]
        && ready_seen != '1) begin
      fail($sformatf("ready not high within 4 cycles of the core reset release (seen %b)", ready_seen));
    end

    // Note the first element of the workload
    for (int lane = 0; lane < 4; lane++) begin
      if (se_valid[lane] && se_ready[lane] && element_statistics && first_element_edge < 0) begin
        first_element_edge = cycle;
      end
    end

    // Check that slave outputs change only on fabric clock edges
    // With 1,040 ps of output delay, an output launched on the core edge between two fabric edges
    // misses the fabric, so a change seen there means that axi_clk runs a core cycle late.
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                   s_axi_rdata, s_axi_rresp};
    if (monitors_armed && fabric_clk && axi_outputs != axi_outputs_before) begin
      fail("an AXI output changed on a core edge between fabric clock edges");
    end
    axi_outputs_before = axi_outputs;

    // Check that no AXI access is taken while the core domain is in reset
    if (monitors_armed && fabric_clk && core_reset_history[0] == 1'b0 && core_reset_history[1] == 1'b0
        && core_reset_history[2] == 1'b0) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
        fail("AXI access taken while the core domain is in reset");
      end
    end
  end

  // Check that each lane returns one rate a decision
  // A lane starts no candidate after its last one has ended until a command has completed, so two rates of one
  // lane must have a completed command between them. A command taken in the first cycle of a core reset is
  // cleared and completes nothing.
  bit       command_open = 0;
  bit [3:0] rate_in_decision = '0;
  logic     cmd_ready_before = 1'b0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rates_armed && rate_valid[lane]) begin
        if (rate_in_decision[lane]) begin
          fail($sformatf("lane %0d returned a second rate with no command completed since its last", lane));
        end
        rate_in_decision[lane] = 1'b1;
      end
    end
    if (!rst_n) begin
      command_open = 0;
    end else if (cmd_valid && cmd_ready) begin
      command_open = 1;
    end else if (command_open && cmd_ready && !cmd_ready_before) begin
      command_open = 0;
      rate_in_decision = '0;
    end
    cmd_ready_before = cmd_ready;
  end

  bit abort_replay = 0;

  // Access registers and check the response
  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit cut;
    u_axi.write(address, data, response, cut);
    if (abort_replay) begin
      return;
    end else if (cut) begin
      fail($sformatf("AXI write to 0x%04x cut", address));
    end else if (response != expected) begin
      fail($sformatf("AXI write to 0x%04x response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit cut;
    u_axi.read(address, data, response, cut);
    if (abort_replay) begin
      return;
    end else if (cut) begin
      fail($sformatf("AXI read of 0x%04x cut", address));
    end else if (response != expected) begin
      fail($sformatf("AXI read of 0x%04x response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at 0x%04x read 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

  // Send a command and wait for it to complete
  longint command_release_edge = 0;
  longint command_take_edge = 0;
  int     command_low_cycles = 0;

  // An aligned command is driven at once, since the caller already stands at a core drive slot.
  task automatic send_command(logic [7:0] command, input int limit = 4000, input bit aligned = 0,
                              input bit abortable = 1);
    int waited;
    if (!aligned) begin
      core_slot();
    end
    cmd_valid = 1'b1;
    cmd_data = command;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("command 0x%02x not taken", command));
      end
    end while (!cmd_ready && !(abortable && abort_replay));
    command_take_edge = cycle;
    #(input_delay_ns);
    cmd_valid = 1'b0;
    cmd_data = 8'(next_random());
    command_low_cycles = 0;
    forever begin
      @(posedge clk);
      if (cmd_ready || (abortable && abort_replay)) begin
        break;
      end
      command_low_cycles++;
      if (command_low_cycles > limit) begin
        fatal($sformatf("command 0x%02x did not complete", command));
      end
    end
    command_release_edge = cycle;
    if (command_low_cycles == 0 && !(abortable && abort_replay)) begin
      fail($sformatf("cmd_ready stayed high after command 0x%02x was taken", command));
    end
  endtask

  task automatic wait_rates(int limit);
    int waited;
    waited = 0;
    while (rates_outstanding() > 0 && !abort_replay) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%0d rates missing after %0d cycles", rates_outstanding(), limit));
      end
    end
  endtask

  // Track the master table
  logic [31:0] master_image [512];

  task automatic load_own_master();
    for (int index = 0; index < 512; index++) begin
      master_image[index] = own_state(index);
      axi_write(16'h1000 + 16'(4 * index), master_image[index]);
    end
    $display("master table loaded with the bench states");
  endtask

  // Load a scenario file
  logic [63:0] case_words [CASE_WORDS];
  int          case_decisions = 0;
  bit          case_ready = 0;
  bit          force_burst = 0;
  int          burst_override = -1;
  int          longest_gap = 0;

  task automatic load_case(string name);
    string path;
    int descriptor;
    int index;
    int count;
    path = {"tests/cases/", name, ".mem"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fatal($sformatf("missing case %s", path));
    end
    $fclose(descriptor);
    for (index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    index = 0;
    case_decisions = 0;
    while (index < CASE_WORDS) begin
      count = int'(case_words[index][47:32]);
      if (case_words[index][63:56] == 8'h00) begin
        break;
      end
      if (case_words[index][63:56] == 8'h04) begin
        case_decisions++;
      end
      index += 1 + count;
    end
    if (index >= CASE_WORDS) begin
      fatal($sformatf("case %s has no END record", path));
    end
    case_ready = 1;
    $display("case %s: %0d words, %0d commands", path, index + 1, case_decisions);
  endtask

  // Hold the decision under replay
  bit     candidate_present [4];
  int     candidate_start [4];
  int     candidate_length [4];
  int     candidate_rate [4];
  longint candidate_costing [4];
  longint candidate_bins [4];
  bit     skip_first_candidate [4] = '{0, 0, 0, 0};

  // Sum the workload figures
  longint workload_span [4] = '{0, 0, 0, 0};
  longint workload_costing [4] = '{0, 0, 0, 0};
  longint workload_bins = 0;
  longint workload_last_rate_edge = 0;
  int     rates_checked = 0;
  int     perf_checked = 0;

  task automatic clear_decision();
    for (int lane = 0; lane < 4; lane++) begin
      candidate_present[lane] = 0;
    end
  endtask

  task automatic run_candidates(int decision);
    int limit;
    int lanes_used;
    logic [31:0] perf;
    longint expected_costing;
    limit = 2000;
    lanes_used = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (candidate_present[lane]) begin
        lanes_used++;
        limit += 4 * int'(candidate_costing[lane]) + 2 * candidate_length[lane];
        if (skip_first_candidate[lane]) begin
          skip_first_candidate[lane] = 0;
        end else begin
          for (int word = 0; word < candidate_length[lane]; word++) begin
            push_element(lane, case_words[candidate_start[lane] + word]);
          end
        end
        expect_rate(lane, candidate_rate[lane]);
      end
    end
    if (lanes_used == 0) begin
      return;
    end
    wait_rates(limit);
    if (abort_replay) begin
      return;
    end
    rates_checked += lanes_used;

    // Check the costing cycles of each candidate
    for (int lane = 0; lane < 4; lane++) begin
      if (candidate_present[lane]) begin
        axi_read(16'h0020 + 16'(4 * lane), perf);
        if (abort_replay) begin
          return;
        end
        expected_costing = (candidate_costing[lane] > 65535) ? 65535 : candidate_costing[lane];
        if (longint'(perf[31:16]) != expected_costing) begin
          fail($sformatf("decision %0d lane %0d LANE_PERF costing cycles %0d, expected %0d", decision,
                         lane, perf[31:16], expected_costing));
        end
        if (perf[31:16] != 16'hFFFF && perf[15:0] != 16'hFFFF && perf[15:0] < perf[31:16]) begin
          fail($sformatf("decision %0d lane %0d LANE_PERF span %0d below its costing cycles %0d", decision, lane,
                         perf[15:0], perf[31:16]));
        end
        perf_checked++;
        if (candidate_bins[lane] >= 256) begin
          workload_span[lane] += longint'(perf[15:0]);
          workload_costing[lane] += longint'(perf[31:16]);
        end
        workload_bins += candidate_bins[lane];
        if (rate_cycle(lane) > workload_last_rate_edge) begin
          workload_last_rate_edge = rate_cycle(lane);
        end
      end
    end
  endtask

  task automatic replay_case();
    int index;
    int decision;
    logic [63:0] header;
    logic [7:0] operation;
    int lane;
    int count;
    logic [31:0] argument;
    logic [31:0] data;
    int mismatches;

    index = 0;
    decision = 0;
    clear_decision();
    forever begin
      if (abort_replay) begin
        return;
      end
      header = case_words[index];
      operation = header[63:56];
      lane = int'(header[55:48]);
      count = int'(header[47:32]);
      argument = header[31:0];
      case (operation)
        8'h00: begin
          run_candidates(decision);
          return;
        end
        8'h01: begin
          run_candidates(decision);
          clear_decision();
          for (int context_index = 0; context_index < 512; context_index++) begin
            master_image[context_index] = case_words[index + 1 + context_index][31:0];
            axi_write(16'h1000 + 16'(4 * context_index), master_image[context_index]);
            if (abort_replay) begin
              return;
            end
          end
          $display("master table loaded");
        end
        8'h02: begin
          if (lane > 3 || candidate_present[lane]) begin
            fatal($sformatf("case record at word %0d: second candidate for lane %0d", index, lane));
          end
          candidate_present[lane] = 1;
          candidate_start[lane] = index + 1;
          candidate_length[lane] = count;
        end
        8'h03: begin
          if (lane > 3 || !candidate_present[lane]) begin
            fatal($sformatf("case record at word %0d: rate without candidate", index));
          end
          candidate_rate[lane] = int'(argument[23:0]);
          candidate_costing[lane] = longint'(case_words[index + 1][63:32]);
          candidate_bins[lane] = longint'(case_words[index + 1][31:0]);
        end
        8'h04: begin
          context_label = $sformatf("decision %0d of %0d", decision, case_decisions);
          run_candidates(decision);
          clear_decision();
          if (abort_replay) begin
            return;
          end
          send_command(argument[7:0]);
          if (abort_replay) begin
            return;
          end
          $display("decision %0d of %0d: %0d rates checked, command 0x%02x done in %0d cycles",
                   decision, case_decisions, rates_checked, argument[7:0], command_low_cycles);
          decision++;
        end
        8'h05: begin
          run_candidates(decision);
          clear_decision();
          mismatches = 0;
          for (int context_index = 0; context_index < 512; context_index++) begin
            master_image[context_index] = case_words[index + 1 + context_index][31:0];
            axi_read(16'h1000 + 16'(4 * context_index), data);
            if (abort_replay) begin
              return;
            end
            if (data !== master_image[context_index]) begin
              mismatches++;
              if (mismatches <= 4) begin
                fail($sformatf("master context %0d read 0x%08x, expected 0x%08x", context_index, data,
                               master_image[context_index]));
              end
            end
          end
          $display("master check: %0d of 512 states differ", mismatches);
        end
        8'h06: begin
          if (burst_override >= 0) begin
            set_burst_mode(burst_override);
          end else if (!force_burst) begin
            set_burst_mode(int'(argument));
          end
        end
        default: begin
          fatal($sformatf("case record at word %0d: unknown op 0x%02x", index, operation));
        end
      endcase
      index += 1 + count;
      if (index >= CASE_WORDS) begin
        fatal("case runs past its end");
      end
    end
  endtask

  task automatic replay_named(string name);
    if (!case_ready) begin
      load_case(name);
    end
    context_label = "";
    replay_case();
    context_label = "";
  endtask

  // Power up
  // Both resets start asserted, and the ID register is read in the first AXI cycle after the AXI
  // reset ends, which also proves that the design's axi_clk follows axi_phase.
  task automatic power_up();
    logic [31:0] data;
    logic [1:0] response;
    bit cut;
    rst_n = 1'b0;
    core_cycles(16);
    rst_n = 1'b1;
    monitors_armed = 1;
    u_axi.checks_armed = 1;
    wait (s_axi_aresetn == 1'b0);
    u_axi.read(16'h0000, data, response, cut);
    if (cut || response != OKAY || data != ID_VALUE) begin
      fail($sformatf("ID read after reset returned 0x%08x, response %0d", data, response));
    end
    if (u_axi.read_offer_cycle != u_axi.release_cycle) begin
      fail("ID read was not offered in the first cycle after the AXI reset");
    end
    if (u_axi.read_accept_cycle > u_axi.release_cycle + 2) begin
      fail($sformatf("ID read taken %0d AXI cycles after the AXI reset ended",
                     u_axi.read_accept_cycle - u_axi.release_cycle));
    end
    $display("power-up: ID 0x%08x read in the first AXI cycle after reset", data);
  endtask

  // Cost the bench's own candidates
  // These candidates hold REGULAR elements of rule 0 in fixed length and BYPASS elements only,
  // which the functions below cost exactly.
  logic [31:0] lane_states [4][512];
  logic [31:0] adapted_states [4][512];
  logic [63:0] own_words [4][$];

  logic [31:0] model_start [512];
  logic [31:0] model_end [512];
  bit          model_touched [512];
  bit          lane_dirty [4][512];

  function automatic int model_candidate(int lane);
    longint sum;
    int bin_total;
    int context_bins;
    int cap;
    int context_index;
    bit bin;
    logic [63:0] word;
    model_end = model_start;
    for (int index = 0; index < 512; index++) begin
      model_touched[index] = 0;
    end
    sum = 0;
    for (int position = 0; position < own_words[lane].size(); position++) begin
      word = own_words[lane][position];
      if (word[63:60] == 4'd1) begin
        bin_total = int'(word[23:16]);
        if (bin_total > 16) begin
          bin_total = 16;
        end
        context_bins = int'(word[45:42]);
        cap = int'(word[41:39]);
        for (int bin_index = 0; bin_index < bin_total; bin_index++) begin
          bin = word[bin_total - 1 - bin_index];
          if (bin_index < context_bins) begin
            context_index = (int'(word[54:46]) + ((bin_index < cap) ? bin_index : cap)) % 512;
            sum += longint'(bin_cost(model_end[context_index], bin));
            model_end[context_index] = update_state(model_end[context_index], bin);
            model_touched[context_index] = 1;
          end else begin
            sum += 256;
          end
        end
      end else if (word[63:60] == 4'd2) begin
        sum += 256 * longint'(word[15:0]);
      end
    end
    return round_rate(sum);
  endfunction

  // Cost a lane's own candidate from its lane model, keeping the adapted states
  function automatic int model_lane(int lane);
    int rate;
    model_start = lane_states[lane];
    rate = model_candidate(lane);
    adapted_states[lane] = model_end;
    lane_dirty[lane] = model_touched;
    return rate;
  endfunction

  // Build a candidate that reads one context pair and adapts another
  task automatic build_pair_candidate(int lane, int read_pair, int write_pair);
    own_words[lane].delete();
    own_words[lane].push_back(header_word(lane, 4 * lane, 1'b0));
    own_words[lane].push_back(regular_word(read_pair, 2, 1, 2, random_range(0, 3), 1'b0));
    own_words[lane].push_back(bypass_word(random_range(0, 3), 1'b0));
    own_words[lane].push_back(regular_word(write_pair, 4, 1, 5, random_range(0, 31), 1'b1));
  endtask

  task automatic stream_own(int lane);
    foreach (own_words[lane][position]) begin
      push_element(lane, own_words[lane][position]);
    end
  endtask

  // Fork the master image into every lane model
  task automatic fork_model();
    for (int lane = 0; lane < 4; lane++) begin
      lane_states[lane] = master_image;
    end
  endtask

  // Expect both rates while the order of the last fork is open
  bit          pending_choice = 0;
  int          choice_context = 0;
  logic [31:0] choice_state;
  int          rate_first [4];
  int          rate_second [4];

  task automatic expect_own_rates();
    for (int lane = 0; lane < 4; lane++) begin
      if (pending_choice) begin
        model_start = lane_states[lane];
        model_start[choice_context] = choice_state;
        rate_second[lane] = model_candidate(lane);
      end
      rate_first[lane] = model_lane(lane);
      if (pending_choice && rate_second[lane] != rate_first[lane]) begin
        expect_rate(lane, rate_first[lane], rate_second[lane]);
      end else begin
        expect_rate(lane, rate_first[lane]);
      end
      stream_own(lane);
    end
  endtask

  // Settle which order the last fork took from the rates just returned
  task automatic settle_choice();
    bit second_order;
    if (!pending_choice) begin
      return;
    end
    second_order = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rate_first[lane] != rate_second[lane] && rate_was_alternate(lane)) begin
        second_order = 1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (rate_first[lane] != rate_second[lane] && rate_was_alternate(lane) != second_order) begin
        fail("lanes disagree on the order of the last fork and master write");
      end
    end
    if (second_order) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_states[lane][choice_context] = choice_state;
        void'(model_lane(lane));
      end
    end
    $display("the fork ran %s the master write (lane 0 rate %0d or %0d)", second_order ? "after" : "before",
             rate_first[0], rate_second[0]);
    pending_choice = 0;
  endtask

  // Collide master-table accesses with commands
  // Kind 0 writes against commit and fork, kind 1 writes against a fork-only command and kind 2
  // reads against commit and fork. The command is offered from one cycle before the access to one
  // cycle after its response.
  task automatic collide_test();
    int write_duration;
    int iteration;
    int pair;
    int previous_pair;
    int winner;
    logic [31:0] new_state;
    logic [31:0] read_value;
    logic [1:0] response;
    bit cut;
    longint start_edge;

    power_up();
    load_own_master();
    send_command(8'h08);
    fork_model();

    // Measure one master-table write in core cycles
    @(posedge fabric_clk);
    start_edge = cycle;
    u_axi.write(16'h1000, master_image[0], response, cut);
    write_duration = int'(cycle - start_edge);
    $display("a master-table write takes %0d core cycles from request to response", write_duration);

    previous_pair = 2;
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -1; offset <= write_duration + 1; offset++) begin
        pair = 2 * (16 + iteration);
        winner = iteration % 4;
        context_label = $sformatf("collide kind %0d offset %0d", kind, offset);

        // Read the last pair and adapt this one
        for (int lane = 0; lane < 4; lane++) begin
          build_pair_candidate(lane, previous_pair, pair);
        end
        expect_own_rates();
        wait_rates(2000);
        settle_choice();

        // Collide an AXI access with the command
        new_state = {4'd0, 4'(iteration % 16), 14'd16000, 10'd1000};
        @(posedge fabric_clk);
        fork
          begin
            #0.2;
            if (kind == 2) begin
              u_axi.read(16'h1000 + 16'(4 * pair), read_value, response, cut);
            end else begin
              u_axi.write(16'h1000 + 16'(4 * pair), new_state, response, cut);
            end
            if (cut || response != OKAY) begin
              fail($sformatf("master access response %0d", response));
            end
          end
          begin
            core_cycles(offset);
            if (kind == 1) begin
              send_command(8'h08);
            end else begin
              send_command(8'h0C | 8'(winner));
            end
          end
        join

        // Check the outcome against both orders
        if (kind == 0) begin
          master_image = adapted_states[winner];
          fork_model();
          axi_read(16'h1000 + 16'(4 * pair), read_value);
          if (read_value == new_state) begin
            master_image[pair] = new_state;
          end else if (read_value != adapted_states[winner][pair]) begin
            fail($sformatf("master context %0d read 0x%08x, expected 0x%08x or 0x%08x", pair, read_value,
                           new_state, adapted_states[winner][pair]));
          end
          check_read(16'h1000 + 16'(4 * (pair + 1)), master_image[pair + 1], "context beside the write");
        end else if (kind == 1) begin
          check_read(16'h1000 + 16'(4 * pair), new_state, "master write beside a fork");
          check_read(16'h1000 + 16'(4 * (pair + 1)), master_image[pair + 1], "context beside the write");
          choice_context = pair;
          choice_state = new_state;
          pending_choice = 1;
          fork_model();
          master_image[pair] = new_state;
        end else begin
          if (read_value != master_image[pair] && read_value != adapted_states[winner][pair]) begin
            fail($sformatf("master read beside a commit returned 0x%08x, expected 0x%08x or 0x%08x",
                           read_value, master_image[pair], adapted_states[winner][pair]));
          end
          master_image = adapted_states[winner];
          fork_model();
          check_read(16'h1000 + 16'(4 * pair), master_image[pair], "committed context");
        end
        $display("collide kind %0d offset %0d of %0d: checked", kind, offset, write_duration + 1);
        previous_pair = pair;
        iteration++;
      end
    end

    // Read the last pair once more
    context_label = "collide final decision";
    for (int lane = 0; lane < 4; lane++) begin
      build_pair_candidate(lane, previous_pair, 4);
    end
    expect_own_rates();
    wait_rates(2000);
    settle_choice();
    context_label = "";
    $display("collide: %0d iterations checked", iteration);
  endtask

  // Measure the latencies
  task automatic one_bin_candidate(int lane, int context_index);
    own_words[lane].delete();
    own_words[lane].push_back(header_word(lane, 4 * lane, 1'b0));
    own_words[lane].push_back(regular_word(context_index, 1, 0, 1, 1, 1'b1));
  endtask

  // Run a one-bin candidate at once on a lane that stands released, so that it then waits
  task automatic park_lane(int lane, int context_index);
    one_bin_candidate(lane, context_index);
    expect_rate(lane, model_lane(lane));
    stream_own(lane);
    wait_rates(200);
  endtask

  task automatic latency_test();
    int alone [4];
    int together;
    int latency;
    int worst_alone;
    int fork_cycles;
    int null_cycles;

    power_up();
    load_own_master();
    fork_model();

    // Fork with a candidate waiting in lane 0 alone
    one_bin_candidate(0, 40);
    expect_rate(0, model_lane(0));
    stream_own(0);
    core_cycles(8);
    send_command(8'h08);
    fork_cycles = command_low_cycles;
    wait_rates(200);
    latency = int'(rate_cycle(0) - command_release_edge);
    $display("FIGURE fork_command_cycles %0d", fork_cycles);
    if (fork_cycles > 138) begin
      fail($sformatf("fork-only command kept cmd_ready low for %0d cycles, limit 138", fork_cycles));
    end
    $display("lane 0 after the fork: rate %0d cycles after release", latency);

    // Start each lane alone after a command without steps
    // The lane first runs a candidate of its own, so that it waits for the command with the
    // next header at its queue head while the other lanes have empty queues.
    worst_alone = latency;
    null_cycles = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 0) begin
        park_lane(lane, 50 + lane);
      end
      one_bin_candidate(lane, 60 + lane);
      expect_rate(lane, model_lane(lane));
      stream_own(lane);
      core_cycles(8);
      send_command(8'h00);
      if (command_low_cycles > null_cycles) begin
        null_cycles = command_low_cycles;
      end
      wait_rates(200);
      alone[lane] = int'(rate_cycle(lane) - command_release_edge);
      if (alone[lane] > worst_alone) begin
        worst_alone = alone[lane];
      end
      $display("lane %0d alone: rate %0d cycles after release", lane, alone[lane]);
    end
    $display("FIGURE null_command_cycles %0d", null_cycles);
    if (null_cycles > 4) begin
      fail($sformatf("command without steps kept cmd_ready low for %0d cycles, limit 4", null_cycles));
    end
    $display("FIGURE lookup_start_cycles %0d", worst_alone);
    if (worst_alone > 24) begin
      fail($sformatf("one-bin candidate took %0d cycles from release to rate, limit 24", worst_alone));
    end

    // Start all four lanes together
    for (int lane = 0; lane < 3; lane++) begin
      park_lane(lane, 70 + lane);
    end
    for (int lane = 0; lane < 4; lane++) begin
      one_bin_candidate(lane, 80 + lane);
      expect_rate(lane, model_lane(lane));
      stream_own(lane);
    end
    core_cycles(8);
    send_command(8'h00);
    wait_rates(200);
    together = 0;
    for (int lane = 0; lane < 4; lane++) begin
      latency = int'(rate_cycle(lane) - command_release_edge);
      $display("lane %0d with all four: rate %0d cycles after release", lane, latency);
      if (latency > together) begin
        together = latency;
      end
      if (latency > alone[lane] + 3) begin
        fail($sformatf("lane %0d took %0d cycles with all four lanes, %0d alone", lane, latency, alone[lane]));
      end
    end
    $display("FIGURE lookup_start_four_cycles %0d", together);
  endtask

  // Build a candidate that reads and adapts contexts 0 to 63 in order
  // One bin a cycle on each context in turn means that a fork word reaching a running lane
  // changes the state of a context before its bin reads it, and so changes the rate.
  task automatic wide_candidate(int lane);
    own_words[lane].delete();
    own_words[lane].push_back(header_word(lane, 4 * lane, 1'b0));
    for (int element = 0; element < 8; element++) begin
      own_words[lane].push_back(regular_word(8 * element, 8, 7, 8, random_range(0, 255), element == 7));
    end
  endtask

  // Merge a lane's adapted states over its current snapshot
  logic [31:0] merged_image [512];

  task automatic merge_lane(int lane);
    for (int index = 0; index < 512; index++) begin
      merged_image[index] = lane_dirty[lane][index] ? adapted_states[lane][index] : lane_states[lane][index];
    end
  endtask

  task automatic check_master_range(int first, int count, string what);
    for (int index = first; index < first + count; index++) begin
      check_read(16'h1000 + 16'(4 * index), master_image[index], what);
    end
  endtask

  // Replay the protocol counterexamples
  logic [31:0] master_if_early [512];
  logic [31:0] master_if_late [512];
  int          rate_early [4];
  int          rate_after [4];
  int          rate_after_early [4];

  task automatic release_then_fork(int round);
    longint release_edge;
    longint release_take;
    $display("protocol: release and fork-only command back to back after a core reset, round %0d", round);
    context_label = $sformatf("release then fork after reset, round %0d", round);
    core_reset(8);
    recover();
    for (int index = 0; index < 64; index++) begin
      master_image[index] = own_state(index + 200 + 64 * round);
      axi_write(16'h1000 + 16'(4 * index), master_image[index]);
    end
    fork_model();
    for (int lane = 0; lane < 4; lane++) begin
      wide_candidate(lane);
      expect_rate(lane, model_lane(lane));
      stream_own(lane);
    end
    core_cycles(16);
    while (((cycle - core_release_edge) % 2) != round) begin
      core_slot();
    end
    send_command(8'h00);
    release_take = command_take_edge;
    release_edge = command_release_edge;
    #(input_delay_ns);
    send_command(8'h08, 4000, 1);
    if (command_take_edge != release_edge + 1) begin
      fail($sformatf("fork-only command taken %0d cycles after the release completed",
                     command_take_edge - release_edge));
    end
    wait_rates(2000);
    for (int lane = 0; lane < 4; lane++) begin
      if (rate_cycle(lane) <= command_release_edge) begin
        fail($sformatf("lane %0d returned its rate in cycle %0d, before the fork completed in cycle %0d", lane,
                       rate_cycle(lane), command_release_edge));
      end
    end
    $display("protocol: release taken %0d cycles after the reset, every lane started after the fork, lane 0 rate %0d cycles after it",
             release_take - core_release_edge, rate_cycle(0) - command_release_edge);
  endtask

  // Release alone after a core reset, then fork
  // A lane that took the release for its fork would run its queued candidate on the states from before the
  // reset, so no rate may arrive until the fork-only command has completed.
  task automatic release_alone_after_reset(int round);
    longint release_take;
    $display("protocol: release alone after a core reset, then a fork-only command, round %0d", round);
    context_label = $sformatf("release alone after reset, round %0d", round);
    core_reset(8);
    recover();
    for (int index = 0; index < 64; index++) begin
      master_image[index] = own_state(index + 400 + 64 * round);
      axi_write(16'h1000 + 16'(4 * index), master_image[index]);
    end
    fork_model();
    for (int lane = 0; lane < 4; lane++) begin
      wide_candidate(lane);
      expect_rate(lane, model_lane(lane));
      stream_own(lane);
    end
    core_cycles(16);
    while (((cycle - core_release_edge) % 2) != round) begin
      core_slot();
    end
    send_command(8'h00);
    release_take = command_take_edge;

    // Wait well past the time a released lane takes to return its rate
    core_cycles(150);
    for (int lane = 0; lane < 4; lane++) begin
      if (rate_cycle(lane) >= release_take) begin
        fail($sformatf("lane %0d returned a rate in cycle %0d after a release with no fork since the reset",
                       lane, rate_cycle(lane)));
      end
    end

    send_command(8'h08);
    wait_rates(2000);
    for (int lane = 0; lane < 4; lane++) begin
      if (rate_cycle(lane) <= command_release_edge) begin
        fail($sformatf("lane %0d returned its rate in cycle %0d, before the fork completed in cycle %0d", lane,
                       rate_cycle(lane), command_release_edge));
      end
    end
    $display("protocol: release taken %0d cycles after the reset, no lane started before the fork, lane 0 rate %0d cycles after it",
             release_take - core_release_edge, rate_cycle(0) - command_release_edge);
  endtask

  task automatic protocol_test();
    longint release_edge;
    logic [7:0] command;
    int winner;
    int committer;
    int early_count;
    int previous_count;
    int value;
    bit winner_early;
    bit lane_early [4];

    // Release and fork-only command back to back after a core reset
    // The two rounds offer the release at even and odd cycle counts from the reset release, so
    // that the lanes see cmd_done in both phases.
    for (int round = 0; round < 2; round++) begin
      release_then_fork(round);
    end

    // Release alone after a core reset, in both phases
    for (int round = 0; round < 2; round++) begin
      release_alone_after_reset(round);
    end

    // Release while lane 0 runs, then commit lane 0
    $display("protocol: release taken while lane 0 runs, then a commit of lane 0");
    context_label = "release while lane 0 runs";
    send_command(8'h00);
    wide_candidate(0);
    expect_rate(0, model_lane(0));
    stream_own(0);
    core_cycles(24);
    send_command(8'h00);
    wait_rates(2000);
    if (rate_cycle(0) <= command_take_edge) begin
      fail($sformatf("lane 0 rate in cycle %0d, before the release was taken in cycle %0d", rate_cycle(0),
                     command_take_edge));
    end
    if (command_release_edge < rate_cycle(0)) begin
      fail($sformatf("release completed in cycle %0d while lane 0 ran until cycle %0d", command_release_edge,
                     rate_cycle(0)));
    end
    send_command(8'h04);
    merge_lane(0);
    master_image = merged_image;
    check_master_range(0, 66, "master after a commit of the lane released while running");

    // Offer a command in each cycle around the lookup grants
    // Every lane waits with a header queued while a commit without fork runs. The swept command is
    // offered from the cycle in which that commit completes, so the lookup grants fall inside the sweep.
    // Contexts 0 to 63 take rate index 0 first, whose fast update moves a state far enough in one
    // bin that the rates before and after the command differ.
    for (int index = 0; index < 64; index++) begin
      master_image[index] = {4'd0, 4'd0, 14'(random_range(3000, 13000)), 10'(random_range(200, 800))};
      axi_write(16'h1000 + 16'(4 * index), master_image[index]);
    end
    send_command(8'h08);
    fork_model();
    for (int lane = 0; lane < 4; lane++) begin
      wide_candidate(lane);
      expect_rate(lane, model_lane(lane));
      stream_own(lane);
    end
    wait_rates(2000);
    for (int kind = 0; kind < 2; kind++) begin
      previous_count = 0;
      for (int offset = 0; offset <= 13; offset++) begin
        committer = (offset + 1) % 4;
        winner = offset % 4;
        command = (kind == 0) ? 8'h08 : (8'h0C | 8'(winner));
        context_label = $sformatf("grant sweep command 0x%02x offset %0d", command, offset);

        // Queue a candidate behind every waiting lane
        for (int lane = 0; lane < 4; lane++) begin
          wide_candidate(lane);
          model_start = lane_states[lane];
          rate_early[lane] = model_candidate(lane);
          if (lane == winner) begin
            master_if_early = model_end;
          end
          expect_rate(lane, -1);
          stream_own(lane);
        end
        core_cycles(16);

        // Commit without fork, then offer the swept command
        send_command(8'h04 | 8'(committer));
        merge_lane(committer);
        master_image = merged_image;
        merge_lane(winner);
        master_if_late = (kind == 0) ? master_image : merged_image;
        if (kind == 0) begin
          master_if_early = master_image;
        end
        release_edge = command_release_edge;
        #(input_delay_ns);
        if (offset > 0) begin
          core_cycles(offset);
        end
        send_command(command, 4000, 1);
        wait_rates(2000);

        // Find which lanes ran before the command from their rates
        for (int lane = 0; lane < 4; lane++) begin
          model_start = master_if_late;
          rate_after[lane] = model_candidate(lane);
          model_start = master_if_early;
          rate_after_early[lane] = model_candidate(lane);
        end
        value = last_rate(winner);
        winner_early = (value == rate_early[winner]);
        if (rate_early[winner] == rate_after[winner]) begin
          fail($sformatf("lane %0d rates before and after the command are equal", winner));
        end else if (!winner_early && value != rate_after[winner]) begin
          fail($sformatf("lane %0d rate %0d, expected %0d before the command or %0d after it", winner, value,
                         rate_early[winner], rate_after[winner]));
        end
        early_count = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (winner_early) begin
            rate_after[lane] = rate_after_early[lane];
          end
          value = last_rate(lane);
          lane_early[lane] = (value == rate_early[lane]);
          if (rate_early[lane] == rate_after[lane]) begin
            fail($sformatf("lane %0d rates before and after the command are equal", lane));
          end else if (!lane_early[lane] && value != rate_after[lane]) begin
            fail($sformatf("lane %0d rate %0d, expected %0d before the command or %0d after it", lane, value,
                           rate_early[lane], rate_after[lane]));
          end
          if (lane_early[lane]) begin
            early_count++;
            if (rate_cycle(lane) >= command_release_edge) begin
              fail($sformatf("lane %0d ran on the old states but returned its rate after the command", lane));
            end
          end else if (rate_cycle(lane) <= command_release_edge) begin
            fail($sformatf("lane %0d ran on the new states but returned its rate before the command", lane));
          end
        end
        if (early_count < previous_count) begin
          fail($sformatf("%0d lanes ran before a later command, %0d before an earlier one", early_count,
                         previous_count));
        end
        if (offset == 0 && early_count != 0) begin
          fail($sformatf("%0d lanes started before a command offered as the previous one completed", early_count));
        end
        if (offset == 13 && early_count != 4) begin
          fail($sformatf("only %0d lanes started before a command offered 13 cycles late", early_count));
        end
        previous_count = early_count;

        // Follow the fork in the lane models and check the master table
        if (kind == 1) begin
          master_image = winner_early ? master_if_early : master_if_late;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_early[lane]) begin
            void'(model_lane(lane));
            lane_states[lane] = master_image;
          end else begin
            lane_states[lane] = master_image;
            void'(model_lane(lane));
          end
        end
        check_master_range(0, 64, "master after the swept command");

        // Bring the lanes that ran first back to waiting for a command
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_early[lane]) begin
            wide_candidate(lane);
            expect_rate(lane, model_lane(lane));
            stream_own(lane);
          end
        end
        wait_rates(2000);
        $display("protocol: command 0x%02x offered %0d cycles after the release, taken %0d cycles after it, started before it: lane 0 %0d, 1 %0d, 2 %0d, 3 %0d",
                 command, offset, command_take_edge - release_edge, lane_early[0], lane_early[1], lane_early[2],
                 lane_early[3]);
      end
    end
    context_label = "";
  endtask

  // Choose the first access after a reset
  localparam int FIRST_NONE = 0;
  localparam int FIRST_ELEMENT = 1;
  localparam int FIRST_COMMAND = 2;
  localparam int FIRST_READ = 3;

  // Find the case's first candidate for lane 0
  function automatic int first_candidate(output int length);
    int index;
    index = 0;
    length = 0;
    while (index < CASE_WORDS && case_words[index][63:56] != 8'h00) begin
      if (case_words[index][63:56] == 8'h02 && case_words[index][55:48] == 8'd0) begin
        length = int'(case_words[index][47:32]);
        return index + 1;
      end
      index += 1 + int'(case_words[index][47:32]);
    end
    return 0;
  endfunction

  // Drop everything in flight once the reset has reached the ports
  task automatic drop_traffic();
    flush_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      skip_first_candidate[lane] = 0;
    end
    cmd_valid = 1'b0;
  endtask

  // Offer an AXI read of ID in the first AXI cycle that the resets allow
  task automatic first_read_after_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit cut;
    u_axi.read(16'h0000, data, response, cut);
    if (cut || response != OKAY || data != ID_VALUE) begin
      fail($sformatf("first ID read after the reset returned 0x%08x, response %0d", data, response));
    end
    if (u_axi.read_accept_cycle > u_axi.read_offer_cycle + 4) begin
      fail($sformatf("first read after the reset waited %0d AXI cycles",
                     u_axi.read_accept_cycle - u_axi.read_offer_cycle));
    end
  endtask

  // Reset the core domain, offering the first access in the cycle in which rst_n rises
  task automatic core_reset(int length, int first_access = FIRST_NONE);
    int start;
    int words;
    core_slot();
    rst_n = 1'b0;
    abort_replay = 1;
    core_cycles(3);
    drop_traffic();
    if (first_access == FIRST_ELEMENT) begin
      start = first_candidate(words);
      for (int word = 0; word < words; word++) begin
        push_element(0, case_words[start + word]);
      end
      skip_first_candidate[0] = 1;
    end
    core_cycles(length - 3);
    rst_n = 1'b1;
    if (first_access == FIRST_COMMAND) begin
      send_command(8'h08, 4000, 1, 0);
    end else if (first_access == FIRST_READ) begin
      first_read_after_reset();
    end
  endtask

  // Reset the AXI domain, offering a read in the first cycle after it ends
  task automatic axi_reset(int length, bit first_read);
    u_axi.bus_reset(length);
    if (first_read) begin
      first_read_after_reset();
      if (u_axi.read_offer_cycle != u_axi.release_cycle) begin
        fail("the first read was not offered in the first cycle after the AXI reset");
      end
    end
  endtask

  task automatic wait_streaming();
    while (elements_queued() == 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_command(logic [7:0] mask);
    while (!(cmd_valid && ((cmd_data & mask) == mask))) begin
      @(posedge clk);
    end
  endtask

  task automatic recover();
    while (!rst_n || u_axi.in_reset()) begin
      @(posedge clk);
    end
    drop_traffic();
    abort_replay = 0;
    core_cycles(4);
  endtask

  // Reset each domain in mid-traffic
  task automatic resets_test();
    logic [31:0] data;
    logic [1:0] response;
    bit cut;

    power_up();
    u_axi.response_delay_max = 2;
    load_case("smoke");
    replay_named("smoke");

    $display("reset: core reset of 8 cycles in a candidate, element first");
    fork
      replay_named("smoke");
      begin
        wait_streaming();
        core_cycles(random_range(3, 12));
        core_reset(8, FIRST_ELEMENT);
      end
    join
    abort_replay = 0;
    for (int lane = 1; lane < 4; lane++) begin
      skip_first_candidate[lane] = 0;
    end
    replay_named("smoke");

    $display("reset: core reset of 12 cycles in a commit, command first");
    fork
      replay_named("smoke");
      begin
        wait_command(8'h04);
        core_cycles(random_range(20, 100));
        core_reset(12, FIRST_COMMAND);
      end
    join
    recover();
    replay_named("smoke");

    $display("reset: core reset of 8 cycles in a fork, AXI read first");
    fork
      replay_named("smoke");
      begin
        wait_command(8'h0C);
        core_cycles(128 + random_range(20, 100));
        core_reset(8, FIRST_READ);
      end
    join
    recover();
    replay_named("smoke");

    $display("reset: core reset of 9 cycles near the end of a neighbor update");
    fork
      replay_named("smoke");
      begin
        wait_command(8'h10);
        core_cycles(257);
        $display("command %s running when the reset starts", cmd_ready ? "not" : "still");
        core_reset(9, FIRST_ELEMENT);
      end
    join
    abort_replay = 0;
    replay_named("smoke");

    $display("reset: AXI reset of 4 cycles in a master-table write, read first");
    fork
      replay_named("smoke");
      begin
        while (!(s_axi_awvalid && s_axi_awaddr == 16'h1000 + 16'(4 * 200))) begin
          @(posedge clk);
        end
        core_cycles(random_range(1, 6));
        abort_replay = 1;
        axi_reset(4, 1);
      end
    join
    recover();
    replay_named("smoke");

    $display("reset: AXI reset of 6 cycles while candidates run, rates unaffected");
    fork
      replay_named("smoke");
      begin
        wait_streaming();
        axi_reset(6, 1);
      end
    join
    replay_named("smoke");

    $display("reset: both resets at their minimum length in a candidate and a master-table write");
    fork
      replay_named("smoke");
      begin
        wait_streaming();
        core_cycles(5);
        fork
          u_axi.write(16'h1000 + 16'(4 * 300), master_image[300], response, cut);
          begin
            @(posedge fabric_clk);
            u_axi.bus_reset(4);
            core_reset(8, FIRST_ELEMENT);
          end
        join
        first_read_after_reset();
      end
    join
    abort_replay = 0;
    for (int lane = 1; lane < 4; lane++) begin
      skip_first_candidate[lane] = 0;
    end
    replay_named("smoke");

    $display("reset: core reset in a fork overlapped by a longer AXI reset, command first");
    fork
      replay_named("smoke");
      begin
        wait_command(8'h0C);
        core_cycles(200);
        fork
          core_reset(14, FIRST_COMMAND);
          begin
            core_cycles(3);
            axi_reset(9, 1);
          end
        join
      end
    join
    recover();
    replay_named("smoke");

    // Drop a master-table write that waits for a command
    $display("reset: AXI reset while a master-table write waits for a fork");
    fork
      send_command(8'h08);
      begin
        core_cycles(10);
        fork
          u_axi.write(16'h1000 + 16'(4 * 450), master_image[450] ^ 32'h0000_0F0F, response, cut);
          begin
            core_cycles(8);
            axi_reset(4, 1);
          end
        join
      end
    join
    u_axi.read(16'h1000 + 16'(4 * 450), data, response, cut);
    if (cut || response != OKAY || (data != master_image[450] && data != (master_image[450] ^ 32'h0000_0F0F))) begin
      fail($sformatf("context 450 reads 0x%08x after a dropped write", data));
    end
    axi_write(16'h1000 + 16'(4 * 450), master_image[450]);

    // Reset in every core cycle of a master-table access
    reset_sweep(0);
    reset_sweep(1);
    reset_sweep(2);
    reset_sweep(3);
    replay_named("smoke");
  endtask

  // Reset in each core cycle of an AXI access
  // Kinds 0, 1 and 2 put a core reset, an AXI reset and both across a write, and kind 3 puts a core
  // reset across a read.
  task automatic reset_sweep(int kind);
    logic [31:0] data;
    logic [31:0] old_state;
    logic [31:0] new_state;
    logic [1:0] response;
    logic [1:0] first_response;
    bit cut;
    bit first_cut;
    int duration;
    int context_index;
    longint start_edge;

    @(posedge fabric_clk);
    start_edge = cycle;
    u_axi.write(16'h1000, master_image[0], response, cut);
    duration = int'(cycle - start_edge);
    for (int offset = 0; offset <= duration + 1; offset++) begin
      context_index = 400 + offset;
      old_state = master_image[context_index];
      new_state = old_state ^ 32'h00AA_5501;
      context_label = $sformatf("reset sweep kind %0d offset %0d", kind, offset);
      @(posedge fabric_clk);
      fork
        begin
          #0.2;
          if (kind == 3) begin
            u_axi.read(16'h1000 + 16'(4 * context_index), data, response, cut);
          end else begin
            u_axi.write(16'h1000 + 16'(4 * context_index), new_state, response, cut);
          end
        end
        begin
          core_cycles(offset);
          if (kind == 1) begin
            u_axi.bus_reset(4);
          end else if (kind == 2) begin
            u_axi.bus_reset(4);
            core_reset(8);
          end else begin
            core_reset(8);
          end
        end
      join
      first_response = response;
      first_cut = cut;

      // Check the response, if any
      if (!cut && response != OKAY && response != SLVERR) begin
        fail($sformatf("access cut by a reset returned response %0d", response));
      end
      if (kind == 3 && !cut && response == OKAY && data != old_state) begin
        fail($sformatf("read beside a core reset returned 0x%08x with OKAY", data));
      end
      if (kind == 3 && !cut && response == SLVERR && data != 0) begin
        fail($sformatf("read cut by a core reset returned 0x%08x with SLVERR", data));
      end

      // Read back as soon as both resets have ended
      while (!rst_n || u_axi.in_reset()) begin
        @(posedge clk);
      end
      u_axi.read(16'h1000 + 16'(4 * context_index), data, response, cut);
      if (cut || response != OKAY) begin
        fail($sformatf("read after the reset: response %0d", response));
      end else if (kind == 3 && data != old_state) begin
        fail($sformatf("context %0d changed by a read to 0x%08x", context_index, data));
      end else if (kind != 3 && data != old_state && data != new_state) begin
        fail($sformatf("context %0d reads 0x%08x after a cut write of 0x%08x over 0x%08x", context_index,
                       data, new_state, old_state));
      end
      if (kind != 3 && !first_cut && first_response == OKAY && data != new_state) begin
        fail($sformatf("context %0d lost a write that returned OKAY", context_index));
      end
      abort_replay = 0;
      axi_write(16'h1000 + 16'(4 * context_index), old_state);
      $display("reset sweep kind %0d offset %0d of %0d: master context %0d checked", kind, offset,
               duration + 1, context_index);
    end
    context_label = "";
    drop_traffic();
  endtask

  // Count the costing cycles of a lane's own candidate
  function automatic int model_costing(int lane);
    int cycles;
    int bin_total;
    int context_bins;
    logic [63:0] word;
    cycles = 0;
    for (int position = 0; position < own_words[lane].size(); position++) begin
      word = own_words[lane][position];
      if (word[63:60] == 4'd1) begin
        bin_total = (int'(word[23:16]) > 16) ? 16 : int'(word[23:16]);
        context_bins = (int'(word[45:42]) > bin_total) ? bin_total : int'(word[45:42]);
        cycles += context_bins + ((bin_total > context_bins) ? 1 : 0);
      end else if (word[63:60] == 4'd2 && word[15:0] != 0) begin
        cycles++;
      end
    end
    return cycles;
  endfunction

  task automatic check_counters(int commands, int commits, int forks);
    check_read(16'h0010, commands, "CMD_COUNT");
    check_read(16'h0014, commits, "COMMIT_COUNT");
    check_read(16'h0018, forks, "FORK_COUNT");
  endtask

  task automatic check_status(logic [5:0] expected, string what);
    logic [31:0] data;
    axi_read(16'h0004, data);
    if (data[5:0] != expected) begin
      fail($sformatf("STATUS %s reads 0x%02x, expected 0x%02x", what, data[5:0], expected));
    end
  endtask

  // Run candidates on every lane, then a command
  task automatic own_decision(logic [7:0] command);
    for (int lane = 0; lane < 4; lane++) begin
      build_pair_candidate(lane, 2 * (100 + lane), 2 * (110 + lane));
    end
    expect_own_rates();
    wait_rates(2000);
    send_command(command);
  endtask

  // Check the registers
  task automatic registers_test();
    logic [31:0] data;
    logic [31:0] merged;
    logic [1:0] response;
    logic [1:0] read_response;
    bit cut;
    bit read_cut;
    logic [15:0] unmapped [8];
    int winner;

    power_up();
    u_axi.response_delay_max = 3;
    unmapped = '{16'h000C, 16'h001C, 16'h0030, 16'h0800, 16'h0FFC, 16'h1800, 16'h2000, 16'hFFFC};

    // Check the read-only and status registers after reset
    $display("registers: ID, STATUS and counters after reset");
    axi_write(16'h0000, 32'h1234_5678);
    check_read(16'h0000, ID_VALUE, "ID after a write");
    check_status(6'h0F, "after reset");
    check_counters(0, 0, 0);
    check_read(16'h0008, 0, "CONTROL");

    // Check that unmapped addresses answer SLVERR and change nothing
    $display("registers: unmapped addresses");
    load_own_master();
    for (int index = 0; index < 8; index++) begin
      axi_write(unmapped[index], 32'h0BAD_0BAD, SLVERR);
      axi_read(unmapped[index], data, SLVERR);
      if (data != 0) begin
        fail($sformatf("unmapped read of 0x%04x returned 0x%08x", unmapped[index], data));
      end
    end
    check_read(16'h1000, master_image[0], "master context 0 after unmapped writes");
    check_read(16'h1000 + 16'h07FC, master_image[511], "master context 511 after unmapped writes");

    // Write single bytes of master states
    $display("registers: byte strobes");
    merged = (master_image[5] & 32'hFF00_FF00) | (32'h0ABB_CCDD & 32'h00FF_00FF);
    u_axi.write(16'h1000 + 16'd20, 32'h0ABB_CCDD, response, cut, 4'b0101);
    if (cut || response != OKAY) begin
      fail($sformatf("strobed write response %0d", response));
    end
    master_image[5] = merged;
    check_read(16'h1000 + 16'd20, master_image[5], "master context 5 after a strobed write");
    u_axi.write(16'h1000 + 16'd24, 32'h0FFF_FFFF, response, cut, 4'b0000);
    if (cut || response != OKAY) begin
      fail($sformatf("write without strobes response %0d", response));
    end
    check_read(16'h1000 + 16'd24, master_image[6], "master context 6 after a write without strobes");
    check_read(16'h1000 + 16'd28, master_image[7], "master context 7 beside strobed writes");

    // Offer a read and a write together
    $display("registers: read and write offered in the same cycle");
    master_image[9] = own_state(300);
    @(posedge fabric_clk);
    fork
      begin
        #0.2;
        u_axi.write(16'h1000 + 16'd36, master_image[9], response, cut);
      end
      begin
        #0.2;
        u_axi.read(16'h1000 + 16'd36, data, read_response, read_cut);
      end
    join
    if (u_axi.write_offer_cycle != u_axi.read_offer_cycle) begin
      fail("read and write were not offered in the same cycle");
    end
    if (cut || read_cut || data != master_image[9] || read_response != OKAY || response != OKAY) begin
      fail($sformatf("read beside a write returned 0x%08x, expected 0x%08x", data, master_image[9]));
    end
    if (u_axi.read_accept_cycle < u_axi.write_accept_cycle) begin
      fail("read taken before a write offered in the same cycle");
    end

    // Count commands of every kind
    $display("registers: command counters and STATUS");
    fork
      send_command(8'h08);
      begin
        core_cycles(30);
        check_status(6'h1F, "during a fork");
      end
    join
    fork_model();
    check_counters(1, 0, 1);
    winner = 1;
    own_decision(8'h0C | 8'(winner));
    master_image = adapted_states[winner];
    fork_model();
    check_counters(2, 1, 2);
    winner = 2;
    own_decision(8'h04 | 8'(winner));
    master_image = adapted_states[winner];
    check_counters(3, 2, 2);
    for (int lane = 0; lane < 4; lane++) begin
      check_read(16'h1000 + 16'(4 * (2 * (110 + lane))), master_image[2 * (110 + lane)],
                 "master after a commit without fork");
    end
    own_decision(8'h00);
    check_counters(4, 2, 2);
    own_decision(8'hE8);
    fork_model();
    check_counters(5, 2, 3);

    // Watch STATUS and LANE_PERF around a long candidate
    $display("registers: a long candidate on lane 2");
    own_words[2].delete();
    own_words[2].push_back(header_word(3, 40, 1'b0));
    for (int element = 0; element < 30; element++) begin
      own_words[2].push_back(regular_word(200 + element, 15, 7, 16, random_range(0, 65535), element == 29));
    end
    expect_rate(2, model_lane(2));
    stream_own(2);
    core_cycles(60);
    check_status(6'h0B, "while lane 2 runs");
    wait_rates(2000);
    axi_read(16'h0028, data);
    if (int'(data[31:16]) != model_costing(2) || data[15:0] != data[31:16]) begin
      fail($sformatf("LANE_PERF of lane 2 reads span %0d and costing %0d, expected %0d for both", data[15:0],
                     data[31:16], model_costing(2)));
    end
    send_command(8'h00);
    check_counters(6, 2, 3);

    // Clear the counters from CONTROL
    $display("registers: CONTROL clears the counters");
    axi_write(16'h0008, 32'h0000_0001);
    check_counters(0, 0, 0);
    check_read(16'h0008, 0, "CONTROL after a write");
    send_command(8'h08);
    check_counters(1, 0, 1);

    // Check the counters through each reset
    $display("registers: counters through each reset");
    axi_reset(4, 1);
    check_counters(1, 0, 1);
    core_reset(8);
    recover();
    check_counters(0, 0, 0);
    check_status(6'h0F, "after a core reset");
  endtask

  // Run the sustained workload
  task automatic workload_test();
    real ratio_sum;
    longint cycles_used;
    power_up();
    force_burst = 1;
    set_burst_mode(burst_override >= 0 ? burst_override : 1);
    element_statistics = 1;
    replay_named("workload");
    ratio_sum = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (workload_span[lane] > 0) begin
        ratio_sum += $itor(workload_costing[lane]) / $itor(workload_span[lane]);
      end
      $display("lane %0d: %0d costing cycles over a span of %0d, %0d input gaps of %0d cycles in all", lane,
               workload_costing[lane], workload_span[lane], driver_gaps(lane), driver_gap_cycles(lane));
    end
    cycles_used = workload_last_rate_edge - first_element_edge;
    $display("FIGURE bins_per_cycle %0.3f", ratio_sum);
    if (cycles_used > 0) begin
      $display("FIGURE raw_bins_per_cycle %0.3f", $itor(workload_bins) / $itor(cycles_used));
    end
    $display("FIGURE cycles %0d", cycles_used);
  endtask

  // Select the test
  initial begin
    build_cost_table();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("burst=%d", burst_override));
    void'($value$plusargs("gap=%d", longest_gap));
    seed_random(seed);
    if (input_delay_ns > 0.6 * period_ns) begin
      input_delay_ns = 0.4 * period_ns;
    end
    if (test_name == "phase") begin
      fabric_parity = 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      set_drive_delay(lane);
    end
    $display("test %s, seed %0d, core period %0.3f ns, fabric clock on %s core edges", test_name, seed,
             period_ns, (fabric_parity == 0) ? "even" : "odd");
    fork
      run_clocks();
    join_none

    case (test_name)
      "smoke", "kinds", "template", "hazard", "decisions", "large": begin
        power_up();
        load_case((case_name != "") ? case_name : test_name);
        replay_named(test_name);
        $display("%0d rates and %0d LANE_PERF words checked", rates_checked, perf_checked);
      end
      "axi_collide": begin
        collide_test();
      end
      "resets", "phase": begin
        resets_test();
      end
      "latency": begin
        latency_test();
        protocol_test();
      end
      "registers": begin
        registers_test();
      end
      "workload": begin
        load_case((case_name != "") ? case_name : "workload");
        workload_test();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule

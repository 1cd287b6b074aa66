// Reset driver for the four-state check
`timescale 1ps/1ps

module four_state_driver;

  localparam int CORE_HALF_PS = 471;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_phase;
  logic        s_axi_aresetn = 1'b0;
  logic        se_valid [4];
  logic [63:0] se_data [4];
  logic        se_ready [4];
  logic        rate_valid [4];
  logic [23:0] rate_value [4];
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [7:0]  cmd_data = 8'h00;
  logic [15:0] s_axi_awaddr = 16'h0000;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = 16'h0000;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  int          first_phase;
  int          unknown_cycles;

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

  always #(CORE_HALF_PS) clk = ~clk;

  // Control outputs of the top and of each lane
  function automatic logic [25:0] control_bits();
    return {cmd_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
            se_ready[0], se_ready[1], se_ready[2], se_ready[3],
            rate_valid[0], rate_valid[1], rate_valid[2], rate_valid[3],
            dut.u_lane0.lane_idle, dut.u_lane1.lane_idle, dut.u_lane2.lane_idle, dut.u_lane3.lane_idle,
            dut.u_lane0.nbr_req_valid, dut.u_lane1.nbr_req_valid, dut.u_lane2.nbr_req_valid, dut.u_lane3.nbr_req_valid,
            dut.u_lane0.bin_costed, dut.u_lane1.bin_costed, dut.u_lane2.bin_costed, dut.u_lane3.bin_costed};
  endfunction

  // Names of those outputs, in the same order
  string names [26] = '{"cmd_ready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                        "se0_ready", "se1_ready", "se2_ready", "se3_ready",
                        "rate0_valid", "rate1_valid", "rate2_valid", "rate3_valid",
                        "u_lane0.lane_idle", "u_lane1.lane_idle", "u_lane2.lane_idle", "u_lane3.lane_idle",
                        "u_lane0.nbr_req_valid", "u_lane1.nbr_req_valid", "u_lane2.nbr_req_valid", "u_lane3.nbr_req_valid",
                        "u_lane0.bin_costed", "u_lane1.bin_costed", "u_lane2.bin_costed", "u_lane3.bin_costed"};
  logic [25:0] control;

  initial begin
    // Hold every input at a known value from time 0
    if (!$value$plusargs("phase=%d", first_phase)) first_phase = 0;
    axi_phase = first_phase[0];
    for (int lane = 0; lane < 4; lane++) begin
      se_valid[lane] = 1'b0;
      se_data[lane] = 64'h0;
    end
    $display("four_state: axi_phase starts at %0d, resets low from time 0", first_phase);

    // Release rst_n after its minimum length
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("four_state: rst_n released after %0d core cycles", CORE_RESET_CYCLES);
  end

  // Toggle axi_phase in every core cycle
  always @(posedge clk) begin
    axi_phase <= #1 ~axi_phase;
  end

  // Release s_axi_aresetn after its minimum length, on an edge of the fabric's AXI clock
  int axi_edges = 0;

  initial begin
    while (axi_edges < AXI_RESET_CYCLES) begin
      @(posedge clk);
      if (axi_phase === 1'b1) begin
        axi_edges++;
      end
    end
    #1 s_axi_aresetn = 1'b1;
    $display("four_state: s_axi_aresetn released after %0d AXI clock cycles at %0t ps", AXI_RESET_CYCLES, $time);
  end

  // Check the control outputs in every core cycle once both resets have ended
  initial begin
    unknown_cycles = 0;
    wait (rst_n === 1'b1 && s_axi_aresetn === 1'b1);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      control = control_bits();
      if ($isunknown(control)) begin
        unknown_cycles++;
        for (int index = 0; index < 26; index++) begin
          if (control[25 - index] !== 1'b0 && control[25 - index] !== 1'b1) begin
            $display("UNKNOWN cycle %0d %s = %b", cycle, names[index], control[25 - index]);
          end
        end
      end
    end
    $display("RESULT phase %0d checked %0d cycles, %0d with an unknown control output", first_phase, CHECK_CYCLES,
             unknown_cycles);
    $finish;
  end

endmodule

// daisy-rdo top level
module daisy_rdo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_phase,
  input  logic        s_axi_aresetn,

  input  logic        se0_valid,
  output logic        se0_ready,
  input  logic [63:0] se0_data,
  output logic        rate0_valid,
  output logic [23:0] rate0_value,

  input  logic        se1_valid,
  output logic        se1_ready,
  input  logic [63:0] se1_data,
  output logic        rate1_valid,
  output logic [23:0] rate1_value,

  input  logic        se2_valid,
  output logic        se2_ready,
  input  logic [63:0] se2_data,
  output logic        rate2_valid,
  output logic [23:0] rate2_value,

  input  logic        se3_valid,
  output logic        se3_ready,
  input  logic [63:0] se3_data,
  output logic        rate3_valid,
  output logic [23:0] rate3_value,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [7:0]  cmd_data,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             axi_clk;
  logic             core_rst_n;
  logic             axi_rst_n;

  logic [3:0]       lane_idle;
  logic [3:0]       bin_costed;
  logic [3:0]       commit_valid;
  logic [6:0]       commit_addr;
  logic [3:0][127:0] commit_data;
  logic             fork_valid;
  logic [6:0]       fork_addr;
  logic [127:0]     fork_data;
  logic             cmd_done;
  logic [3:0]       nbr_req_valid;
  logic [3:0]       nbr_req_ready;
  logic [3:0][16:0] nbr_req_data;
  logic [3:0]       nbr_rsp_valid;
  logic [77:0]      nbr_rsp_data;
  logic [3:0][63:0] cu_record;
  logic [3:0]       rate_valid;

  logic             cmd_take;
  logic             cmd_busy;
  logic             cmd_active;
  logic             cmd_start;
  logic [1:0]       winner;
  logic [3:0]       lane_idle_view;
  logic             commit_start;
  logic             commit_done;
  logic             fork_start;
  logic             fork_done;
  logic             update_start;
  logic             update_done;
  logic             finish;
  logic             finish_commit;
  logic             finish_fork;

  logic             master_write_valid;
  logic [6:0]       master_write_addr;
  logic [127:0]     master_write_data;
  logic             master_read_valid;
  logic [6:0]       master_read_addr;
  logic [127:0]     master_read_data;
  logic             master_request;
  logic             master_active;
  logic             master_done;
  logic [31:0]      master_rdata;

  logic [3:0]       grant_pending;
  logic             lookup_valid;
  logic             lookup_tree;
  logic [4:0]       lookup_row;
  logic [10:0]      lookup_col;
  logic [3:0]       lookup_grant;

  logic             axi_request;
  logic             axi_request_write;
  logic [15:0]      axi_request_addr;
  logic [31:0]      axi_request_wdata;
  logic [3:0]       axi_request_wstrb;
  logic             axi_ack;
  logic             axi_busy;
  logic [31:0]      axi_rdata;
  logic             axi_error;
  logic             counter_clear;
  logic [3:0][31:0] lane_perf;

  // Clocks and resets
  rdo_clock_divider u_clock_divider (
    .clk       (clk),
    .axi_phase (axi_phase),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk)
  );

  rdo_reset_regs u_reset_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n)
  );

  // Lanes take the boundary register of the core reset and register it once more.
  // The west-edge ready and rate valid are masked with the boundary register, so they fall in the second cycle of a reset.
  logic [3:0] lane_se_ready;
  logic [3:0] lane_rate_valid;

  assign se0_ready   = lane_se_ready[0] & core_rst_n;
  assign se1_ready   = lane_se_ready[1] & core_rst_n;
  assign se2_ready   = lane_se_ready[2] & core_rst_n;
  assign se3_ready   = lane_se_ready[3] & core_rst_n;
  assign rate0_valid = lane_rate_valid[0] & core_rst_n;
  assign rate1_valid = lane_rate_valid[1] & core_rst_n;
  assign rate2_valid = lane_rate_valid[2] & core_rst_n;
  assign rate3_valid = lane_rate_valid[3] & core_rst_n;

  // Lane 0
  rdo_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .se_valid      (se0_valid),
    .se_ready      (lane_se_ready[0]),
    .se_data       (se0_data),
    .rate_valid    (lane_rate_valid[0]),
    .rate_value    (rate0_value),
    .bin_costed    (bin_costed[0]),
    .fork_valid    (fork_valid),
    .fork_addr     (fork_addr),
    .fork_data     (fork_data),
    .commit_valid  (commit_valid[0]),
    .commit_addr   (commit_addr),
    .commit_data   (commit_data[0]),
    .cmd_done      (cmd_done),
    .lane_idle     (lane_idle[0]),
    .nbr_req_valid (nbr_req_valid[0]),
    .nbr_req_ready (nbr_req_ready[0]),
    .nbr_req_data  (nbr_req_data[0]),
    .nbr_rsp_valid (nbr_rsp_valid[0]),
    .nbr_rsp_data  (nbr_rsp_data),
    .cu_record     (cu_record[0])
  );

  // Lane 1
  rdo_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .se_valid      (se1_valid),
    .se_ready      (lane_se_ready[1]),
    .se_data       (se1_data),
    .rate_valid    (lane_rate_valid[1]),
    .rate_value    (rate1_value),
    .bin_costed    (bin_costed[1]),
    .fork_valid    (fork_valid),
    .fork_addr     (fork_addr),
    .fork_data     (fork_data),
    .commit_valid  (commit_valid[1]),
    .commit_addr   (commit_addr),
    .commit_data   (commit_data[1]),
    .cmd_done      (cmd_done),
    .lane_idle     (lane_idle[1]),
    .nbr_req_valid (nbr_req_valid[1]),
    .nbr_req_ready (nbr_req_ready[1]),
    .nbr_req_data  (nbr_req_data[1]),
    .nbr_rsp_valid (nbr_rsp_valid[1]),
    .nbr_rsp_data  (nbr_rsp_data),
    .cu_record     (cu_record[1])
  );

  // Lane 2
  rdo_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .se_valid      (se2_valid),
    .se_ready      (lane_se_ready[2]),
    .se_data       (se2_data),
    .rate_valid    (lane_rate_valid[2]),
    .rate_value    (rate2_value),
    .bin_costed    (bin_costed[2]),
    .fork_valid    (fork_valid),
    .fork_addr     (fork_addr),
    .fork_data     (fork_data),
    .commit_valid  (commit_valid[2]),
    .commit_addr   (commit_addr),
    .commit_data   (commit_data[2]),
    .cmd_done      (cmd_done),
    .lane_idle     (lane_idle[2]),
    .nbr_req_valid (nbr_req_valid[2]),
    .nbr_req_ready (nbr_req_ready[2]),
    .nbr_req_data  (nbr_req_data[2]),
    .nbr_rsp_valid (nbr_rsp_valid[2]),
    .nbr_rsp_data  (nbr_rsp_data),
    .cu_record     (cu_record[2])
  );

  // Lane 3
  rdo_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .se_valid      (se3_valid),
    .se_ready      (lane_se_ready[3]),
    .se_data       (se3_data),
    .rate_valid    (lane_rate_valid[3]),
    .rate_value    (rate3_value),
    .bin_costed    (bin_costed[3]),
    .fork_valid    (fork_valid),
    .fork_addr     (fork_addr),
    .fork_data     (fork_data),
    .commit_valid  (commit_valid[3]),
    .commit_addr   (commit_addr),
    .commit_data   (commit_data[3]),
    .cmd_done      (cmd_done),
    .lane_idle     (lane_idle[3]),
    .nbr_req_valid (nbr_req_valid[3]),
    .nbr_req_ready (nbr_req_ready[3]),
    .nbr_req_data  (nbr_req_data[3]),
    .nbr_rsp_valid (nbr_rsp_valid[3]),
    .nbr_rsp_data  (nbr_rsp_data),
    .cu_record     (cu_record[3])
  );

  assign rate_valid = lane_rate_valid;

  // Decisions
  rdo_cmd_unit u_cmd_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_port_n     (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .lane_idle      (lane_idle),
    .lane_grant     (grant_pending),
    .lane_idle_view (lane_idle_view),
    .axi_active     (master_active),
    .cmd_take       (cmd_take),
    .cmd_busy       (cmd_busy),
    .cmd_active     (cmd_active),
    .cmd_start      (cmd_start),
    .winner         (winner),
    .commit_start   (commit_start),
    .commit_done    (commit_done),
    .fork_start     (fork_start),
    .fork_done      (fork_done),
    .update_start   (update_start),
    .update_done    (update_done),
    .cmd_done       (cmd_done),
    .finish         (finish),
    .finish_commit  (finish_commit),
    .finish_fork    (finish_fork)
  );

  rdo_commit_path u_commit_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (commit_start),
    .winner       (winner),
    .commit_valid (commit_valid),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .write_valid  (master_write_valid),
    .write_addr   (master_write_addr),
    .write_data   (master_write_data),
    .done         (commit_done)
  );

  rdo_fork_path u_fork_path (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (fork_start),
    .read_valid (master_read_valid),
    .read_addr  (master_read_addr),
    .read_data  (master_read_data),
    .fork_valid (fork_valid),
    .fork_addr  (fork_addr),
    .fork_data  (fork_data),
    .done       (fork_done)
  );

  rdo_master_table u_master_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .commit_valid (master_write_valid),
    .commit_addr  (master_write_addr),
    .commit_data  (master_write_data),
    .fork_valid   (master_read_valid),
    .fork_addr    (master_read_addr),
    .fork_data    (master_read_data),
    .cmd_active   (cmd_active),
    .cmd_start    (cmd_start),
    .axi_request  (master_request),
    .axi_write    (axi_request_write),
    .axi_context  (axi_request_addr[10:2]),
    .axi_wdata    (axi_request_wdata),
    .axi_wstrb    (axi_request_wstrb),
    .axi_active   (master_active),
    .axi_done     (master_done),
    .axi_rdata    (master_rdata)
  );

  // Neighbor lookups and updates
  rdo_nbr_arbiter u_nbr_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_busy      (cmd_busy),
    .cmd_take      (cmd_take),
    .nbr_req_valid (nbr_req_valid),
    .nbr_req_data  (nbr_req_data),
    .nbr_req_ready (nbr_req_ready),
    .grant_pending (grant_pending),
    .lookup_valid  (lookup_valid),
    .lookup_tree   (lookup_tree),
    .lookup_row    (lookup_row),
    .lookup_col    (lookup_col),
    .lookup_grant  (lookup_grant)
  );

  rdo_nbr_store u_nbr_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_busy      (cmd_busy),
    .lookup_valid  (lookup_valid),
    .lookup_tree   (lookup_tree),
    .lookup_row    (lookup_row),
    .lookup_col    (lookup_col),
    .lookup_grant  (lookup_grant),
    .nbr_rsp_valid (nbr_rsp_valid),
    .nbr_rsp_data  (nbr_rsp_data),
    .update_start  (update_start),
    .winner        (winner),
    .cu_record     (cu_record),
    .update_done   (update_done)
  );

  // Registers and AXI4-Lite
  rdo_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .core_rst_n    (core_rst_n),
    .rst_n         (rst_n),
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
    .request       (axi_request),
    .request_write (axi_request_write),
    .request_addr  (axi_request_addr),
    .request_wdata (axi_request_wdata),
    .request_wstrb (axi_request_wstrb),
    .core_ack      (axi_ack),
    .core_busy     (axi_busy),
    .core_rdata    (axi_rdata),
    .core_error    (axi_error)
  );

  rdo_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_request    (axi_request),
    .axi_write      (axi_request_write),
    .axi_addr       (axi_request_addr),
    .axi_wdata      (axi_request_wdata),
    .axi_wstrb      (axi_request_wstrb),
    .axi_ack        (axi_ack),
    .axi_busy       (axi_busy),
    .axi_rdata      (axi_rdata),
    .axi_error      (axi_error),
    .master_request (master_request),
    .master_active  (master_active),
    .master_done    (master_done),
    .master_rdata   (master_rdata),
    .lane_idle      (lane_idle_view),
    .cmd_busy       (cmd_busy),
    .finish         (finish),
    .finish_commit  (finish_commit),
    .finish_fork    (finish_fork),
    .lane_perf      (lane_perf),
    .counter_clear  (counter_clear)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_perf
    rdo_lane_perf u_perf (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .clear      (counter_clear),
      .bin_costed (bin_costed[lane]),
      .rate_valid (rate_valid[lane]),
      .perf       (lane_perf[lane])
    );
  end

endmodule

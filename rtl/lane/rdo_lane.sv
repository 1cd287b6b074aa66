// Rate estimation lane
module rdo_lane #(
  parameter int SE_QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         se_valid,
  output logic         se_ready,
  input  logic [63:0]  se_data,

  output logic         rate_valid,
  output logic [23:0]  rate_value,
  output logic         bin_costed,

  input  logic         fork_valid,
  input  logic [6:0]   fork_addr,
  input  logic [127:0] fork_data,

  input  logic         cmd_done,

  input  logic         commit_valid,
  input  logic [6:0]   commit_addr,
  output logic [127:0] commit_data,

  output logic         lane_idle,

  output logic         nbr_req_valid,
  input  logic         nbr_req_ready,
  output logic [16:0]  nbr_req_data,
  input  logic         nbr_rsp_valid,
  input  logic [77:0]  nbr_rsp_data,

  output logic [63:0]  cu_record
);

  logic         reset_n;

  logic         se_take_in;
  logic [63:0]  se_data_in;
  logic         fork_valid_in;
  logic [6:0]   fork_addr_in;
  logic [127:0] fork_data_in;
  logic         cmd_done_in;
  logic         commit_valid_in;
  logic [6:0]   commit_addr_in;
  logic         nbr_req_ready_in;
  logic         nbr_rsp_valid_in;
  logic [77:0]  nbr_rsp_data_in;

  logic         front_se_ready;
  logic         front_lane_idle;
  logic         front_nbr_req_valid;
  logic [16:0]  front_nbr_req_data;
  logic [63:0]  front_cu_record;

  logic         cand_start;
  logic         bin_valid;
  logic         bin_bypass;
  logic [8:0]   bin_ctx;
  logic         bin_value;
  logic [15:0]  bin_count;
  logic         bin_last;
  logic         forked;
  logic         rate_done;

  logic         core_rate_valid;
  logic [23:0]  core_rate_value;
  logic         core_bin_costed;
  logic [127:0] core_commit_data;

  // Chains are stitched by scan insertion
  assign scan_out = 2'b00;

  // Register the core reset once for the whole lane
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers, with an element marked only where the port took it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      se_take_in <= 1'b0;
      fork_valid_in <= 1'b0;
      cmd_done_in <= 1'b0;
      commit_valid_in <= 1'b0;
      nbr_req_ready_in <= 1'b0;
      nbr_rsp_valid_in <= 1'b0;
    end else begin
      se_take_in <= se_valid && se_ready;
      fork_valid_in <= fork_valid;
      cmd_done_in <= cmd_done;
      commit_valid_in <= commit_valid;
      nbr_req_ready_in <= nbr_req_ready;
      nbr_rsp_valid_in <= nbr_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    se_data_in <= se_data;
    fork_addr_in <= fork_addr;
    fork_data_in <= fork_data;
    commit_addr_in <= commit_addr;
    nbr_rsp_data_in <= nbr_rsp_data;
  end

  rdo_lane_front #(
    .SE_QUEUE_DEPTH (SE_QUEUE_DEPTH)
  ) u_front (
    .clk           (clk),
    .rst_n         (reset_n),
    .se_valid      (se_take_in),
    .se_ready      (front_se_ready),
    .se_data       (se_data_in),
    .cmd_done      (cmd_done_in),
    .lane_idle     (front_lane_idle),
    .nbr_req_valid (front_nbr_req_valid),
    .nbr_req_ready (nbr_req_ready_in),
    .nbr_req_data  (front_nbr_req_data),
    .nbr_rsp_valid (nbr_rsp_valid_in),
    .nbr_rsp_data  (nbr_rsp_data_in),
    .cu_record     (front_cu_record),
    .cand_start    (cand_start),
    .bin_valid     (bin_valid),
    .bin_bypass    (bin_bypass),
    .bin_ctx       (bin_ctx),
    .bin_value     (bin_value),
    .bin_count     (bin_count),
    .bin_last      (bin_last),
    .forked        (forked),
    .rate_done     (rate_done)
  );

  rdo_lane_core u_core (
    .clk          (clk),
    .rst_n        (reset_n),
    .cand_start   (cand_start),
    .bin_valid    (bin_valid),
    .bin_bypass   (bin_bypass),
    .bin_ctx      (bin_ctx),
    .bin_value    (bin_value),
    .bin_count    (bin_count),
    .bin_last     (bin_last),
    .forked       (forked),
    .rate_done    (rate_done),
    .rate_valid   (core_rate_valid),
    .rate_value   (core_rate_value),
    .bin_costed   (core_bin_costed),
    .fork_valid   (fork_valid_in),
    .fork_addr    (fork_addr_in),
    .fork_data    (fork_data_in),
    .commit_valid (commit_valid_in),
    .commit_addr  (commit_addr_in),
    .commit_data  (core_commit_data)
  );

  // Element ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      se_ready <= 1'b0;
    end else begin
      se_ready <= front_se_ready;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_valid <= 1'b0;
      bin_costed <= 1'b0;
      lane_idle <= 1'b1;
      nbr_req_valid <= 1'b0;
    end else begin
      rate_valid <= core_rate_valid;
      bin_costed <= core_bin_costed;
      lane_idle <= front_lane_idle;
      nbr_req_valid <= front_nbr_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_value <= core_rate_value;
    commit_data <= core_commit_data;
    nbr_req_data <= front_nbr_req_data;
    cu_record <= front_cu_record;
  end

endmodule

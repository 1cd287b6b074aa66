// Lane core
module rdo_lane_core (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cand_start,
  input  logic         bin_valid,
  input  logic         bin_bypass,
  input  logic [8:0]   bin_ctx,
  input  logic         bin_value,
  input  logic [15:0]  bin_count,
  input  logic         bin_last,
  output logic         forked,
  output logic         rate_done,

  output logic         rate_valid,
  output logic [23:0]  rate_value,
  output logic         bin_costed,

  input  logic         fork_valid,
  input  logic [6:0]   fork_addr,
  input  logic [127:0] fork_data,

  input  logic         commit_valid,
  input  logic [6:0]   commit_addr,
  output logic [127:0] commit_data
);

  logic        bin_read;
  logic        read_lower;
  logic        read_upper;
  logic [6:0]  read_word;
  logic [63:0] merged_lower;
  logic [63:0] merged_upper;

  logic        write_en;
  logic [8:0]  write_context;
  logic [31:0] write_state;

  logic        cost_valid;
  logic        cost_coded;
  logic        cost_bin;
  logic [9:0]  cost_fast;
  logic [13:0] cost_slow;
  logic [15:0] cost_count;
  logic        cost_last;
  logic        costed;
  logic [23:0] cost;
  logic        cost_end;

  // Share the read port between bins and commit requests. A commit request takes the
  // port, since the top commits only while every lane is idle.
  assign bin_read = bin_valid && !bin_bypass;
  assign read_word = commit_valid ? commit_addr : bin_ctx[7:1];
  assign read_lower = commit_valid || (bin_read && !bin_ctx[8]);
  assign read_upper = commit_valid || (bin_read && bin_ctx[8]);

  rdo_snapshot u_snapshot (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (cand_start),
    .read_lower    (read_lower),
    .read_upper    (read_upper),
    .read_word     (read_word),
    .merged_lower  (merged_lower),
    .merged_upper  (merged_upper),
    .fork_en       (fork_valid),
    .fork_word     (fork_addr),
    .fork_data     (fork_data),
    .write_en      (write_en),
    .write_context (write_context),
    .write_state   (write_state)
  );

  // Commit data leaves one cycle after the read
  assign commit_data = {merged_upper, merged_lower};

  rdo_update_loop u_update_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .bin_valid      (bin_valid),
    .bin_bypass     (bin_bypass),
    .bin_ctx        (bin_ctx),
    .bin_value      (bin_value),
    .bin_count      (bin_count),
    .bin_last       (bin_last),
    .merged_lower   (merged_lower),
    .merged_upper   (merged_upper),
    .write_en       (write_en),
    .write_context  (write_context),
    .write_state    (write_state),
    .cost_valid     (cost_valid),
    .cost_coded     (cost_coded),
    .cost_bin       (cost_bin),
    .cost_fast      (cost_fast),
    .cost_slow      (cost_slow),
    .cost_count     (cost_count),
    .cost_last      (cost_last)
  );

  rdo_bin_cost u_bin_cost (
    .clk        (clk),
    .rst_n      (rst_n),
    .cost_valid (cost_valid),
    .cost_coded (cost_coded),
    .cost_bin   (cost_bin),
    .cost_fast  (cost_fast),
    .cost_slow  (cost_slow),
    .cost_count (cost_count),
    .cost_last  (cost_last),
    .costed     (costed),
    .cost       (cost),
    .cost_end   (cost_end)
  );

  rdo_rate_acc u_rate_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (cand_start),
    .costed     (costed),
    .cost       (cost),
    .cost_end   (cost_end),
    .bin_costed (bin_costed),
    .rate_valid (rate_valid),
    .rate_value (rate_value)
  );

  assign rate_done = rate_valid;

  // Note the first fork word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forked <= 1'b0;
    end else if (fork_valid) begin
      forked <= 1'b1;
    end
  end

endmodule

// Neighbor lookup arbiter
module rdo_nbr_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cmd_busy,
  input  logic            cmd_take,

  input  logic [3:0]      nbr_req_valid,
  input  logic [3:0][16:0] nbr_req_data,
  output logic [3:0]      nbr_req_ready,

  output logic [3:0]      grant_pending,
  output logic            lookup_valid,
  output logic            lookup_tree,
  output logic [4:0]      lookup_row,
  output logic [10:0]     lookup_col,
  output logic [3:0]      lookup_grant
);

  logic [3:0]       request_valid;
  logic [3:0][16:0] request_data;
  logic [3:0]       granted;
  logic [3:0]       grant_now;
  logic [3:0]       eligible;
  logic [3:0]       select;
  logic [1:0]       last_lane;
  logic [1:0]       pending_lane;
  logic [1:0]       first_lane;
  logic [1:0]       lane;
  logic [16:0]      select_data;

  // Register the lane requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= nbr_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= nbr_req_data;
  end

  // Keep a grant that meets a command taken in the same cycle, so that nbr_req_ready stays a register output.
  // The command unit counts that lane as running and waits for its candidate.
  assign grant_now     = grant_pending;
  assign nbr_req_ready = grant_now;
  assign lookup_grant  = grant_now;

  // Search from the lane after the last one granted
  always_comb begin
    pending_lane = 2'd0;
    for (int index = 0; index < 4; index++) begin
      if (grant_pending[index]) begin
        pending_lane = index[1:0];
      end
    end
  end

  assign first_lane = (|grant_pending) ? pending_lane + 2'd1 : last_lane + 2'd1;
  assign eligible   = request_valid & ~granted & ~grant_pending;

  always_comb begin
    select = '0;
    lane   = first_lane;
    for (int offset = 0; offset < 4; offset++) begin
      lane = first_lane + offset[1:0];
      if (eligible[lane] && !(|select)) begin
        select[lane] = 1'b1;
      end
    end
  end

  // Read the selected lane's entry whether or not a command holds the grant back
  always_comb begin
    select_data = '0;
    for (int index = 0; index < 4; index++) begin
      if (select[index]) begin
        select_data = request_data[index];
      end
    end
  end

  assign lookup_valid = |select;
  assign lookup_tree  = select_data[16];
  assign lookup_row   = select_data[15:11];
  assign lookup_col   = select_data[10:0];

  // Grant the selected lane in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pending <= '0;
    end else if (cmd_busy || cmd_take) begin
      grant_pending <= '0;
    end else begin
      grant_pending <= select;
    end
  end

  // Hold off a lane until its request has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= (granted & request_valid) | grant_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (|grant_now) begin
      last_lane <= pending_lane;
    end
  end

endmodule

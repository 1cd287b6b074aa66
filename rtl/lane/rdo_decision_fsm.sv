// Decision state machine and neighbor lookup
module rdo_decision_fsm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_done,
  input  logic        forked,
  input  logic        rate_done,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        pop,
  input  logic        pipe_free,
  output logic        element_load,

  output logic        nbr_req_valid,
  input  logic        nbr_req_ready,
  output logic [16:0] nbr_req_data,
  input  logic        nbr_rsp_valid,
  input  logic [77:0] nbr_rsp_data,

  output logic [38:0] above_entry,
  output logic [38:0] left_entry,
  output logic        neighbors_valid,
  output logic [63:0] cu_record,
  output logic        cand_start,
  output logic        lane_idle
);

  typedef enum logic [2:0] {
    WAIT_FORK,
    READY,
    REQUEST,
    RUN,
    WAIT_CMD
  } state_t;

  state_t state;
  state_t state_next;

  logic head_is_header;
  logic head_last;
  logic released;
  logic request;
  logic granted;
  logic element_pop;
  logic discard;
  logic last_taken;
  logic have_neighbors;

  assign head_is_header = (head_data[63:60] == 4'd0);
  assign head_last = head_data[59];
  assign granted = (state == REQUEST) && nbr_req_ready;

  // Take the header in the cycle of the release, which saves a cycle of the
  // stall between decisions
  assign released = (state == READY) || (state == WAIT_CMD && cmd_done) || (state == WAIT_FORK && cmd_done && forked);
  assign request = released && head_valid && head_is_header;

  // Pop elements up to the one marked last
  assign element_pop = (state == RUN) && !last_taken && head_valid && pipe_free;

  // Drop an element outside a candidate
  assign discard = released && head_valid && !head_is_header;

  // Pop the header only when its lookup is granted, so that cu_record keeps the
  // previous candidate while the lane is idle
  assign pop = element_pop || granted || discard;

  // Send a header marked last down the pipeline as one empty costing cycle
  assign element_load = element_pop || (granted && head_last);

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      WAIT_FORK: begin
        if (request) begin
          state_next = REQUEST;
        end else if (released) begin
          state_next = READY;
        end
      end
      READY: begin
        if (request) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (nbr_req_ready) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (rate_done) begin
          state_next = WAIT_CMD;
        end
      end
      default: begin
        if (request) begin
          state_next = REQUEST;
        end else if (released) begin
          state_next = READY;
        end
      end
    endcase
  end

  // Update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_FORK;
      nbr_req_valid <= 1'b0;
      cand_start <= 1'b0;
      lane_idle <= 1'b1;
      last_taken <= 1'b0;
      have_neighbors <= 1'b0;
    end else begin
      state <= state_next;
      cand_start <= granted;
      lane_idle <= (state_next != RUN);
      if (request) begin
        nbr_req_valid <= 1'b1;
      end else if (granted) begin
        nbr_req_valid <= 1'b0;
      end
      if (granted || element_pop) begin
        last_taken <= head_last;
      end
      if (granted) begin
        have_neighbors <= 1'b0;
      end else if (state == RUN && nbr_rsp_valid) begin
        have_neighbors <= 1'b1;
      end
    end
  end

  // Capture the request fields {tree, row, col}
  always_ff @(posedge clk) begin
    if (released) begin
      nbr_req_data <= head_data[55:39];
    end
  end

  // Record the header of the started candidate
  always_ff @(posedge clk) begin
    if (granted) begin
      cu_record <= head_data;
    end
  end

  // Keep the response {left, above}
  always_ff @(posedge clk) begin
    if (state == RUN && nbr_rsp_valid) begin
      above_entry <= nbr_rsp_data[38:0];
      left_entry <= nbr_rsp_data[77:39];
    end
  end

  assign neighbors_valid = have_neighbors || (state == RUN && nbr_rsp_valid);

endmodule

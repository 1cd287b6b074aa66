// Command unit
module rdo_cmd_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_port_n,

  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  logic [7:0] cmd_data,

  input  logic [3:0] lane_idle,
  input  logic [3:0] lane_grant,
  output logic [3:0] lane_idle_view,
  input  logic       axi_active,

  output logic       cmd_take,
  output logic       cmd_busy,
  output logic       cmd_active,
  output logic       cmd_start,
  output logic [1:0] winner,

  output logic       commit_start,
  input  logic       commit_done,
  output logic       fork_start,
  input  logic       fork_done,
  output logic       update_start,
  input  logic       update_done,

  output logic       cmd_done,
  output logic       finish,
  output logic       finish_commit,
  output logic       finish_fork
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    COMMIT,
    FORK,
    UPDATE
  } cmd_state_t;

  cmd_state_t state;
  cmd_state_t state_next;
  logic [4:0] command;
  logic [3:0] lane_idle_seen;
  logic [3:0] grant_shadow;
  logic [3:0] lane_running;
  logic       all_idle;
  logic       advance;
  logic       commit_next;
  logic       fork_next;
  logic       update_next;

  // Take a command
  assign cmd_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      command <= cmd_data[4:0];
    end
  end

  assign winner = command[1:0];

  // Register lane_idle on arrival
  // No top logic may sit before this register, since the lane_idle paths leave the top no room for it at SS
  // and no room for hold delay at FF.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle_seen <= '1;
    end else begin
      lane_idle_seen <= lane_idle;
    end
  end

  // Count a lane as running from the cycle of its grant until lane_idle_seen is low.
  // lane_idle_seen falls four cycles after the grant, so the shadow bridges them instead of a fixed window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_shadow <= '0;
    end else begin
      grant_shadow <= (grant_shadow & lane_idle_seen) | lane_grant;
    end
  end

  assign lane_running   = ~lane_idle_seen | lane_grant | grant_shadow;
  assign lane_idle_view = ~lane_running;
  assign all_idle       = ~|lane_running;

  // Check that a grant finds its lane counted as idle
  // The check waits for the first reset, since the gate-level runs start every register at random values. The flag
  // has no load once synthesis has removed the assertion.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ((lane_grant & (grant_shadow | ~lane_idle_seen)) == '0)
        else $error("lane granted while the command unit counts it as running");
    end
  end

  // Advance when the current step has ended
  always_comb begin
    case (state)
      WAIT:    advance = all_idle & ~axi_active;
      COMMIT:  advance = commit_done;
      FORK:    advance = fork_done;
      UPDATE:  advance = update_done;
      default: advance = 1'b0;
    endcase
  end

  // Pick the next enabled step
  assign commit_next = (state == WAIT) & command[2];
  assign fork_next   = ((state == WAIT) | (state == COMMIT)) & command[3] & ~commit_next;
  assign update_next = (state != UPDATE) & command[4] & ~commit_next & ~fork_next;

  assign cmd_start    = (state == WAIT) & advance;
  assign commit_start = advance & commit_next;
  assign fork_start   = advance & fork_next;
  assign update_start = advance & update_next;
  assign finish       = advance & ~commit_next & ~fork_next & ~update_next;

  always_comb begin
    state_next = state;
    if (cmd_take) begin
      state_next = WAIT;
    end else if (advance) begin
      if (commit_next) begin
        state_next = COMMIT;
      end else if (fork_next) begin
        state_next = FORK;
      end else if (update_next) begin
        state_next = UPDATE;
      end else begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Drop cmd_ready on the first edge of a core reset, a cycle before the boundary register does
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_port_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (state_next == IDLE);
    end
  end

  // Release the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= finish;
    end
  end

  assign cmd_busy      = (state != IDLE);
  assign cmd_active    = (state != IDLE) & (state != WAIT);
  assign finish_commit = finish & command[2];
  assign finish_fork   = finish & command[3];

endmodule

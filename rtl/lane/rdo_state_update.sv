// Context state update
module rdo_state_update (
  input  logic [27:0] state,
  input  logic        bin,
  input  logic [3:0]  fast_select,
  input  logic [6:0]  slow_select,
  output logic [31:0] updated
);

  logic [9:0]  fast;
  logic [13:0] slow;
  logic [9:0]  fast_drop;
  logic [9:0]  fast_room;
  logic [13:0] slow_drop;
  logic [13:0] slow_room;
  logic [9:0]  fast_next;
  logic [13:0] slow_next;

  assign fast = state[9:0];
  assign slow = state[23:10];

  // Shift by s0 = 2 + k and s1 = 5 + k for the one-hot select bit k
  always_comb begin
    fast_drop = 10'd0;
    fast_room = 10'd0;
    for (int k = 0; k < 4; k++) begin
      fast_drop = fast_drop | ({10{fast_select[k]}} & (fast >> (k + 2)));
      fast_room = fast_room | ({10{fast_select[k]}} & ((~fast) >> (k + 2)));
    end
  end

  always_comb begin
    slow_drop = 14'd0;
    slow_room = 14'd0;
    for (int k = 0; k < 7; k++) begin
      slow_drop = slow_drop | ({14{slow_select[k]}} & (slow >> (k + 5)));
      slow_room = slow_room | ({14{slow_select[k]}} & ((~slow) >> (k + 5)));
    end
  end

  // For a one, p - (p >> s) + ((2^n - 1) >> s) equals p + (~p >> s), which needs one carry chain.
  assign fast_next = bin ? fast + fast_room : fast - fast_drop;
  assign slow_next = bin ? slow + slow_room : slow - slow_drop;

  // Clear the spare bits
  assign updated = {4'd0, state[27:24], slow_next, fast_next};

endmodule

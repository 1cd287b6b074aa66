// Context update loop
module rdo_update_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic        bin_bypass,
  input  logic [8:0]  bin_ctx,
  input  logic        bin_value,
  input  logic [15:0] bin_count,
  input  logic        bin_last,

  input  logic [63:0] merged_lower,
  input  logic [63:0] merged_upper,

  output logic        write_en,
  output logic [8:0]  write_context,
  output logic [31:0] write_state,

  output logic        cost_valid,
  output logic        cost_coded,
  output logic        cost_bin,
  output logic [9:0]  cost_fast,
  output logic [13:0] cost_slow,
  output logic [15:0] cost_count,
  output logic        cost_last
);

  logic        read_valid;
  logic        read_coded;
  logic [8:0]  read_context;
  logic        read_bin;
  logic [15:0] read_count;
  logic        read_last;
  logic [63:0] read_word;
  logic [27:0] read_state;
  logic [27:0] read_other;
  logic        read_hit_recent;
  logic        read_hit_older;
  logic        read_same_recent;
  logic        read_same_older;
  logic [27:0] prior_state_next;
  logic [27:0] prior_other_next;
  logic [3:0]  prior_rate;
  logic [2:0]  slow_index;

  logic        update_valid;
  logic        update_coded;
  logic [8:0]  update_context;
  logic        update_bin;
  logic [15:0] update_count;
  logic        update_last;
  logic [27:0] prior_state;
  logic [27:0] prior_other;
  logic        use_recent_swap;
  logic        loop_next;
  logic [3:0]  fast_select;
  logic [6:0]  slow_select;
  logic [27:0] source_state;
  logic [27:0] source_other;
  logic [31:0] new_state;

  logic        recent_valid;
  logic [8:0]  recent_context;
  logic [27:0] recent_state;
  logic [27:0] recent_other;
  logic [27:0] loop_state;

  // Stage 1: SRAM read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_coded <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= bin_valid;
      read_coded <= bin_valid && !bin_bypass;
      read_last <= bin_valid && bin_last;
    end
  end

  always_ff @(posedge clk) begin
    read_context <= bin_ctx;
    read_bin <= bin_value;
    read_count <= bin_count;
  end

  // Split the word of the bin into its context and the other one
  assign read_word = read_context[8] ? merged_upper : merged_lower;
  assign read_state = read_context[0] ? read_word[59:32] : read_word[27:0];
  assign read_other = read_context[0] ? read_word[27:0] : read_word[59:32];

  // Match word addresses against the two writes that land after this read
  assign read_hit_recent = update_coded && (update_context[8:1] == read_context[8:1]);
  assign read_hit_older = recent_valid && (recent_context[8:1] == read_context[8:1]);
  assign read_same_recent = (update_context[0] == read_context[0]);
  assign read_same_older = (recent_context[0] == read_context[0]);
  assign loop_next = read_hit_recent && read_same_recent;

  // Merge the older write and the untouched half of the previous one a cycle early, so
  // that only the state being updated now is left to forward at the update.
  always_comb begin
    if (loop_next) begin
      prior_state_next = 28'd0;
      prior_other_next = source_other;
    end else if (read_hit_recent) begin
      prior_state_next = source_other;
      prior_other_next = source_other;
    end else if (read_hit_older && read_same_older) begin
      prior_state_next = recent_state;
      prior_other_next = recent_other;
    end else if (read_hit_older) begin
      prior_state_next = recent_other;
      prior_other_next = recent_state;
    end else begin
      prior_state_next = read_state;
      prior_other_next = read_other;
    end
  end

  // Decode the window shifts from the rate index, which no update changes
  assign prior_rate = loop_next ? source_state[27:24] : prior_state_next[27:24];
  assign slow_index = {1'b0, prior_rate[3:2]} + {1'b0, prior_rate[1:0]};

  // Stage 2: select, update and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_coded <= 1'b0;
      update_last <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_coded <= read_coded;
      update_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    update_context <= read_context;
    update_bin <= read_bin;
    update_count <= read_count;
    prior_state <= prior_state_next;
    prior_other <= prior_other_next;
    use_recent_swap <= read_hit_recent && !read_same_recent;
    fast_select <= 4'(1) << prior_rate[3:2];
    slow_select <= 7'(1) << slow_index;
  end

  // Forward the previous update straight into this one. Both registers are cleared
  // unless they hold the state, so the select costs no time in the loop.
  assign source_state = loop_state | prior_state;
  assign source_other = use_recent_swap ? recent_state : prior_other;

  rdo_state_update u_state_update (
    .state       (source_state),
    .bin         (update_bin),
    .fast_select (fast_select),
    .slow_select (slow_select),
    .updated     (new_state)
  );

  assign write_en = update_coded;
  assign write_context = update_context;
  assign write_state = new_state;

  // Keep the whole written word for the next two bins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= update_coded;
    end
  end

  always_ff @(posedge clk) begin
    recent_context <= update_context;
    recent_state <= new_state[27:0];
    recent_other <= source_other;
    loop_state <= new_state[27:0] & {28{loop_next}};
  end

  // Stage 3: hand the old state to the cost lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_coded <= 1'b0;
      cost_last <= 1'b0;
    end else begin
      cost_valid <= update_valid;
      cost_coded <= update_coded;
      cost_last <= update_last;
    end
  end

  always_ff @(posedge clk) begin
    cost_bin <= update_bin;
    cost_fast <= source_state[9:0];
    cost_slow <= source_state[23:10];
    cost_count <= update_count;
  end

endmodule

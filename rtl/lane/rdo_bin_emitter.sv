// Bin stream emitter
module rdo_bin_emitter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        element_valid,
  output logic        take,
  input  logic [4:0]  slot_on,
  input  logic [44:0] slot_ctx,
  input  logic [4:0]  slot_value,
  input  logic [8:0]  run_a_ctx,
  input  logic [3:0]  run_a_length,
  input  logic [14:0] run_a_values,
  input  logic [14:0] run_a_steps,
  input  logic [8:0]  run_b_ctx,
  input  logic [3:0]  run_b_length,
  input  logic [14:0] run_b_values,
  input  logic [14:0] run_b_steps,
  input  logic [15:0] group_count,
  input  logic [4:0]  items,
  input  logic        element_last,

  output logic        bin_valid,
  output logic        bin_bypass,
  output logic [8:0]  bin_ctx,
  output logic        bin_value,
  output logic [15:0] bin_count,
  output logic        bin_last
);

  // Element being emitted
  logic        busy;
  logic [4:0]  held_items;
  logic        one_left;
  logic        held_last;
  logic [4:0]  held_on;
  logic [44:0] held_ctx;
  logic [4:0]  held_value;
  logic [8:0]  held_a_ctx;
  logic [3:0]  held_a_length;
  logic [14:0] held_a_values;
  logic [14:0] held_a_steps;
  logic [8:0]  held_b_ctx;
  logic [3:0]  held_b_length;
  logic [14:0] held_b_values;
  logic [14:0] held_b_steps;
  logic [15:0] held_count;

  logic        finishing;
  logic [4:0]  pick;
  logic [8:0]  pick_ctx;
  logic        pick_value;
  logic        use_slot;
  logic        use_a;
  logic        use_b;

  assign finishing = busy && one_left;
  assign take = !busy || finishing;

  // Pick the first remaining slot
  always_comb begin
    pick = 5'd0;
    pick_ctx = 9'd0;
    pick_value = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      if (held_on[i]) begin
        pick = 5'(1 << i);
        pick_ctx = held_ctx[i * 9 +: 9];
        pick_value = held_value[i];
      end
    end
  end

  assign use_slot = (held_on != 5'd0);
  assign use_a = !use_slot && (held_a_length != 4'd0);
  assign use_b = !use_slot && !use_a && (held_b_length != 4'd0);

  // Load a new element or step the current one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_items <= items;
      one_left <= (items == 5'd1);
      held_last <= element_last;
      held_on <= slot_on;
      held_ctx <= slot_ctx;
      held_value <= slot_value;
      held_a_ctx <= run_a_ctx;
      held_a_length <= run_a_length;
      held_a_values <= run_a_values;
      held_a_steps <= run_a_steps;
      held_b_ctx <= run_b_ctx;
      held_b_length <= run_b_length;
      held_b_values <= run_b_values;
      held_b_steps <= run_b_steps;
      held_count <= group_count;
    end else begin
      held_items <= held_items - 5'd1;
      one_left <= (held_items == 5'd2);
      held_on <= held_on & ~pick;
      if (use_a) begin
        held_a_ctx <= held_a_ctx + {8'd0, held_a_steps[0]};
        held_a_length <= held_a_length - 4'd1;
        held_a_values <= {1'b0, held_a_values[14:1]};
        held_a_steps <= {1'b0, held_a_steps[14:1]};
      end
      if (use_b) begin
        held_b_ctx <= held_b_ctx + {8'd0, held_b_steps[0]};
        held_b_length <= held_b_length - 4'd1;
        held_b_values <= {1'b0, held_b_values[14:1]};
        held_b_steps <= {1'b0, held_b_steps[14:1]};
      end
    end
  end

  // Drive the output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= busy;
      bin_last <= finishing && held_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_bypass <= !use_slot && !use_a && !use_b;
    bin_ctx <= use_slot ? pick_ctx : (use_a ? held_a_ctx : held_b_ctx);
    bin_value <= use_slot ? pick_value : (use_a ? held_a_values[0] : held_b_values[0]);
    bin_count <= held_count;
  end

endmodule

// Run-B context bounds
module run_b_ctx_formal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] element,
  input  logic        ts,
  input  logic        chroma,
  input  logic [29:0] levels,
  input  logic        left_nonzero,
  input  logic        left_negative,
  input  logic        above_nonzero,
  input  logic        above_negative,
  input  logic        pass,
  input  logic        first,
  input  logic [15:0] rice_value,
  input  logic        flag_first,
  input  logic        flag_second,
  input  logic [5:0]  diagonal,
  input  logic        avail_left,
  input  logic        avail_above,
  input  logic [2:0]  cu_log2_width,
  input  logic [2:0]  cu_log2_height,
  input  logic [38:0] above_entry,
  input  logic [38:0] left_entry,
  input  logic        element_valid,
  input  logic [4:0]  slot_on,
  input  logic [44:0] slot_ctx,
  input  logic [4:0]  slot_value,
  input  logic [15:0] group_count,
  input  logic [4:0]  items,
  input  logic        element_last
);
  logic [8:0]  run_a_ctx, run_b_ctx;
  logic [3:0]  run_a_length, run_b_length;
  logic [14:0] run_a_values, run_a_steps, run_b_values, run_b_steps;
  logic        take;

  // Derive stage and emitter as in rdo_lane_front, every other input free
  rdo_ctx_derive u_ctx_derive (
    .clk(clk), .load(load), .element(element), .ts(ts), .chroma(chroma), .levels(levels),
    .left_nonzero(left_nonzero), .left_negative(left_negative), .above_nonzero(above_nonzero),
    .above_negative(above_negative), .pass(pass), .first(first), .rice_value(rice_value),
    .flag_first(flag_first), .flag_second(flag_second), .diagonal(diagonal),
    .avail_left(avail_left), .avail_above(avail_above), .cu_log2_width(cu_log2_width),
    .cu_log2_height(cu_log2_height), .above_entry(above_entry), .left_entry(left_entry),
    .out_kind(), .out_last(), .out_ts(), .out_chroma(), .out_pass(), .out_first(), .out_bin_flag(),
    .out_sign(), .out_sig_coded(), .out_greater0(), .out_greater1(), .out_greater3(), .out_parity(),
    .out_sig_offset(), .out_gtx_offset(), .out_diagonal(), .out_nonzero_count(), .out_sign_offset(),
    .out_sum(), .out_rice_lengths(), .out_flag_first(), .out_flag_second(),
    .out_run_a_ctx(run_a_ctx), .out_run_a_length(run_a_length),
    .out_run_a_values(run_a_values), .out_run_a_steps(run_a_steps),
    .out_run_b_ctx(run_b_ctx), .out_run_b_length(run_b_length),
    .out_run_b_values(run_b_values), .out_run_b_steps(run_b_steps),
    .out_bypass_count()
  );

  rdo_bin_emitter u_bin_emitter (
    .clk(clk), .rst_n(rst_n), .element_valid(element_valid), .take(take),
    .slot_on(slot_on), .slot_ctx(slot_ctx), .slot_value(slot_value),
    .run_a_ctx(run_a_ctx), .run_a_length(run_a_length), .run_a_values(run_a_values), .run_a_steps(run_a_steps),
    .run_b_ctx(run_b_ctx), .run_b_length(run_b_length), .run_b_values(run_b_values), .run_b_steps(run_b_steps),
    .group_count(group_count), .items(items), .element_last(element_last),
    .bin_valid(), .bin_bypass(), .bin_ctx(), .bin_value(), .bin_count(), .bin_last()
  );

  // Mark the first derive load and the first take after it
  // The derive and held registers have no reset and start free, so the bounds apply only after the first load.
  logic derived = 1'b0;
  logic primed = 1'b0;
  always_ff @(posedge clk) begin
    if (load) derived <= 1'b1;
    if (derived && take) primed <= 1'b1;
  end

  // Bound the derived and the held context
  // The derived range (279 to 299) and the bound on held_b_ctx plus held_b_length make the induction close.
  always_comb begin
    if (derived) derived_range: assert (run_b_ctx >= 9'd279 && run_b_ctx <= 9'd299);
    if (primed) primed_after_derive: assert (derived);
    if (primed) held_lower: assert (u_bin_emitter.held_b_ctx >= 9'd279);
    if (primed) held_upper: assert (10'(u_bin_emitter.held_b_ctx) + 10'(u_bin_emitter.held_b_length) <= 10'd314);
    if (primed) held_bit8: assert (u_bin_emitter.held_b_ctx[8]);
  end
endmodule

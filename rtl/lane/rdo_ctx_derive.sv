// Context derivation
module rdo_ctx_derive (
  input  logic        clk,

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

  output logic [3:0]  out_kind,
  output logic        out_last,
  output logic        out_ts,
  output logic        out_chroma,
  output logic        out_pass,
  output logic        out_first,
  output logic        out_bin_flag,
  output logic        out_sign,
  output logic        out_sig_coded,
  output logic        out_greater0,
  output logic        out_greater1,
  output logic        out_greater3,
  output logic        out_parity,
  output logic [1:0]  out_sig_offset,
  output logic [2:0]  out_gtx_offset,
  output logic [5:0]  out_diagonal,
  output logic [1:0]  out_nonzero_count,
  output logic [1:0]  out_sign_offset,
  output logic [8:0]  out_sum,
  output logic [23:0] out_rice_lengths,
  output logic        out_flag_first,
  output logic        out_flag_second,

  output logic [8:0]  out_run_a_ctx,
  output logic [3:0]  out_run_a_length,
  output logic [14:0] out_run_a_values,
  output logic [14:0] out_run_a_steps,
  output logic [8:0]  out_run_b_ctx,
  output logic [3:0]  out_run_b_length,
  output logic [14:0] out_run_b_values,
  output logic [14:0] out_run_b_steps,
  output logic [15:0] out_bypass_count
);

  localparam logic [8:0] LASTX = 9'd256;
  localparam logic [8:0] LASTY = 9'd279;

  logic [3:0]  kind;
  logic [15:0] level;

  // Regular template sums
  logic [5:0]  neighbor [5];
  logic [2:0]  clipped [5];
  logic [2:0]  excess [5];
  logic [4:0]  sum_clipped;
  logic [4:0]  gtx_excess;
  logic [8:0]  sum_levels;
  logic [5:0]  sum_half;
  logic [5:0]  rice_length [4];

  // Regular element
  logic        tu;
  logic [1:0]  rule;
  logic [8:0]  ctx_base;
  logic [3:0]  nctx;
  logic [2:0]  cap;
  logic [5:0]  select;
  logic [1:0]  split_set;
  logic [7:0]  cmax;
  logic [15:0] value;
  logic        left_bit;
  logic        above_bit;
  logic        left_smaller;
  logic        above_smaller;
  logic [3:0]  increment;
  logic [4:0]  fixed_length;
  logic        below_cmax;
  logic [7:0]  ones;
  logic [8:0]  bin_total;
  logic [3:0]  coded;
  logic [8:0]  bins_after_value;
  logic [8:0]  bins_after_cmax;
  logic [8:0]  bypass_bins;
  logic [15:0] reversed;
  logic [14:0] regular_values;
  logic [14:0] cap_steps;

  // Last position
  logic [2:0]  log2_width;
  logic [2:0]  log2_height;
  logic [3:0]  cmax_x;
  logic [3:0]  cmax_y;
  logic [3:0]  prefix_x;
  logic [3:0]  prefix_y;
  logic [8:0]  offset_x;
  logic [8:0]  offset_y;
  logic [14:0] steps_x;
  logic [14:0] steps_y;
  logic [3:0]  suffix_x;
  logic [3:0]  suffix_y;

  assign kind = element[63:60];
  assign level = element[15:0];

  // Sum the five regular neighbors. The excess of each clipped level over its
  // nonzero flag is summed directly, which saves a subtraction.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      neighbor[i] = levels[i * 6 +: 6];
      clipped[i] = (neighbor[i] > 6'd3) ? {2'b10, neighbor[i][0]} : neighbor[i][2:0];
      excess[i] = (neighbor[i] > 6'd3) ? (neighbor[i][0] ? 3'd4 : 3'd3) : ((neighbor[i] == 6'd0) ? 3'd0 : neighbor[i][2:0] - 3'd1);
    end
  end

  assign sum_clipped = {2'd0, clipped[0]} + {2'd0, clipped[1]} + {2'd0, clipped[2]} + {2'd0, clipped[3]} + {2'd0, clipped[4]};
  assign gtx_excess = {2'd0, excess[0]} + {2'd0, excess[1]} + {2'd0, excess[2]} + {2'd0, excess[3]} + {2'd0, excess[4]};
  assign sum_levels = {3'd0, neighbor[0]} + {3'd0, neighbor[1]} + {3'd0, neighbor[2]} + {3'd0, neighbor[3]} + {3'd0, neighbor[4]};
  assign sum_half = ({1'b0, sum_clipped} + 6'd1) >> 1;

  // Measure the code for every Rice parameter, which is chosen one stage later
  for (genvar k = 0; k < 4; k++) begin : g_rice
    rdo_rice_length u_rice_length (
      .value       (rice_value),
      .parameter_k (2'(k)),
      .length      (rice_length[k])
    );
  end

  // Split the regular element fields
  assign tu = element[57];
  assign rule = element[56:55];
  assign ctx_base = element[54:46];
  assign nctx = element[45:42];
  assign cap = element[41:39];
  assign select = element[38:33];
  assign split_set = element[32:31];
  assign cmax = element[23:16];
  assign value = element[15:0];

  // Derive the neighbor increment
  assign left_bit = avail_left && (select < 6'd39) && left_entry[select];
  assign above_bit = avail_above && (select < 6'd39) && above_entry[select];
  assign left_smaller = avail_left && (left_entry[5:3] < cu_log2_height);
  assign above_smaller = avail_above && (above_entry[2:0] < cu_log2_width);

  always_comb begin
    case (rule)
      2'd0: increment = 4'd0;
      2'd1: increment = {3'd0, left_bit} + {3'd0, above_bit};
      2'd2: increment = {3'd0, left_bit || above_bit};
      default: increment = {3'd0, left_smaller} + {3'd0, above_smaller} + {split_set, 1'b0} + {2'd0, split_set};
    endcase
  end

  // Count the fixed-length and truncated-unary bins
  assign fixed_length = (cmax > 8'd16) ? 5'd16 : cmax[4:0];
  assign below_cmax = (value < {8'd0, cmax});
  assign ones = below_cmax ? value[7:0] : cmax;
  assign bin_total = tu ? ({1'b0, ones} + {8'd0, below_cmax}) : {4'd0, fixed_length};
  assign coded = ({5'd0, nctx} < bin_total) ? nctx : bin_total[3:0];

  // Count the bypass bins, with both totals formed ahead of the compare
  assign bins_after_value = tu ? ({1'b0, value[7:0]} + 9'd1 - {5'd0, nctx}) : ({4'd0, fixed_length} - {5'd0, nctx});
  assign bins_after_cmax = tu ? ({1'b0, cmax} - {5'd0, nctx}) : ({4'd0, fixed_length} - {5'd0, nctx});
  assign bypass_bins = ({5'd0, nctx} >= bin_total) ? 9'd0 : (below_cmax ? bins_after_value : bins_after_cmax);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      reversed[i] = value[15 - i];
    end
  end

  always_comb begin
    logic [15:0] aligned;
    aligned = reversed >> (5'd16 - fixed_length);
    for (int i = 0; i < 15; i++) begin
      if (tu) begin
        regular_values[i] = ({1'b0, ones} > 9'(i));
      end else begin
        regular_values[i] = aligned[i];
      end
      cap_steps[i] = (4'(i) < {1'b0, cap});
    end
  end

  // Clip the last position prefixes
  assign log2_width = element[55:53];
  assign log2_height = element[52:50];
  assign cmax_x = {log2_width, 1'b0} - 4'd1;
  assign cmax_y = {log2_height, 1'b0} - 4'd1;

  always_comb begin
    logic [3:0] group_x;
    logic [3:0] group_y;
    group_x = last_group(element[49:45]);
    group_y = last_group(element[44:40]);
    prefix_x = (group_x < cmax_x) ? group_x : cmax_x;
    prefix_y = (group_y < cmax_y) ? group_y : cmax_y;
    suffix_x = (prefix_x > 4'd3) ? {1'b0, prefix_x[3:1]} - 4'd1 : 4'd0;
    suffix_y = (prefix_y > 4'd3) ? {1'b0, prefix_y[3:1]} - 4'd1 : 4'd0;
    offset_x = last_offset(log2_width, element[56]);
    offset_y = last_offset(log2_height, element[56]);
    steps_x = last_steps(log2_width, element[56]);
    steps_y = last_steps(log2_height, element[56]);
  end

  function automatic logic [3:0] last_group(input logic [4:0] position);
    if (position[4]) begin
      last_group = {3'd4, position[3]};
    end else if (position[3]) begin
      last_group = {3'd3, position[2]};
    end else if (position[2]) begin
      last_group = {3'd2, position[1]};
    end else begin
      last_group = {2'd0, position[1:0]};
    end
  endfunction

  // Look up the prefix context offset for sizes 4 to 32
  function automatic logic [8:0] last_offset(input logic [2:0] log2_size, input logic is_chroma);
    logic [4:0] luma_offset;
    case (log2_size)
      3'd2: luma_offset = 5'd0;
      3'd3: luma_offset = 5'd3;
      3'd4: luma_offset = 5'd6;
      default: luma_offset = 5'd10;
    endcase
    last_offset = is_chroma ? 9'd20 : {4'd0, luma_offset};
  endfunction

  // Step to the next context after bin i when i + 1 is a multiple of 1 << shift
  function automatic logic [14:0] last_steps(input logic [2:0] log2_size, input logic is_chroma);
    if (log2_size == 3'd2) begin
      last_steps = 15'h7FFF;
    end else if (log2_size == 3'd3 || !is_chroma) begin
      last_steps = 15'h2AAA;
    end else begin
      last_steps = 15'h0888;
    end
  endfunction

  function automatic logic [14:0] thermometer(input logic [3:0] count);
    for (int i = 0; i < 15; i++) begin
      thermometer[i] = (4'(i) < count);
    end
  endfunction

  // Register the stage outputs
  always_ff @(posedge clk) begin
    if (load) begin
      out_kind <= kind;
      out_last <= element[59];
      out_ts <= (kind == 4'd3) ? element[57] : ts;
      out_chroma <= (kind == 4'd3) ? element[56] : chroma;
      out_pass <= pass;
      out_first <= first;
      out_sign <= element[57];
      out_sig_coded <= !element[58];
      out_greater0 <= (level != 16'd0);
      out_greater1 <= (level > 16'd1);
      out_greater3 <= (level > 16'd3);
      out_parity <= level[0];
      out_sig_offset <= (sum_half > 6'd3) ? 2'd3 : sum_half[1:0];
      out_gtx_offset <= (gtx_excess > 5'd4) ? 3'd5 : gtx_excess[2:0] + 3'd1;
      out_diagonal <= diagonal;
      out_nonzero_count <= {1'b0, left_nonzero} + {1'b0, above_nonzero};
      out_sum <= sum_levels;
      out_rice_lengths <= {rice_length[3], rice_length[2], rice_length[1], rice_length[0]};
      out_flag_first <= flag_first;
      out_flag_second <= flag_second;

      // Pick the sign context from the signed neighbors
      if (left_nonzero && above_nonzero && (left_negative != above_negative)) begin
        out_sign_offset <= 2'd0;
      end else if (!left_nonzero && !above_nonzero) begin
        out_sign_offset <= 2'd0;
      end else if (!(left_nonzero && left_negative) && !(above_nonzero && above_negative)) begin
        out_sign_offset <= 2'd1;
      end else begin
        out_sign_offset <= 2'd2;
      end

      // Take the cbf of a TB_START or the csbf of a SUBBLOCK
      out_bin_flag <= (kind == 4'd3) ? element[58] : element[0];

      // Describe the context-coded runs and the bypass group
      if (kind == 4'd1) begin
        out_run_a_ctx <= ctx_base + {5'd0, increment};
        out_run_a_length <= coded;
        out_run_a_values <= regular_values;
        out_run_a_steps <= cap_steps;
        out_run_b_length <= 4'd0;
        out_bypass_count <= {7'd0, bypass_bins};
      end else if (kind == 4'd3) begin
        out_run_a_ctx <= LASTX + offset_x;
        out_run_a_length <= (element[58] && !element[57]) ? prefix_x + {3'd0, prefix_x < cmax_x} : 4'd0;
        out_run_a_values <= thermometer(prefix_x);
        out_run_a_steps <= steps_x;
        out_run_b_length <= (element[58] && !element[57]) ? prefix_y + {3'd0, prefix_y < cmax_y} : 4'd0;
        out_bypass_count <= (element[58] && !element[57]) ? {12'd0, suffix_x + suffix_y} : 16'd0;
      end else begin
        out_run_a_length <= 4'd0;
        out_run_b_length <= 4'd0;
        out_bypass_count <= element[15:0];
      end
      out_run_b_ctx <= LASTY + offset_y;
      out_run_b_values <= thermometer(prefix_y);
      out_run_b_steps <= steps_y;
    end
  end

endmodule

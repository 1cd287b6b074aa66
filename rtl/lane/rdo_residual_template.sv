// Residual template and transform block state
module rdo_residual_template (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [63:0] element,
  input  logic        level_nonzero,
  input  logic        level_above1,
  input  logic [5:0]  level_saturated,
  input  logic        coef_at_origin,
  input  logic        coef_at_corner,
  input  logic [7:0]  row_select,
  input  logic [7:0]  column_select,
  input  logic [7:0]  corner_select,

  output logic [63:0] out_element,
  output logic        out_ts,
  output logic        out_chroma,
  output logic [29:0] out_levels,
  output logic        out_left_nonzero,
  output logic        out_left_negative,
  output logic        out_above_nonzero,
  output logic        out_above_negative,
  output logic        out_pass,
  output logic        out_first,
  output logic [15:0] out_rice_value,
  output logic        out_flag_first,
  output logic        out_flag_second,
  output logic [5:0]  out_diagonal
);

  // Transform block state
  logic        ts;
  logic        chroma;
  logic [10:0] budget;
  logic        first_coef;
  logic [63:0] coded_flags;

  // Current subblock, indexed by 4 * local y + local x
  logic [5:0]  current_level [16];
  logic [15:0] current_nonzero;
  logic [15:0] current_negative;
  logic [15:0] current_valid;

  // Regular coding stores: left two columns per subblock row, top two rows per
  // subblock column, each slot at 4 * (column or row) + position along it
  logic [47:0] row_level [8];
  logic [7:0]  row_valid;
  logic [47:0] column_level [8];
  logic [7:0]  column_valid;
  logic [5:0]  corner_level [8];
  logic [7:0]  corner_valid;

  // Transform-skip stores: right column per subblock row, bottom row per subblock column
  logic [3:0]  right_nonzero [8];
  logic [3:0]  right_negative [8];
  logic [7:0]  right_valid;
  logic [3:0]  bottom_nonzero [8];
  logic [3:0]  bottom_negative [8];
  logic [7:0]  bottom_valid;

  // Element fields
  logic [3:0]  kind;
  logic        is_tb_start;
  logic        is_subblock;
  logic        is_coef;
  logic [2:0]  position_x;
  logic [2:0]  position_y;
  logic [2:0]  named_x;
  logic [2:0]  named_y;
  logic [1:0]  local_x;
  logic [1:0]  local_y;
  logic [3:0]  local_index;
  logic [15:0] level;
  logic        commit;
  logic        commit_zero;
  logic        pass;
  logic [2:0]  decrement;
  logic [3:0]  log2_area;
  logic [10:0] budget_start;

  logic [5:0]  current_read [16];
  logic [15:0] current_read_nonzero;
  logic [47:0] row_entry;
  logic [5:0]  named_corner;
  logic [47:0] column_entry;
  logic [5:0]  corner_entry;
  logic [3:0]  right_entry_nonzero;
  logic [3:0]  right_entry_negative;
  logic [3:0]  bottom_entry_nonzero;
  logic [3:0]  bottom_entry_negative;
  logic [5:0]  merged_level [16];
  logic [15:0] merged_nonzero;
  logic [15:0] merged_negative;
  logic [5:0]  neighbor [5];
  logic        left_nonzero;
  logic        left_negative;
  logic        above_nonzero;
  logic        above_negative;
  logic        flag_first;
  logic        flag_second;

  assign kind = element[63:60];
  assign is_tb_start = (kind == 4'd3);
  assign is_subblock = (kind == 4'd4);
  assign is_coef = (kind == 4'd5);

  // Take the subblock of a COEF and the one named by a SUBBLOCK
  assign position_x = element[52:50];
  assign position_y = element[44:42];
  assign named_x = element[50:48];
  assign named_y = element[42:40];
  assign local_x = element[49:48];
  assign local_y = element[41:40];
  assign local_index = {local_y, local_x};
  assign level = element[15:0];

  // End a subblock at local (0,0) in regular coding and at (3,3) in transform skip
  assign commit = ts ? coef_at_corner : coef_at_origin;
  assign commit_zero = is_subblock && !element[0];

  // Read the current subblock
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      current_read[i] = current_valid[i] ? current_level[i] : 6'd0;
      current_read_nonzero[i] = current_valid[i] && current_nonzero[i];
    end
  end

  // Read the row and column entries through AND-OR trees on one-hot selects
  always_comb begin
    row_entry = 48'd0;
    column_entry = 48'd0;
    corner_entry = 6'd0;
    right_entry_nonzero = 4'd0;
    right_entry_negative = 4'd0;
    bottom_entry_nonzero = 4'd0;
    bottom_entry_negative = 4'd0;
    for (int i = 0; i < 8; i++) begin
      row_entry = row_entry | (row_level[i] & {48{row_select[i] && row_valid[i]}});
      column_entry = column_entry | (column_level[i] & {48{column_select[i] && column_valid[i]}});
      corner_entry = corner_entry | (corner_level[i] & {6{corner_select[i] && corner_valid[i]}});
      right_entry_nonzero = right_entry_nonzero | (right_nonzero[i] & {4{row_select[i] && right_valid[i]}});
      right_entry_negative = right_entry_negative | (right_negative[i] & {4{row_select[i]}});
      bottom_entry_nonzero = bottom_entry_nonzero | (bottom_nonzero[i] & {4{column_select[i] && bottom_valid[i]}});
      bottom_entry_negative = bottom_entry_negative | (bottom_negative[i] & {4{column_select[i]}});
    end
  end

  // Select the regular neighbors (x+1,y), (x+2,y), (x,y+1), (x,y+2), (x+1,y+1)
  always_comb begin
    if (local_x != 2'd3) begin
      neighbor[0] = current_read[{local_y, local_x + 2'd1}];
    end else begin
      neighbor[0] = row_entry[{1'b0, local_y} * 6 +: 6];
    end

    if (local_x < 2'd2) begin
      neighbor[1] = current_read[{local_y, local_x + 2'd2}];
    end else begin
      neighbor[1] = row_entry[{local_x[0], local_y} * 6 +: 6];
    end

    if (local_y != 2'd3) begin
      neighbor[2] = current_read[{local_y + 2'd1, local_x}];
    end else begin
      neighbor[2] = column_entry[{1'b0, local_x} * 6 +: 6];
    end

    if (local_y < 2'd2) begin
      neighbor[3] = current_read[{local_y + 2'd2, local_x}];
    end else begin
      neighbor[3] = column_entry[{local_y[0], local_x} * 6 +: 6];
    end

    if (local_x != 2'd3 && local_y != 2'd3) begin
      neighbor[4] = current_read[{local_y + 2'd1, local_x + 2'd1}];
    end else if (local_y != 2'd3) begin
      neighbor[4] = row_entry[{1'b0, local_y + 2'd1} * 6 +: 6];
    end else if (local_x != 2'd3) begin
      neighbor[4] = column_entry[{1'b0, local_x + 2'd1} * 6 +: 6];
    end else begin
      neighbor[4] = corner_entry;
    end
  end

  // Select the transform-skip neighbors (x-1,y) and (x,y-1)
  always_comb begin
    if (local_x != 2'd0) begin
      left_nonzero = current_read_nonzero[{local_y, local_x - 2'd1}];
      left_negative = current_negative[{local_y, local_x - 2'd1}];
    end else begin
      left_nonzero = right_entry_nonzero[local_y];
      left_negative = right_entry_negative[local_y];
    end

    if (local_y != 2'd0) begin
      above_nonzero = current_read_nonzero[{local_y - 2'd1, local_x}];
      above_negative = current_negative[{local_y - 2'd1, local_x}];
    end else begin
      above_nonzero = bottom_entry_nonzero[local_x];
      above_negative = bottom_entry_negative[local_x];
    end
  end

  // Read the flags of the two earlier neighbors
  always_comb begin
    if (ts) begin
      flag_first = (named_x != 3'd0) && coded_flags[{named_y, named_x - 3'd1}];
      flag_second = (named_y != 3'd0) && coded_flags[{named_y - 3'd1, named_x}];
    end else begin
      flag_first = (named_x != 3'd7) && coded_flags[{named_y, named_x + 3'd1}];
      flag_second = (named_y != 3'd7) && coded_flags[{named_y + 3'd1, named_x}];
    end
  end

  // Read the corner level that an uncoded subblock replaces
  assign named_corner = row_valid[named_y] ? row_level[named_y][5:0] : 6'd0;

  // Merge this coefficient into the subblock
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (local_index == 4'(i)) begin
        merged_level[i] = level_saturated;
        merged_nonzero[i] = level_nonzero;
        merged_negative[i] = element[57];
      end else begin
        merged_level[i] = current_read[i];
        merged_nonzero[i] = current_read_nonzero[i];
        merged_negative[i] = current_negative[i];
      end
    end
  end

  // Check and charge the regular-bin budget
  assign pass = (budget >= 11'd4);
  assign decrement = {2'd0, !element[58]} + {2'd0, level_nonzero} + {level_above1, 1'b0};
  assign log2_area = {1'b0, element[55:53]} + {1'b0, element[52:50]};
  assign budget_start = 11'((17'd7 << log2_area) >> 2);

  // Update the block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts <= 1'b0;
      chroma <= 1'b0;
      first_coef <= 1'b0;
      coded_flags <= 64'd0;
    end else if (load) begin
      if (is_tb_start) begin
        ts <= element[57];
        chroma <= element[56];
        first_coef <= 1'b1;
        coded_flags <= 64'd0;
      end
      if (is_subblock) begin
        coded_flags[{named_y, named_x}] <= element[0];
      end

      // Mark the subblock of every coefficient, which also infers the flags
      // that are not coded
      if (is_coef) begin
        first_coef <= 1'b0;
        coded_flags[{position_y, position_x}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (is_tb_start) begin
        budget <= budget_start;
      end
      if (is_coef && pass) begin
        budget <= budget - {8'd0, decrement};
      end
    end
  end

  // Update the current subblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 16'd0;
    end else if (load) begin
      if (is_tb_start || commit) begin
        current_valid <= 16'd0;
      end else if (is_coef) begin
        current_valid[local_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && is_coef) begin
      for (int i = 0; i < 16; i++) begin
        if (local_index == 4'(i)) begin
          current_level[i] <= level_saturated;
          current_nonzero[i] <= level_nonzero;
          current_negative[i] <= element[57];
        end
      end
    end
  end

  // Commit the finished subblock into its row and column entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 8'd0;
      column_valid <= 8'd0;
      corner_valid <= 8'd0;
      right_valid <= 8'd0;
      bottom_valid <= 8'd0;
    end else if (load) begin
      if (is_tb_start) begin
        row_valid <= 8'd0;
        column_valid <= 8'd0;
        corner_valid <= 8'd0;
        right_valid <= 8'd0;
        bottom_valid <= 8'd0;
      end else if (commit) begin
        row_valid <= row_valid | row_select;
        column_valid <= column_valid | column_select;
        corner_valid <= corner_valid | row_select;
        right_valid <= right_valid | row_select;
        bottom_valid <= bottom_valid | column_select;
      end else if (commit_zero) begin
        row_valid[named_y] <= 1'b0;
        column_valid[named_x] <= 1'b0;
        corner_valid[named_y] <= 1'b1;
        right_valid[named_y] <= 1'b0;
        bottom_valid[named_x] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && commit_zero) begin
      corner_level[named_y] <= named_corner;
    end
    for (int i = 0; i < 8; i++) begin
      if (load && commit && row_select[i]) begin
        corner_level[i] <= row_entry[5:0];
        for (int r = 0; r < 4; r++) begin
          row_level[i][r * 6 +: 6] <= merged_level[r * 4];
          row_level[i][(4 + r) * 6 +: 6] <= merged_level[r * 4 + 1];
          right_nonzero[i][r] <= merged_nonzero[r * 4 + 3];
          right_negative[i][r] <= merged_negative[r * 4 + 3];
        end
      end
      if (load && commit && column_select[i]) begin
        for (int r = 0; r < 4; r++) begin
          column_level[i][r * 6 +: 6] <= merged_level[r];
          column_level[i][(4 + r) * 6 +: 6] <= merged_level[4 + r];
          bottom_nonzero[i][r] <= merged_nonzero[12 + r];
          bottom_negative[i][r] <= merged_negative[12 + r];
        end
      end
    end
  end

  // Register the stage outputs
  always_ff @(posedge clk) begin
    if (load) begin
      out_element <= element;
      out_ts <= ts;
      out_chroma <= chroma;
      out_levels <= {neighbor[4], neighbor[3], neighbor[2], neighbor[1], neighbor[0]};
      out_left_nonzero <= left_nonzero;
      out_left_negative <= left_negative;
      out_above_nonzero <= above_nonzero;
      out_above_negative <= above_negative;
      out_pass <= pass;
      out_first <= first_coef;
      out_rice_value <= pass ? {1'b0, level[15:1] - 15'd2} : level;
      out_flag_first <= flag_first;
      out_flag_second <= flag_second;
      out_diagonal <= {1'b0, element[52:48]} + {1'b0, element[44:40]};
    end
  end

endmodule

// Neighbor store
module rdo_nbr_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cmd_busy,

  input  logic             lookup_valid,
  input  logic             lookup_tree,
  input  logic [4:0]       lookup_row,
  input  logic [10:0]      lookup_col,
  input  logic [3:0]       lookup_grant,
  output logic [3:0]       nbr_rsp_valid,
  output logic [77:0]      nbr_rsp_data,

  input  logic             update_start,
  input  logic [1:0]       winner,
  input  logic [3:0][63:0] cu_record,
  output logic             update_done
);

  logic [63:0] record;
  logic        response_tree;
  logic [4:0]  response_row;
  logic [38:0] left_entry;
  logic [38:0] above_entry;
  logic [1:0][31:0]       left_enable;
  logic [1:0][31:0]       left_clock;
  logic [1:0][31:0][38:0] left_column;
  logic [1:0][38:0] above_rdata;
  logic [1:0]  above_enable;
  logic [1:0]  above_write;
  logic [10:0] above_addr;

  logic        update_active;
  logic        update_tree;
  logic [38:0] update_entry;
  logic [11:0] above_target;
  logic [5:0]  left_target;
  logic [5:0]  above_count;
  logic [5:0]  left_count;
  logic        above_hit;
  logic        left_hit;
  logic [2:0]  width_log2;
  logic [2:0]  height_log2;
  logic [4:0]  above_span;
  logic [4:0]  left_span;

  // Count the entries of an update, less one, from log2w or log2h.
  // Shifting a mask by the inverted size clamps sizes below 2 to one entry.
  function automatic logic [4:0] entry_span(input logic [2:0] size_log2);
    entry_span = 5'b11111 >> ~size_log2;
  endfunction

  // Capture the winner's CU for the update
  assign record      = cu_record[winner];
  assign width_log2  = record[2:0];
  assign height_log2 = record[5:3];
  assign above_span  = entry_span(width_log2);
  assign left_span   = entry_span(height_log2);

  always_ff @(posedge clk) begin
    if (update_start) begin
      update_tree  <= record[55];
      update_entry <= record[38:0];
    end
  end

  // Step the above and left targets, one entry of each a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_active <= 1'b0;
    end else if (update_start) begin
      update_active <= 1'b1;
    end else if (update_done) begin
      update_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      above_target <= {1'b0, record[49:39]};
      left_target  <= {1'b0, record[54:50]};
      above_count  <= {1'b0, above_span} + 6'd1;
      left_count   <= {1'b0, left_span} + 6'd1;
    end else if (update_active) begin
      above_target <= above_target + 12'd1;
      left_target  <= left_target + 6'd1;
      above_count  <= above_count - {5'd0, |above_count};
      left_count   <= left_count - {5'd0, |left_count};
    end
  end

  // Stop writing at the end of the frame row and of the CTU column
  assign above_hit   = update_active & (|above_count) & ~above_target[11];
  assign left_hit    = update_active & (|left_count) & ~left_target[5];
  assign update_done = update_active & (above_count[5:1] == 5'd0) & (left_count[5:1] == 5'd0);

  // Clock each left-column entry through its own gate.
  // The gates replace a load multiplexer on each of the 2,496 entry bits.
  for (genvar tree = 0; tree < 2; tree++) begin : gen_left_tree
    for (genvar row = 0; row < 32; row++) begin : gen_left_row
      assign left_enable[tree][row] = left_hit & (update_tree == tree) & (left_target[4:0] == row);

      rdo_clock_gate u_gate (
        .clk         (clk),
        .enable      (left_enable[tree][row]),
        .test_enable (scan_en),
        .gated_clk   (left_clock[tree][row])
      );

      logic [38:0] entry;

      always_ff @(posedge left_clock[tree][row]) begin
        entry <= update_entry;
      end

      assign left_column[tree][row] = entry;
    end
  end

  // Share the above-row SRAMs between lookups and the update
  assign above_addr = update_active ? above_target[10:0] : lookup_col;

  always_comb begin
    for (int tree = 0; tree < 2; tree++) begin
      above_enable[tree] = update_active ? (above_hit & (update_tree == tree[0])) : (lookup_valid & ~cmd_busy & (lookup_tree == tree[0]));
      above_write[tree]  = above_hit & (update_tree == tree[0]);
    end
  end

  // Luma tree above row
  rdo_sram_1p_2048x39 u_above_luma (
    .clk   (clk),
    .en    (above_enable[0]),
    .we    (above_write[0]),
    .addr  (above_addr),
    .wdata (update_entry),
    .rdata (above_rdata[0])
  );

  // Chroma tree above row
  rdo_sram_1p_2048x39 u_above_chroma (
    .clk   (clk),
    .en    (above_enable[1]),
    .we    (above_write[1]),
    .addr  (above_addr),
    .wdata (update_entry),
    .rdata (above_rdata[1])
  );

  // Read the left column beside the SRAM
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      response_tree <= lookup_tree;
      response_row  <= lookup_row;
    end
  end

  always_comb begin
    left_entry = '0;
    for (int row = 0; row < 32; row++) begin
      if (response_row == row[4:0]) begin
        left_entry = response_tree ? left_column[1][row] : left_column[0][row];
      end
    end
  end

  assign above_entry = response_tree ? above_rdata[1] : above_rdata[0];

  // Return the response to the granted lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_rsp_valid <= '0;
    end else begin
      nbr_rsp_valid <= lookup_grant;
    end
  end

  always_ff @(posedge clk) begin
    nbr_rsp_data <= {left_entry, above_entry};
  end

endmodule

// Current and next snapshots
module rdo_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         read_lower,
  input  logic         read_upper,
  input  logic [6:0]   read_word,
  output logic [63:0]  merged_lower,
  output logic [63:0]  merged_upper,

  input  logic         fork_en,
  input  logic [6:0]   fork_word,
  input  logic [127:0] fork_data,

  input  logic         write_en,
  input  logic [8:0]   write_context,
  input  logic [31:0]  write_state
);

  logic [63:0] current_lower;
  logic [63:0] current_upper;
  logic [63:0] next_lower;
  logic [63:0] next_upper;
  logic [3:0]  dirty_bits;
  logic        write_lower;
  logic        write_upper;
  logic [63:0] write_mask;

  // Current snapshot, written by fork words only
  rdo_sram_2p_128x64 u_current_lower (
    .clk     (clk),
    .rd_en   (read_lower),
    .rd_addr (read_word),
    .rd_data (current_lower),
    .wr_en   (fork_en),
    .wr_addr (fork_word),
    .wr_data (fork_data[63:0]),
    .wr_mask ({64{1'b1}})
  );

  rdo_sram_2p_128x64 u_current_upper (
    .clk     (clk),
    .rd_en   (read_upper),
    .rd_addr (read_word),
    .rd_data (current_upper),
    .wr_en   (fork_en),
    .wr_addr (fork_word),
    .wr_data (fork_data[127:64]),
    .wr_mask ({64{1'b1}})
  );

  // Select the half word of the updated context
  assign write_lower = write_en && !write_context[8];
  assign write_upper = write_en && write_context[8];
  assign write_mask = write_context[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Next snapshot, written by the update loop
  rdo_sram_2p_128x64 u_next_lower (
    .clk     (clk),
    .rd_en   (read_lower),
    .rd_addr (read_word),
    .rd_data (next_lower),
    .wr_en   (write_lower),
    .wr_addr (write_context[7:1]),
    .wr_data ({write_state, write_state}),
    .wr_mask (write_mask)
  );

  rdo_sram_2p_128x64 u_next_upper (
    .clk     (clk),
    .rd_en   (read_upper),
    .rd_addr (read_word),
    .rd_data (next_upper),
    .wr_en   (write_upper),
    .wr_addr (write_context[7:1]),
    .wr_data ({write_state, write_state}),
    .wr_mask (write_mask)
  );

  rdo_dirty_vector u_dirty (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .set_en      (write_en),
    .set_context (write_context),
    .read_en     (read_lower || read_upper),
    .read_word   (read_word),
    .read_bits   (dirty_bits)
  );

  // Merge the snapshots context by context
  assign merged_lower[31:0] = dirty_bits[0] ? next_lower[31:0] : current_lower[31:0];
  assign merged_lower[63:32] = dirty_bits[1] ? next_lower[63:32] : current_lower[63:32];
  assign merged_upper[31:0] = dirty_bits[2] ? next_upper[31:0] : current_upper[31:0];
  assign merged_upper[63:32] = dirty_bits[3] ? next_upper[63:32] : current_upper[63:32];

endmodule

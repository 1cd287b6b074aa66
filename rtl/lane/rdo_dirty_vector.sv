// Dirty vector
module rdo_dirty_vector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       set_en,
  input  logic [8:0] set_context,
  input  logic       read_en,
  input  logic [6:0] read_word,
  output logic [3:0] read_bits
);

  logic [511:0] dirty;

  // Mark contexts written by the running candidate
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dirty <= '0;
    end else if (set_en) begin
      dirty[set_context] <= 1'b1;
    end
  end

  // Read the dirty bits of one word address in step with the SRAM read
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bits[0] <= dirty[{1'b0, read_word, 1'b0}];
      read_bits[1] <= dirty[{1'b0, read_word, 1'b1}];
      read_bits[2] <= dirty[{1'b1, read_word, 1'b0}];
      read_bits[3] <= dirty[{1'b1, read_word, 1'b1}];
    end
  end

endmodule

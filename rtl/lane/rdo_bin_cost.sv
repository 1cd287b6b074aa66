// Bin cost lookup
module rdo_bin_cost (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cost_valid,
  input  logic        cost_coded,
  input  logic        cost_bin,
  input  logic [9:0]  cost_fast,
  input  logic [13:0] cost_slow,
  input  logic [15:0] cost_count,
  input  logic        cost_last,

  output logic        costed,
  output logic [23:0] cost,
  output logic        cost_end
);

  logic        lookup_valid;
  logic        lookup_coded;
  logic        lookup_bin;
  logic        lookup_last;
  logic [14:0] lookup_one;
  logic [15:0] lookup_count;
  logic        low_zero;
  logic [5:0]  index;
  logic [10:0] table_cost;

  // Form the probability of a one, q = 16 * p0 + p1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_coded <= 1'b0;
      lookup_last <= 1'b0;
    end else begin
      lookup_valid <= cost_valid;
      lookup_coded <= cost_coded;
      lookup_last <= cost_last;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bin <= cost_bin;
    lookup_one <= {1'b0, cost_fast, 4'd0} + {1'b0, cost_slow};
    lookup_count <= cost_count;
  end

  // Index min(63, P >> 9), where (32768 - q) >> 9 is ~q[14:9] plus one when q[8:0] is zero
  assign low_zero = (lookup_one[8:0] == 9'd0);

  always_comb begin
    if (lookup_bin) begin
      index = lookup_one[14:9];
    end else if (low_zero && (lookup_one[14:9] != 6'd0)) begin
      index = ~lookup_one[14:9] + 6'd1;
    end else begin
      index = ~lookup_one[14:9];
    end
  end

  rdo_cost_rom u_cost_rom (
    .index (index),
    .cost  (table_cost)
  );

  // Cost a bypass group at one bit a bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      costed <= 1'b0;
      cost_end <= 1'b0;
    end else begin
      costed <= lookup_valid && (lookup_coded || (lookup_count != 16'd0));
      cost_end <= lookup_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_coded) begin
      cost <= {13'd0, table_cost};
    end else begin
      cost <= {lookup_count, 8'd0};
    end
  end

endmodule

// Lane performance register
module rdo_lane_perf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        bin_costed,
  input  logic        rate_valid,
  output logic [31:0] perf
);

  logic        active;
  logic [15:0] span_count;
  logic [15:0] span_last;
  logic [15:0] cost_count;
  logic [15:0] span_next;
  logic [15:0] cost_next;

  // Count from the first costed bin of the candidate, saturating at 0xFFFF
  assign span_next = active ? span_count + {15'd0, ~&span_count} : 16'd1;
  assign cost_next = active ? cost_count + {15'd0, ~&cost_count} : 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (rate_valid) begin
      active <= 1'b0;
    end else if (bin_costed) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_costed || active) begin
      span_count <= span_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_costed) begin
      span_last  <= span_next;
      cost_count <= cost_next;
    end
  end

  // Hold the figures of the last returned candidate
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      perf <= '0;
    end else if (rate_valid) begin
      perf <= active ? {cost_count, span_last} : 32'd0;
    end
  end

endmodule

// Rate accumulator
module rdo_rate_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        costed,
  input  logic [23:0] cost,
  input  logic        cost_end,
  output logic        bin_costed,
  output logic        rate_valid,
  output logic [23:0] rate_value
);

  logic [11:0] low_sum;
  logic [12:0] low_total;
  logic        low_carry;
  logic [11:0] high_cost;
  logic [15:0] high_sum;
  logic [16:0] high_total;
  logic        saturated;
  logic        high_end;
  logic        done;

  // Add the low 12 bits first and carry into the high part one cycle later.
  // The sum starts at 4 so that the final shift rounds to nearest.
  assign low_total = {1'b0, low_sum} + {1'b0, costed ? cost[11:0] : 12'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      low_sum <= 12'd4;
      low_carry <= 1'b0;
      high_cost <= 12'd0;
    end else begin
      low_sum <= low_total[11:0];
      low_carry <= low_total[12];
      high_cost <= costed ? cost[23:12] : 12'd0;
    end
  end

  assign high_total = {1'b0, high_sum} + {5'd0, high_cost} + {16'd0, low_carry};

  always_ff @(posedge clk) begin
    if (start) begin
      high_sum <= 16'd0;
      saturated <= 1'b0;
    end else begin
      high_sum <= high_total[15:0];
      saturated <= saturated || high_total[16];
    end
  end

  // Report the cost in the cycle its high part is added
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_costed <= 1'b0;
      high_end <= 1'b0;
      done <= 1'b0;
    end else begin
      bin_costed <= costed;
      high_end <= cost_end;
      done <= high_end;
    end
  end

  // Round to 1/32 bit and saturate
  assign rate_valid = done;
  assign rate_value = (saturated || high_sum[15]) ? {24{1'b1}} : {high_sum[14:0], low_sum[11:3]};

endmodule

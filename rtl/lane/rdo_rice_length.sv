// Rice code length
module rdo_rice_length (
  input  logic [15:0] value,
  input  logic [1:0]  parameter_k,
  output logic [5:0]  length
);

  logic [15:0] prefix;
  logic [15:0] escape;
  logic [3:0]  escape_log2;

  assign prefix = value >> parameter_k;
  assign escape = prefix - 16'd4;

  // Find the floor of log2 of the escape
  always_comb begin
    escape_log2 = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (escape[i]) begin
        escape_log2 = 4'(i);
      end
    end
  end

  always_comb begin
    if (prefix < 16'd5) begin
      length = prefix[5:0] + 6'd1 + {4'd0, parameter_k};
    end else begin
      length = 6'd6 + {1'b0, escape_log2, 1'b0} + {4'd0, parameter_k};
    end
  end

endmodule

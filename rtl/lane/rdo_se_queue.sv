// Syntax element queue
module rdo_se_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Elements taken at the lane port, and the ready that the lane registers out
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [4:0]       fill;
  logic             ready_at_port;
  logic             push;
  logic [5:0]       committed;

  // Track the ready shown at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_at_port <= 1'b0;
    end else begin
      ready_at_port <= in_ready;
    end
  end

  assign push = in_valid;

  // Count the element arriving now and the one that the port may take in this
  // cycle, because the two port registers delay every element by two cycles
  assign committed = {1'b0, fill} + {5'd0, push} + {5'd0, ready_at_port};
  assign in_ready = (committed < 6'(DEPTH));

  // Write the tail entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        entry[i] <= in_data;
      end
    end
  end

  // Advance the pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill <= 5'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        fill <= fill + 5'd1;
      end else if (pop && !push) begin
        fill <= fill - 5'd1;
      end
    end
  end

  assign head_valid = (fill != 5'd0);

  // Read the head through an AND-OR tree
  always_comb begin
    head_data = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {64{read_select[i]}});
    end
  end

endmodule

`timescale 1ns/1ps

// Element stream driver
module rdo_se_driver (
  input  logic        clk,
  output logic        se_valid,
  output logic [63:0] se_data,
  input  logic        se_ready
);

  import rdo_tb_pkg::*;

  real         drive_delay_ns = 0.380;
  int          burst_mode = 0;
  int          longest_gap = 7;
  logic [63:0] pending [$];
  int          gap_left = 0;
  bit          saw_full = 0;
  longint      gap_count = 0;
  longint      gap_cycles = 0;

  initial begin
    se_valid = 1'b0;
    se_data = '0;
  end

  task automatic push(logic [63:0] word);
    pending.push_back(word);
  endtask

  task automatic flush();
    pending.delete();
    gap_left = 0;
    saw_full = 0;
  endtask

  function automatic int queued();
    return pending.size();
  endfunction

  // Drive one element a cycle
  // In bursty mode a gap of up to 7 cycles starts only after the lane's queue has been seen full.
  // A queue of 16 entries rides through such a gap, while one of 12 or fewer runs dry.
  always @(posedge clk) begin
    if (se_valid && se_ready) begin
      if (pending.size() > 0) begin
        void'(pending.pop_front());
      end
      if (burst_mode != 0 && saw_full) begin
        gap_left = random_range(1, longest_gap);
        gap_count++;
        gap_cycles += gap_left;
        saw_full = 0;
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end
    if (!se_ready) begin
      saw_full = 1;
    end

    #(drive_delay_ns);
    if (pending.size() > 0 && gap_left == 0) begin
      se_valid = 1'b1;
      se_data = pending[0];
    end else begin
      se_valid = 1'b0;
      se_data = {next_random(), next_random()};
    end
  end

endmodule

`timescale 1ns/1ps

// Rate port checker
module rdo_rate_monitor #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        armed,
  input longint      cycle,
  input logic        rate_valid,
  input logic [23:0] rate_value
);

  import rdo_tb_pkg::*;

  int     expected [$];
  int     alternate [$];
  int     received = 0;
  longint last_cycle = 0;
  int     last_value = 0;
  bit     last_was_alternate = 0;

  task automatic expect_rate(int value, int other = -1);
    expected.push_back(value);
    alternate.push_back(other);
  endtask

  task automatic flush();
    expected.delete();
    alternate.delete();
  endtask

  function automatic int outstanding();
    return expected.size();
  endfunction

  // Compare each returned rate once the first reset has acted
  // The flip-flops start in a random state, so a rate pulse before then is not judged.
  // An expected rate of -1 takes any value, for a caller that judges last_value itself.
  always @(posedge clk) begin
    if (armed && rate_valid) begin
      received++;
      last_cycle = cycle;
      last_value = int'(rate_value);
      if (expected.size() == 0) begin
        fail($sformatf("lane %0d returned rate %0d with no candidate outstanding", LANE, rate_value));
      end else begin
        last_was_alternate = (alternate[0] >= 0) && (int'(rate_value) == alternate[0]);
        if (expected[0] >= 0 && int'(rate_value) != expected[0] && !last_was_alternate) begin
          if (alternate[0] >= 0) begin
            fail($sformatf("lane %0d rate %0d, expected %0d or %0d", LANE, rate_value, expected[0],
                           alternate[0]));
          end else begin
            fail($sformatf("lane %0d rate %0d, expected %0d", LANE, rate_value, expected[0]));
          end
        end
        void'(expected.pop_front());
        void'(alternate.pop_front());
      end
    end
  end

endmodule

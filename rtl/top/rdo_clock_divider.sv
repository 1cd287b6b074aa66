// AXI clock divider
module rdo_clock_divider (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_clk
);

  logic enable;

  // Open the gate for the edge after each axi_phase cycle.
  // The enable register has no reset so that axi_clk keeps running through both resets.
  always_ff @(posedge clk) begin
    enable <= ~axi_phase;
  end

  rdo_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule

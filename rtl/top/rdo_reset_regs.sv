// Boundary reset registers
module rdo_reset_regs (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_rst_n,
  output logic axi_rst_n
);

  // Core reset
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // AXI reset
  always_ff @(posedge axi_clk) begin
    axi_rst_n <= s_axi_aresetn;
  end

endmodule

// Single-port 2048x39 SRAM wrapper
module rdo_sram_1p_2048x39 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [10:0]  addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// Two-port 128x64 SRAM wrapper
module rdo_sram_2p_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rdata_out (rd_data),
    .wclk      (clk),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
